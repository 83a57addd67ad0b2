# Written by flow/tile/bump_sources.tcl from the placed tile's grid and bumps.txt.
[power]
sources.VDD = [
    ["M9", 40.253, 21.440],
    ["M9", 40.253, 23.440],
    ["M9", 40.253, 25.440],
    ["M9", 40.253, 27.440],
    ["M9", 40.253, 29.440],
    ["M9", 40.253, 31.440],
    ["M9", 40.253, 33.440],
    ["M9", 40.253, 35.440],
    ["M9", 40.253, 37.440],
    ["M9", 35.253, 21.440],
    ["M9", 35.253, 23.440],
    ["M9", 35.253, 25.440],
    ["M9", 35.253, 27.440],
    ["M9", 35.253, 29.440],
    ["M9", 35.253, 31.440],
    ["M9", 35.253, 33.440],
    ["M9", 35.253, 35.440],
    ["M9", 35.253, 37.440],
    ["M9", 30.253, 21.440],
    ["M9", 30.253, 23.440],
    ["M9", 30.253, 25.440],
    ["M9", 30.253, 27.440],
    ["M9", 30.253, 29.440],
    ["M9", 30.253, 31.440],
    ["M9", 30.253, 33.440],
    ["M9", 30.253, 35.440],
    ["M9", 30.253, 37.440],
    ["M9", 40.253, 71.440],
    ["M9", 40.253, 73.440],
    ["M9", 40.253, 75.440],
    ["M9", 40.253, 77.440],
    ["M9", 40.253, 79.440],
    ["M9", 40.253, 81.440],
    ["M9", 40.253, 83.440],
    ["M9", 40.253, 85.440],
    ["M9", 40.253, 87.440],
    ["M9", 35.253, 71.440],
    ["M9", 35.253, 73.440],
    ["M9", 35.253, 75.440],
    ["M9", 35.253, 77.440],
    ["M9", 35.253, 79.440],
    ["M9", 35.253, 81.440],
    ["M9", 35.253, 83.440],
    ["M9", 35.253, 85.440],
    ["M9", 35.253, 87.440],
    ["M9", 30.253, 71.440],
    ["M9", 30.253, 73.440],
    ["M9", 30.253, 75.440],
    ["M9", 30.253, 77.440],
    ["M9", 30.253, 79.440],
    ["M9", 30.253, 81.440],
    ["M9", 30.253, 83.440],
    ["M9", 30.253, 85.440],
    ["M9", 30.253, 87.440],
    ["M9", 40.253, 121.440],
    ["M9", 40.253, 123.440],
    ["M9", 40.253, 125.440],
    ["M9", 40.253, 127.440],
    ["M9", 40.253, 129.440],
    ["M9", 40.253, 131.440],
    ["M9", 40.253, 133.440],
    ["M9", 40.253, 135.440],
    ["M9", 40.253, 137.440],
    ["M9", 35.253, 121.440],
    ["M9", 35.253, 123.440],
    ["M9", 35.253, 125.440],
    ["M9", 35.253, 127.440],
    ["M9", 35.253, 129.440],
    ["M9", 35.253, 131.440],
    ["M9", 35.253, 133.440],
    ["M9", 35.253, 135.440],
    ["M9", 35.253, 137.440],
    ["M9", 30.253, 121.440],
    ["M9", 30.253, 123.440],
    ["M9", 30.253, 125.440],
    ["M9", 30.253, 127.440],
    ["M9", 30.253, 129.440],
    ["M9", 30.253, 131.440],
    ["M9", 30.253, 133.440],
    ["M9", 30.253, 135.440],
    ["M9", 30.253, 137.440],
    ["M9", 40.253, 171.440],
    ["M9", 40.253, 173.440],
    ["M9", 40.253, 175.440],
    ["M9", 40.253, 177.440],
    ["M9", 40.253, 179.440],
    ["M9", 40.253, 181.440],
    ["M9", 40.253, 183.440],
    ["M9", 40.253, 185.440],
    ["M9", 40.253, 187.440],
    ["M9", 35.253, 171.440],
    ["M9", 35.253, 173.440],
    ["M9", 35.253, 175.440],
    ["M9", 35.253, 177.440],
    ["M9", 35.253, 179.440],
    ["M9", 35.253, 181.440],
    ["M9", 35.253, 183.440],
    ["M9", 35.253, 185.440],
    ["M9", 35.253, 187.440],
    ["M9", 30.253, 171.440],
    ["M9", 30.253, 173.440],
    ["M9", 30.253, 175.440],
    ["M9", 30.253, 177.440],
    ["M9", 30.253, 179.440],
    ["M9", 30.253, 181.440],
    ["M9", 30.253, 183.440],
    ["M9", 30.253, 185.440],
    ["M9", 30.253, 187.440],
    ["M9", 40.253, 221.440],
    ["M9", 40.253, 223.440],
    ["M9", 40.253, 225.440],
    ["M9", 40.253, 227.440],
    ["M9", 40.253, 229.440],
    ["M9", 40.253, 231.440],
    ["M9", 40.253, 233.440],
    ["M9", 40.253, 235.440],
    ["M9", 40.253, 237.440],
    ["M9", 35.253, 221.440],
    ["M9", 35.253, 223.440],
    ["M9", 35.253, 225.440],
    ["M9", 35.253, 227.440],
    ["M9", 35.253, 229.440],
    ["M9", 35.253, 231.440],
    ["M9", 35.253, 233.440],
    ["M9", 35.253, 235.440],
    ["M9", 35.253, 237.440],
    ["M9", 30.253, 221.440],
    ["M9", 30.253, 223.440],
    ["M9", 30.253, 225.440],
    ["M9", 30.253, 227.440],
    ["M9", 30.253, 229.440],
    ["M9", 30.253, 231.440],
    ["M9", 30.253, 233.440],
    ["M9", 30.253, 235.440],
    ["M9", 30.253, 237.440],
    ["M9", 40.253, 271.440],
    ["M9", 40.253, 273.440],
    ["M9", 40.253, 275.440],
    ["M9", 40.253, 277.440],
    ["M9", 40.253, 279.440],
    ["M9", 40.253, 281.440],
    ["M9", 40.253, 283.440],
    ["M9", 40.253, 285.440],
    ["M9", 40.253, 287.440],
    ["M9", 35.253, 271.440],
    ["M9", 35.253, 273.440],
    ["M9", 35.253, 275.440],
    ["M9", 35.253, 277.440],
    ["M9", 35.253, 279.440],
    ["M9", 35.253, 281.440],
    ["M9", 35.253, 283.440],
    ["M9", 35.253, 285.440],
    ["M9", 35.253, 287.440],
    ["M9", 30.253, 271.440],
    ["M9", 30.253, 273.440],
    ["M9", 30.253, 275.440],
    ["M9", 30.253, 277.440],
    ["M9", 30.253, 279.440],
    ["M9", 30.253, 281.440],
    ["M9", 30.253, 283.440],
    ["M9", 30.253, 285.440],
    ["M9", 30.253, 287.440],
    ["M9", 140.253, 21.440],
    ["M9", 140.253, 23.440],
    ["M9", 140.253, 25.440],
    ["M9", 140.253, 27.440],
    ["M9", 140.253, 29.440],
    ["M9", 140.253, 31.440],
    ["M9", 140.253, 33.440],
    ["M9", 140.253, 35.440],
    ["M9", 140.253, 37.440],
    ["M9", 135.253, 21.440],
    ["M9", 135.253, 23.440],
    ["M9", 135.253, 25.440],
    ["M9", 135.253, 27.440],
    ["M9", 135.253, 29.440],
    ["M9", 135.253, 31.440],
    ["M9", 135.253, 33.440],
    ["M9", 135.253, 35.440],
    ["M9", 135.253, 37.440],
    ["M9", 130.253, 21.440],
    ["M9", 130.253, 23.440],
    ["M9", 130.253, 25.440],
    ["M9", 130.253, 27.440],
    ["M9", 130.253, 29.440],
    ["M9", 130.253, 31.440],
    ["M9", 130.253, 33.440],
    ["M9", 130.253, 35.440],
    ["M9", 130.253, 37.440],
    ["M9", 140.253, 71.440],
    ["M9", 140.253, 73.440],
    ["M9", 140.253, 75.440],
    ["M9", 140.253, 77.440],
    ["M9", 140.253, 79.440],
    ["M9", 140.253, 81.440],
    ["M9", 140.253, 83.440],
    ["M9", 140.253, 85.440],
    ["M9", 140.253, 87.440],
    ["M9", 135.253, 71.440],
    ["M9", 135.253, 73.440],
    ["M9", 135.253, 75.440],
    ["M9", 135.253, 77.440],
    ["M9", 135.253, 79.440],
    ["M9", 135.253, 81.440],
    ["M9", 135.253, 83.440],
    ["M9", 135.253, 85.440],
    ["M9", 135.253, 87.440],
    ["M9", 130.253, 71.440],
    ["M9", 130.253, 73.440],
    ["M9", 130.253, 75.440],
    ["M9", 130.253, 77.440],
    ["M9", 130.253, 79.440],
    ["M9", 130.253, 81.440],
    ["M9", 130.253, 83.440],
    ["M9", 130.253, 85.440],
    ["M9", 130.253, 87.440],
    ["M9", 140.253, 121.440],
    ["M9", 140.253, 123.440],
    ["M9", 140.253, 125.440],
    ["M9", 140.253, 127.440],
    ["M9", 140.253, 129.440],
    ["M9", 140.253, 131.440],
    ["M9", 140.253, 133.440],
    ["M9", 140.253, 135.440],
    ["M9", 140.253, 137.440],
    ["M9", 135.253, 121.440],
    ["M9", 135.253, 123.440],
    ["M9", 135.253, 125.440],
    ["M9", 135.253, 127.440],
    ["M9", 135.253, 129.440],
    ["M9", 135.253, 131.440],
    ["M9", 135.253, 133.440],
    ["M9", 135.253, 135.440],
    ["M9", 135.253, 137.440],
    ["M9", 130.253, 121.440],
    ["M9", 130.253, 123.440],
    ["M9", 130.253, 125.440],
    ["M9", 130.253, 127.440],
    ["M9", 130.253, 129.440],
    ["M9", 130.253, 131.440],
    ["M9", 130.253, 133.440],
    ["M9", 130.253, 135.440],
    ["M9", 130.253, 137.440],
    ["M9", 140.253, 171.440],
    ["M9", 140.253, 173.440],
    ["M9", 140.253, 175.440],
    ["M9", 140.253, 177.440],
    ["M9", 140.253, 179.440],
    ["M9", 140.253, 181.440],
    ["M9", 140.253, 183.440],
    ["M9", 140.253, 185.440],
    ["M9", 140.253, 187.440],
    ["M9", 135.253, 171.440],
    ["M9", 135.253, 173.440],
    ["M9", 135.253, 175.440],
    ["M9", 135.253, 177.440],
    ["M9", 135.253, 179.440],
    ["M9", 135.253, 181.440],
    ["M9", 135.253, 183.440],
    ["M9", 135.253, 185.440],
    ["M9", 135.253, 187.440],
    ["M9", 130.253, 171.440],
    ["M9", 130.253, 173.440],
    ["M9", 130.253, 175.440],
    ["M9", 130.253, 177.440],
    ["M9", 130.253, 179.440],
    ["M9", 130.253, 181.440],
    ["M9", 130.253, 183.440],
    ["M9", 130.253, 185.440],
    ["M9", 130.253, 187.440],
    ["M9", 140.253, 221.440],
    ["M9", 140.253, 223.440],
    ["M9", 140.253, 225.440],
    ["M9", 140.253, 227.440],
    ["M9", 140.253, 229.440],
    ["M9", 140.253, 231.440],
    ["M9", 140.253, 233.440],
    ["M9", 140.253, 235.440],
    ["M9", 140.253, 237.440],
    ["M9", 135.253, 221.440],
    ["M9", 135.253, 223.440],
    ["M9", 135.253, 225.440],
    ["M9", 135.253, 227.440],
    ["M9", 135.253, 229.440],
    ["M9", 135.253, 231.440],
    ["M9", 135.253, 233.440],
    ["M9", 135.253, 235.440],
    ["M9", 135.253, 237.440],
    ["M9", 130.253, 221.440],
    ["M9", 130.253, 223.440],
    ["M9", 130.253, 225.440],
    ["M9", 130.253, 227.440],
    ["M9", 130.253, 229.440],
    ["M9", 130.253, 231.440],
    ["M9", 130.253, 233.440],
    ["M9", 130.253, 235.440],
    ["M9", 130.253, 237.440],
    ["M9", 140.253, 271.440],
    ["M9", 140.253, 273.440],
    ["M9", 140.253, 275.440],
    ["M9", 140.253, 277.440],
    ["M9", 140.253, 279.440],
    ["M9", 140.253, 281.440],
    ["M9", 140.253, 283.440],
    ["M9", 140.253, 285.440],
    ["M9", 140.253, 287.440],
    ["M9", 135.253, 271.440],
    ["M9", 135.253, 273.440],
    ["M9", 135.253, 275.440],
    ["M9", 135.253, 277.440],
    ["M9", 135.253, 279.440],
    ["M9", 135.253, 281.440],
    ["M9", 135.253, 283.440],
    ["M9", 135.253, 285.440],
    ["M9", 135.253, 287.440],
    ["M9", 130.253, 271.440],
    ["M9", 130.253, 273.440],
    ["M9", 130.253, 275.440],
    ["M9", 130.253, 277.440],
    ["M9", 130.253, 279.440],
    ["M9", 130.253, 281.440],
    ["M9", 130.253, 283.440],
    ["M9", 130.253, 285.440],
    ["M9", 130.253, 287.440],
    ["M9", 240.253, 21.440],
    ["M9", 240.253, 23.440],
    ["M9", 240.253, 25.440],
    ["M9", 240.253, 27.440],
    ["M9", 240.253, 29.440],
    ["M9", 240.253, 31.440],
    ["M9", 240.253, 33.440],
    ["M9", 240.253, 35.440],
    ["M9", 240.253, 37.440],
    ["M9", 235.253, 21.440],
    ["M9", 235.253, 23.440],
    ["M9", 235.253, 25.440],
    ["M9", 235.253, 27.440],
    ["M9", 235.253, 29.440],
    ["M9", 235.253, 31.440],
    ["M9", 235.253, 33.440],
    ["M9", 235.253, 35.440],
    ["M9", 235.253, 37.440],
    ["M9", 230.253, 21.440],
    ["M9", 230.253, 23.440],
    ["M9", 230.253, 25.440],
    ["M9", 230.253, 27.440],
    ["M9", 230.253, 29.440],
    ["M9", 230.253, 31.440],
    ["M9", 230.253, 33.440],
    ["M9", 230.253, 35.440],
    ["M9", 230.253, 37.440],
    ["M9", 240.253, 71.440],
    ["M9", 240.253, 73.440],
    ["M9", 240.253, 75.440],
    ["M9", 240.253, 77.440],
    ["M9", 240.253, 79.440],
    ["M9", 240.253, 81.440],
    ["M9", 240.253, 83.440],
    ["M9", 240.253, 85.440],
    ["M9", 240.253, 87.440],
    ["M9", 235.253, 71.440],
    ["M9", 235.253, 73.440],
    ["M9", 235.253, 75.440],
    ["M9", 235.253, 77.440],
    ["M9", 235.253, 79.440],
    ["M9", 235.253, 81.440],
    ["M9", 235.253, 83.440],
    ["M9", 235.253, 85.440],
    ["M9", 235.253, 87.440],
    ["M9", 230.253, 71.440],
    ["M9", 230.253, 73.440],
    ["M9", 230.253, 75.440],
    ["M9", 230.253, 77.440],
    ["M9", 230.253, 79.440],
    ["M9", 230.253, 81.440],
    ["M9", 230.253, 83.440],
    ["M9", 230.253, 85.440],
    ["M9", 230.253, 87.440],
    ["M9", 240.253, 121.440],
    ["M9", 240.253, 123.440],
    ["M9", 240.253, 125.440],
    ["M9", 240.253, 127.440],
    ["M9", 240.253, 129.440],
    ["M9", 240.253, 131.440],
    ["M9", 240.253, 133.440],
    ["M9", 240.253, 135.440],
    ["M9", 240.253, 137.440],
    ["M9", 235.253, 121.440],
    ["M9", 235.253, 123.440],
    ["M9", 235.253, 125.440],
    ["M9", 235.253, 127.440],
    ["M9", 235.253, 129.440],
    ["M9", 235.253, 131.440],
    ["M9", 235.253, 133.440],
    ["M9", 235.253, 135.440],
    ["M9", 235.253, 137.440],
    ["M9", 230.253, 121.440],
    ["M9", 230.253, 123.440],
    ["M9", 230.253, 125.440],
    ["M9", 230.253, 127.440],
    ["M9", 230.253, 129.440],
    ["M9", 230.253, 131.440],
    ["M9", 230.253, 133.440],
    ["M9", 230.253, 135.440],
    ["M9", 230.253, 137.440],
    ["M9", 240.253, 171.440],
    ["M9", 240.253, 173.440],
    ["M9", 240.253, 175.440],
    ["M9", 240.253, 177.440],
    ["M9", 240.253, 179.440],
    ["M9", 240.253, 181.440],
    ["M9", 240.253, 183.440],
    ["M9", 240.253, 185.440],
    ["M9", 240.253, 187.440],
    ["M9", 235.253, 171.440],
    ["M9", 235.253, 173.440],
    ["M9", 235.253, 175.440],
    ["M9", 235.253, 177.440],
    ["M9", 235.253, 179.440],
    ["M9", 235.253, 181.440],
    ["M9", 235.253, 183.440],
    ["M9", 235.253, 185.440],
    ["M9", 235.253, 187.440],
    ["M9", 230.253, 171.440],
    ["M9", 230.253, 173.440],
    ["M9", 230.253, 175.440],
    ["M9", 230.253, 177.440],
    ["M9", 230.253, 179.440],
    ["M9", 230.253, 181.440],
    ["M9", 230.253, 183.440],
    ["M9", 230.253, 185.440],
    ["M9", 230.253, 187.440],
    ["M9", 240.253, 221.440],
    ["M9", 240.253, 223.440],
    ["M9", 240.253, 225.440],
    ["M9", 240.253, 227.440],
    ["M9", 240.253, 229.440],
    ["M9", 240.253, 231.440],
    ["M9", 240.253, 233.440],
    ["M9", 240.253, 235.440],
    ["M9", 240.253, 237.440],
    ["M9", 235.253, 221.440],
    ["M9", 235.253, 223.440],
    ["M9", 235.253, 225.440],
    ["M9", 235.253, 227.440],
    ["M9", 235.253, 229.440],
    ["M9", 235.253, 231.440],
    ["M9", 235.253, 233.440],
    ["M9", 235.253, 235.440],
    ["M9", 235.253, 237.440],
    ["M9", 230.253, 221.440],
    ["M9", 230.253, 223.440],
    ["M9", 230.253, 225.440],
    ["M9", 230.253, 227.440],
    ["M9", 230.253, 229.440],
    ["M9", 230.253, 231.440],
    ["M9", 230.253, 233.440],
    ["M9", 230.253, 235.440],
    ["M9", 230.253, 237.440],
    ["M9", 240.253, 271.440],
    ["M9", 240.253, 273.440],
    ["M9", 240.253, 275.440],
    ["M9", 240.253, 277.440],
    ["M9", 240.253, 279.440],
    ["M9", 240.253, 281.440],
    ["M9", 240.253, 283.440],
    ["M9", 240.253, 285.440],
    ["M9", 240.253, 287.440],
    ["M9", 235.253, 271.440],
    ["M9", 235.253, 273.440],
    ["M9", 235.253, 275.440],
    ["M9", 235.253, 277.440],
    ["M9", 235.253, 279.440],
    ["M9", 235.253, 281.440],
    ["M9", 235.253, 283.440],
    ["M9", 235.253, 285.440],
    ["M9", 235.253, 287.440],
    ["M9", 230.253, 271.440],
    ["M9", 230.253, 273.440],
    ["M9", 230.253, 275.440],
    ["M9", 230.253, 277.440],
    ["M9", 230.253, 279.440],
    ["M9", 230.253, 281.440],
    ["M9", 230.253, 283.440],
    ["M9", 230.253, 285.440],
    ["M9", 230.253, 287.440],
    ["M9", 340.253, 21.440],
    ["M9", 340.253, 23.440],
    ["M9", 340.253, 25.440],
    ["M9", 340.253, 27.440],
    ["M9", 340.253, 29.440],
    ["M9", 340.253, 31.440],
    ["M9", 340.253, 33.440],
    ["M9", 340.253, 35.440],
    ["M9", 340.253, 37.440],
    ["M9", 335.253, 21.440],
    ["M9", 335.253, 23.440],
    ["M9", 335.253, 25.440],
    ["M9", 335.253, 27.440],
    ["M9", 335.253, 29.440],
    ["M9", 335.253, 31.440],
    ["M9", 335.253, 33.440],
    ["M9", 335.253, 35.440],
    ["M9", 335.253, 37.440],
    ["M9", 330.253, 21.440],
    ["M9", 330.253, 23.440],
    ["M9", 330.253, 25.440],
    ["M9", 330.253, 27.440],
    ["M9", 330.253, 29.440],
    ["M9", 330.253, 31.440],
    ["M9", 330.253, 33.440],
    ["M9", 330.253, 35.440],
    ["M9", 330.253, 37.440],
    ["M9", 340.253, 71.440],
    ["M9", 340.253, 73.440],
    ["M9", 340.253, 75.440],
    ["M9", 340.253, 77.440],
    ["M9", 340.253, 79.440],
    ["M9", 340.253, 81.440],
    ["M9", 340.253, 83.440],
    ["M9", 340.253, 85.440],
    ["M9", 340.253, 87.440],
    ["M9", 335.253, 71.440],
    ["M9", 335.253, 73.440],
    ["M9", 335.253, 75.440],
    ["M9", 335.253, 77.440],
    ["M9", 335.253, 79.440],
    ["M9", 335.253, 81.440],
    ["M9", 335.253, 83.440],
    ["M9", 335.253, 85.440],
    ["M9", 335.253, 87.440],
    ["M9", 330.253, 71.440],
    ["M9", 330.253, 73.440],
    ["M9", 330.253, 75.440],
    ["M9", 330.253, 77.440],
    ["M9", 330.253, 79.440],
    ["M9", 330.253, 81.440],
    ["M9", 330.253, 83.440],
    ["M9", 330.253, 85.440],
    ["M9", 330.253, 87.440],
    ["M9", 340.253, 121.440],
    ["M9", 340.253, 123.440],
    ["M9", 340.253, 125.440],
    ["M9", 340.253, 127.440],
    ["M9", 340.253, 129.440],
    ["M9", 340.253, 131.440],
    ["M9", 340.253, 133.440],
    ["M9", 340.253, 135.440],
    ["M9", 340.253, 137.440],
    ["M9", 335.253, 121.440],
    ["M9", 335.253, 123.440],
    ["M9", 335.253, 125.440],
    ["M9", 335.253, 127.440],
    ["M9", 335.253, 129.440],
    ["M9", 335.253, 131.440],
    ["M9", 335.253, 133.440],
    ["M9", 335.253, 135.440],
    ["M9", 335.253, 137.440],
    ["M9", 330.253, 121.440],
    ["M9", 330.253, 123.440],
    ["M9", 330.253, 125.440],
    ["M9", 330.253, 127.440],
    ["M9", 330.253, 129.440],
    ["M9", 330.253, 131.440],
    ["M9", 330.253, 133.440],
    ["M9", 330.253, 135.440],
    ["M9", 330.253, 137.440],
    ["M9", 340.253, 171.440],
    ["M9", 340.253, 173.440],
    ["M9", 340.253, 175.440],
    ["M9", 340.253, 177.440],
    ["M9", 340.253, 179.440],
    ["M9", 340.253, 181.440],
    ["M9", 340.253, 183.440],
    ["M9", 340.253, 185.440],
    ["M9", 340.253, 187.440],
    ["M9", 335.253, 171.440],
    ["M9", 335.253, 173.440],
    ["M9", 335.253, 175.440],
    ["M9", 335.253, 177.440],
    ["M9", 335.253, 179.440],
    ["M9", 335.253, 181.440],
    ["M9", 335.253, 183.440],
    ["M9", 335.253, 185.440],
    ["M9", 335.253, 187.440],
    ["M9", 330.253, 171.440],
    ["M9", 330.253, 173.440],
    ["M9", 330.253, 175.440],
    ["M9", 330.253, 177.440],
    ["M9", 330.253, 179.440],
    ["M9", 330.253, 181.440],
    ["M9", 330.253, 183.440],
    ["M9", 330.253, 185.440],
    ["M9", 330.253, 187.440],
    ["M9", 340.253, 221.440],
    ["M9", 340.253, 223.440],
    ["M9", 340.253, 225.440],
    ["M9", 340.253, 227.440],
    ["M9", 340.253, 229.440],
    ["M9", 340.253, 231.440],
    ["M9", 340.253, 233.440],
    ["M9", 340.253, 235.440],
    ["M9", 340.253, 237.440],
    ["M9", 335.253, 221.440],
    ["M9", 335.253, 223.440],
    ["M9", 335.253, 225.440],
    ["M9", 335.253, 227.440],
    ["M9", 335.253, 229.440],
    ["M9", 335.253, 231.440],
    ["M9", 335.253, 233.440],
    ["M9", 335.253, 235.440],
    ["M9", 335.253, 237.440],
    ["M9", 330.253, 221.440],
    ["M9", 330.253, 223.440],
    ["M9", 330.253, 225.440],
    ["M9", 330.253, 227.440],
    ["M9", 330.253, 229.440],
    ["M9", 330.253, 231.440],
    ["M9", 330.253, 233.440],
    ["M9", 330.253, 235.440],
    ["M9", 330.253, 237.440],
    ["M9", 340.253, 271.440],
    ["M9", 340.253, 273.440],
    ["M9", 340.253, 275.440],
    ["M9", 340.253, 277.440],
    ["M9", 340.253, 279.440],
    ["M9", 340.253, 281.440],
    ["M9", 340.253, 283.440],
    ["M9", 340.253, 285.440],
    ["M9", 340.253, 287.440],
    ["M9", 335.253, 271.440],
    ["M9", 335.253, 273.440],
    ["M9", 335.253, 275.440],
    ["M9", 335.253, 277.440],
    ["M9", 335.253, 279.440],
    ["M9", 335.253, 281.440],
    ["M9", 335.253, 283.440],
    ["M9", 335.253, 285.440],
    ["M9", 335.253, 287.440],
    ["M9", 330.253, 271.440],
    ["M9", 330.253, 273.440],
    ["M9", 330.253, 275.440],
    ["M9", 330.253, 277.440],
    ["M9", 330.253, 279.440],
    ["M9", 330.253, 281.440],
    ["M9", 330.253, 283.440],
    ["M9", 330.253, 285.440],
    ["M9", 330.253, 287.440],
    ["M9", 440.253, 21.440],
    ["M9", 440.253, 23.440],
    ["M9", 440.253, 25.440],
    ["M9", 440.253, 27.440],
    ["M9", 440.253, 29.440],
    ["M9", 440.253, 31.440],
    ["M9", 440.253, 33.440],
    ["M9", 440.253, 35.440],
    ["M9", 440.253, 37.440],
    ["M9", 435.253, 21.440],
    ["M9", 435.253, 23.440],
    ["M9", 435.253, 25.440],
    ["M9", 435.253, 27.440],
    ["M9", 435.253, 29.440],
    ["M9", 435.253, 31.440],
    ["M9", 435.253, 33.440],
    ["M9", 435.253, 35.440],
    ["M9", 435.253, 37.440],
    ["M9", 430.253, 21.440],
    ["M9", 430.253, 23.440],
    ["M9", 430.253, 25.440],
    ["M9", 430.253, 27.440],
    ["M9", 430.253, 29.440],
    ["M9", 430.253, 31.440],
    ["M9", 430.253, 33.440],
    ["M9", 430.253, 35.440],
    ["M9", 430.253, 37.440],
    ["M9", 440.253, 71.440],
    ["M9", 440.253, 73.440],
    ["M9", 440.253, 75.440],
    ["M9", 440.253, 77.440],
    ["M9", 440.253, 79.440],
    ["M9", 440.253, 81.440],
    ["M9", 440.253, 83.440],
    ["M9", 440.253, 85.440],
    ["M9", 440.253, 87.440],
    ["M9", 435.253, 71.440],
    ["M9", 435.253, 73.440],
    ["M9", 435.253, 75.440],
    ["M9", 435.253, 77.440],
    ["M9", 435.253, 79.440],
    ["M9", 435.253, 81.440],
    ["M9", 435.253, 83.440],
    ["M9", 435.253, 85.440],
    ["M9", 435.253, 87.440],
    ["M9", 430.253, 71.440],
    ["M9", 430.253, 73.440],
    ["M9", 430.253, 75.440],
    ["M9", 430.253, 77.440],
    ["M9", 430.253, 79.440],
    ["M9", 430.253, 81.440],
    ["M9", 430.253, 83.440],
    ["M9", 430.253, 85.440],
    ["M9", 430.253, 87.440],
    ["M9", 440.253, 121.440],
    ["M9", 440.253, 123.440],
    ["M9", 440.253, 125.440],
    ["M9", 440.253, 127.440],
    ["M9", 440.253, 129.440],
    ["M9", 440.253, 131.440],
    ["M9", 440.253, 133.440],
    ["M9", 440.253, 135.440],
    ["M9", 440.253, 137.440],
    ["M9", 435.253, 121.440],
    ["M9", 435.253, 123.440],
    ["M9", 435.253, 125.440],
    ["M9", 435.253, 127.440],
    ["M9", 435.253, 129.440],
    ["M9", 435.253, 131.440],
    ["M9", 435.253, 133.440],
    ["M9", 435.253, 135.440],
    ["M9", 435.253, 137.440],
    ["M9", 430.253, 121.440],
    ["M9", 430.253, 123.440],
    ["M9", 430.253, 125.440],
    ["M9", 430.253, 127.440],
    ["M9", 430.253, 129.440],
    ["M9", 430.253, 131.440],
    ["M9", 430.253, 133.440],
    ["M9", 430.253, 135.440],
    ["M9", 430.253, 137.440],
    ["M9", 440.253, 171.440],
    ["M9", 440.253, 173.440],
    ["M9", 440.253, 175.440],
    ["M9", 440.253, 177.440],
    ["M9", 440.253, 179.440],
    ["M9", 440.253, 181.440],
    ["M9", 440.253, 183.440],
    ["M9", 440.253, 185.440],
    ["M9", 440.253, 187.440],
    ["M9", 435.253, 171.440],
    ["M9", 435.253, 173.440],
    ["M9", 435.253, 175.440],
    ["M9", 435.253, 177.440],
    ["M9", 435.253, 179.440],
    ["M9", 435.253, 181.440],
    ["M9", 435.253, 183.440],
    ["M9", 435.253, 185.440],
    ["M9", 435.253, 187.440],
    ["M9", 430.253, 171.440],
    ["M9", 430.253, 173.440],
    ["M9", 430.253, 175.440],
    ["M9", 430.253, 177.440],
    ["M9", 430.253, 179.440],
    ["M9", 430.253, 181.440],
    ["M9", 430.253, 183.440],
    ["M9", 430.253, 185.440],
    ["M9", 430.253, 187.440],
    ["M9", 440.253, 221.440],
    ["M9", 440.253, 223.440],
    ["M9", 440.253, 225.440],
    ["M9", 440.253, 227.440],
    ["M9", 440.253, 229.440],
    ["M9", 440.253, 231.440],
    ["M9", 440.253, 233.440],
    ["M9", 440.253, 235.440],
    ["M9", 440.253, 237.440],
    ["M9", 435.253, 221.440],
    ["M9", 435.253, 223.440],
    ["M9", 435.253, 225.440],
    ["M9", 435.253, 227.440],
    ["M9", 435.253, 229.440],
    ["M9", 435.253, 231.440],
    ["M9", 435.253, 233.440],
    ["M9", 435.253, 235.440],
    ["M9", 435.253, 237.440],
    ["M9", 430.253, 221.440],
    ["M9", 430.253, 223.440],
    ["M9", 430.253, 225.440],
    ["M9", 430.253, 227.440],
    ["M9", 430.253, 229.440],
    ["M9", 430.253, 231.440],
    ["M9", 430.253, 233.440],
    ["M9", 430.253, 235.440],
    ["M9", 430.253, 237.440],
    ["M9", 440.253, 271.440],
    ["M9", 440.253, 273.440],
    ["M9", 440.253, 275.440],
    ["M9", 440.253, 277.440],
    ["M9", 440.253, 279.440],
    ["M9", 440.253, 281.440],
    ["M9", 440.253, 283.440],
    ["M9", 440.253, 285.440],
    ["M9", 440.253, 287.440],
    ["M9", 435.253, 271.440],
    ["M9", 435.253, 273.440],
    ["M9", 435.253, 275.440],
    ["M9", 435.253, 277.440],
    ["M9", 435.253, 279.440],
    ["M9", 435.253, 281.440],
    ["M9", 435.253, 283.440],
    ["M9", 435.253, 285.440],
    ["M9", 435.253, 287.440],
    ["M9", 430.253, 271.440],
    ["M9", 430.253, 273.440],
    ["M9", 430.253, 275.440],
    ["M9", 430.253, 277.440],
    ["M9", 430.253, 279.440],
    ["M9", 430.253, 281.440],
    ["M9", 430.253, 283.440],
    ["M9", 430.253, 285.440],
    ["M9", 430.253, 287.440]
]
sources.VSS = [
    ["M9", 90.253, 21.440],
    ["M9", 90.253, 23.440],
    ["M9", 90.253, 25.440],
    ["M9", 90.253, 27.440],
    ["M9", 90.253, 29.440],
    ["M9", 90.253, 31.440],
    ["M9", 90.253, 33.440],
    ["M9", 90.253, 35.440],
    ["M9", 90.253, 37.440],
    ["M9", 85.253, 21.440],
    ["M9", 85.253, 23.440],
    ["M9", 85.253, 25.440],
    ["M9", 85.253, 27.440],
    ["M9", 85.253, 29.440],
    ["M9", 85.253, 31.440],
    ["M9", 85.253, 33.440],
    ["M9", 85.253, 35.440],
    ["M9", 85.253, 37.440],
    ["M9", 80.253, 21.440],
    ["M9", 80.253, 23.440],
    ["M9", 80.253, 25.440],
    ["M9", 80.253, 27.440],
    ["M9", 80.253, 29.440],
    ["M9", 80.253, 31.440],
    ["M9", 80.253, 33.440],
    ["M9", 80.253, 35.440],
    ["M9", 80.253, 37.440],
    ["M9", 90.253, 71.440],
    ["M9", 90.253, 73.440],
    ["M9", 90.253, 75.440],
    ["M9", 90.253, 77.440],
    ["M9", 90.253, 79.440],
    ["M9", 90.253, 81.440],
    ["M9", 90.253, 83.440],
    ["M9", 90.253, 85.440],
    ["M9", 90.253, 87.440],
    ["M9", 85.253, 71.440],
    ["M9", 85.253, 73.440],
    ["M9", 85.253, 75.440],
    ["M9", 85.253, 77.440],
    ["M9", 85.253, 79.440],
    ["M9", 85.253, 81.440],
    ["M9", 85.253, 83.440],
    ["M9", 85.253, 85.440],
    ["M9", 85.253, 87.440],
    ["M9", 80.253, 71.440],
    ["M9", 80.253, 73.440],
    ["M9", 80.253, 75.440],
    ["M9", 80.253, 77.440],
    ["M9", 80.253, 79.440],
    ["M9", 80.253, 81.440],
    ["M9", 80.253, 83.440],
    ["M9", 80.253, 85.440],
    ["M9", 80.253, 87.440],
    ["M9", 90.253, 121.440],
    ["M9", 90.253, 123.440],
    ["M9", 90.253, 125.440],
    ["M9", 90.253, 127.440],
    ["M9", 90.253, 129.440],
    ["M9", 90.253, 131.440],
    ["M9", 90.253, 133.440],
    ["M9", 90.253, 135.440],
    ["M9", 90.253, 137.440],
    ["M9", 85.253, 121.440],
    ["M9", 85.253, 123.440],
    ["M9", 85.253, 125.440],
    ["M9", 85.253, 127.440],
    ["M9", 85.253, 129.440],
    ["M9", 85.253, 131.440],
    ["M9", 85.253, 133.440],
    ["M9", 85.253, 135.440],
    ["M9", 85.253, 137.440],
    ["M9", 80.253, 121.440],
    ["M9", 80.253, 123.440],
    ["M9", 80.253, 125.440],
    ["M9", 80.253, 127.440],
    ["M9", 80.253, 129.440],
    ["M9", 80.253, 131.440],
    ["M9", 80.253, 133.440],
    ["M9", 80.253, 135.440],
    ["M9", 80.253, 137.440],
    ["M9", 90.253, 171.440],
    ["M9", 90.253, 173.440],
    ["M9", 90.253, 175.440],
    ["M9", 90.253, 177.440],
    ["M9", 90.253, 179.440],
    ["M9", 90.253, 181.440],
    ["M9", 90.253, 183.440],
    ["M9", 90.253, 185.440],
    ["M9", 90.253, 187.440],
    ["M9", 85.253, 171.440],
    ["M9", 85.253, 173.440],
    ["M9", 85.253, 175.440],
    ["M9", 85.253, 177.440],
    ["M9", 85.253, 179.440],
    ["M9", 85.253, 181.440],
    ["M9", 85.253, 183.440],
    ["M9", 85.253, 185.440],
    ["M9", 85.253, 187.440],
    ["M9", 80.253, 171.440],
    ["M9", 80.253, 173.440],
    ["M9", 80.253, 175.440],
    ["M9", 80.253, 177.440],
    ["M9", 80.253, 179.440],
    ["M9", 80.253, 181.440],
    ["M9", 80.253, 183.440],
    ["M9", 80.253, 185.440],
    ["M9", 80.253, 187.440],
    ["M9", 90.253, 221.440],
    ["M9", 90.253, 223.440],
    ["M9", 90.253, 225.440],
    ["M9", 90.253, 227.440],
    ["M9", 90.253, 229.440],
    ["M9", 90.253, 231.440],
    ["M9", 90.253, 233.440],
    ["M9", 90.253, 235.440],
    ["M9", 90.253, 237.440],
    ["M9", 85.253, 221.440],
    ["M9", 85.253, 223.440],
    ["M9", 85.253, 225.440],
    ["M9", 85.253, 227.440],
    ["M9", 85.253, 229.440],
    ["M9", 85.253, 231.440],
    ["M9", 85.253, 233.440],
    ["M9", 85.253, 235.440],
    ["M9", 85.253, 237.440],
    ["M9", 80.253, 221.440],
    ["M9", 80.253, 223.440],
    ["M9", 80.253, 225.440],
    ["M9", 80.253, 227.440],
    ["M9", 80.253, 229.440],
    ["M9", 80.253, 231.440],
    ["M9", 80.253, 233.440],
    ["M9", 80.253, 235.440],
    ["M9", 80.253, 237.440],
    ["M9", 90.253, 271.440],
    ["M9", 90.253, 273.440],
    ["M9", 90.253, 275.440],
    ["M9", 90.253, 277.440],
    ["M9", 90.253, 279.440],
    ["M9", 90.253, 281.440],
    ["M9", 90.253, 283.440],
    ["M9", 90.253, 285.440],
    ["M9", 90.253, 287.440],
    ["M9", 85.253, 271.440],
    ["M9", 85.253, 273.440],
    ["M9", 85.253, 275.440],
    ["M9", 85.253, 277.440],
    ["M9", 85.253, 279.440],
    ["M9", 85.253, 281.440],
    ["M9", 85.253, 283.440],
    ["M9", 85.253, 285.440],
    ["M9", 85.253, 287.440],
    ["M9", 80.253, 271.440],
    ["M9", 80.253, 273.440],
    ["M9", 80.253, 275.440],
    ["M9", 80.253, 277.440],
    ["M9", 80.253, 279.440],
    ["M9", 80.253, 281.440],
    ["M9", 80.253, 283.440],
    ["M9", 80.253, 285.440],
    ["M9", 80.253, 287.440],
    ["M9", 190.253, 21.440],
    ["M9", 190.253, 23.440],
    ["M9", 190.253, 25.440],
    ["M9", 190.253, 27.440],
    ["M9", 190.253, 29.440],
    ["M9", 190.253, 31.440],
    ["M9", 190.253, 33.440],
    ["M9", 190.253, 35.440],
    ["M9", 190.253, 37.440],
    ["M9", 185.253, 21.440],
    ["M9", 185.253, 23.440],
    ["M9", 185.253, 25.440],
    ["M9", 185.253, 27.440],
    ["M9", 185.253, 29.440],
    ["M9", 185.253, 31.440],
    ["M9", 185.253, 33.440],
    ["M9", 185.253, 35.440],
    ["M9", 185.253, 37.440],
    ["M9", 180.253, 21.440],
    ["M9", 180.253, 23.440],
    ["M9", 180.253, 25.440],
    ["M9", 180.253, 27.440],
    ["M9", 180.253, 29.440],
    ["M9", 180.253, 31.440],
    ["M9", 180.253, 33.440],
    ["M9", 180.253, 35.440],
    ["M9", 180.253, 37.440],
    ["M9", 190.253, 71.440],
    ["M9", 190.253, 73.440],
    ["M9", 190.253, 75.440],
    ["M9", 190.253, 77.440],
    ["M9", 190.253, 79.440],
    ["M9", 190.253, 81.440],
    ["M9", 190.253, 83.440],
    ["M9", 190.253, 85.440],
    ["M9", 190.253, 87.440],
    ["M9", 185.253, 71.440],
    ["M9", 185.253, 73.440],
    ["M9", 185.253, 75.440],
    ["M9", 185.253, 77.440],
    ["M9", 185.253, 79.440],
    ["M9", 185.253, 81.440],
    ["M9", 185.253, 83.440],
    ["M9", 185.253, 85.440],
    ["M9", 185.253, 87.440],
    ["M9", 180.253, 71.440],
    ["M9", 180.253, 73.440],
    ["M9", 180.253, 75.440],
    ["M9", 180.253, 77.440],
    ["M9", 180.253, 79.440],
    ["M9", 180.253, 81.440],
    ["M9", 180.253, 83.440],
    ["M9", 180.253, 85.440],
    ["M9", 180.253, 87.440],
    ["M9", 190.253, 121.440],
    ["M9", 190.253, 123.440],
    ["M9", 190.253, 125.440],
    ["M9", 190.253, 127.440],
    ["M9", 190.253, 129.440],
    ["M9", 190.253, 131.440],
    ["M9", 190.253, 133.440],
    ["M9", 190.253, 135.440],
    ["M9", 190.253, 137.440],
    ["M9", 185.253, 121.440],
    ["M9", 185.253, 123.440],
    ["M9", 185.253, 125.440],
    ["M9", 185.253, 127.440],
    ["M9", 185.253, 129.440],
    ["M9", 185.253, 131.440],
    ["M9", 185.253, 133.440],
    ["M9", 185.253, 135.440],
    ["M9", 185.253, 137.440],
    ["M9", 180.253, 121.440],
    ["M9", 180.253, 123.440],
    ["M9", 180.253, 125.440],
    ["M9", 180.253, 127.440],
    ["M9", 180.253, 129.440],
    ["M9", 180.253, 131.440],
    ["M9", 180.253, 133.440],
    ["M9", 180.253, 135.440],
    ["M9", 180.253, 137.440],
    ["M9", 190.253, 171.440],
    ["M9", 190.253, 173.440],
    ["M9", 190.253, 175.440],
    ["M9", 190.253, 177.440],
    ["M9", 190.253, 179.440],
    ["M9", 190.253, 181.440],
    ["M9", 190.253, 183.440],
    ["M9", 190.253, 185.440],
    ["M9", 190.253, 187.440],
    ["M9", 185.253, 171.440],
    ["M9", 185.253, 173.440],
    ["M9", 185.253, 175.440],
    ["M9", 185.253, 177.440],
    ["M9", 185.253, 179.440],
    ["M9", 185.253, 181.440],
    ["M9", 185.253, 183.440],
    ["M9", 185.253, 185.440],
    ["M9", 185.253, 187.440],
    ["M9", 180.253, 171.440],
    ["M9", 180.253, 173.440],
    ["M9", 180.253, 175.440],
    ["M9", 180.253, 177.440],
    ["M9", 180.253, 179.440],
    ["M9", 180.253, 181.440],
    ["M9", 180.253, 183.440],
    ["M9", 180.253, 185.440],
    ["M9", 180.253, 187.440],
    ["M9", 190.253, 221.440],
    ["M9", 190.253, 223.440],
    ["M9", 190.253, 225.440],
    ["M9", 190.253, 227.440],
    ["M9", 190.253, 229.440],
    ["M9", 190.253, 231.440],
    ["M9", 190.253, 233.440],
    ["M9", 190.253, 235.440],
    ["M9", 190.253, 237.440],
    ["M9", 185.253, 221.440],
    ["M9", 185.253, 223.440],
    ["M9", 185.253, 225.440],
    ["M9", 185.253, 227.440],
    ["M9", 185.253, 229.440],
    ["M9", 185.253, 231.440],
    ["M9", 185.253, 233.440],
    ["M9", 185.253, 235.440],
    ["M9", 185.253, 237.440],
    ["M9", 180.253, 221.440],
    ["M9", 180.253, 223.440],
    ["M9", 180.253, 225.440],
    ["M9", 180.253, 227.440],
    ["M9", 180.253, 229.440],
    ["M9", 180.253, 231.440],
    ["M9", 180.253, 233.440],
    ["M9", 180.253, 235.440],
    ["M9", 180.253, 237.440],
    ["M9", 190.253, 271.440],
    ["M9", 190.253, 273.440],
    ["M9", 190.253, 275.440],
    ["M9", 190.253, 277.440],
    ["M9", 190.253, 279.440],
    ["M9", 190.253, 281.440],
    ["M9", 190.253, 283.440],
    ["M9", 190.253, 285.440],
    ["M9", 190.253, 287.440],
    ["M9", 185.253, 271.440],
    ["M9", 185.253, 273.440],
    ["M9", 185.253, 275.440],
    ["M9", 185.253, 277.440],
    ["M9", 185.253, 279.440],
    ["M9", 185.253, 281.440],
    ["M9", 185.253, 283.440],
    ["M9", 185.253, 285.440],
    ["M9", 185.253, 287.440],
    ["M9", 180.253, 271.440],
    ["M9", 180.253, 273.440],
    ["M9", 180.253, 275.440],
    ["M9", 180.253, 277.440],
    ["M9", 180.253, 279.440],
    ["M9", 180.253, 281.440],
    ["M9", 180.253, 283.440],
    ["M9", 180.253, 285.440],
    ["M9", 180.253, 287.440],
    ["M9", 290.253, 21.440],
    ["M9", 290.253, 23.440],
    ["M9", 290.253, 25.440],
    ["M9", 290.253, 27.440],
    ["M9", 290.253, 29.440],
    ["M9", 290.253, 31.440],
    ["M9", 290.253, 33.440],
    ["M9", 290.253, 35.440],
    ["M9", 290.253, 37.440],
    ["M9", 285.253, 21.440],
    ["M9", 285.253, 23.440],
    ["M9", 285.253, 25.440],
    ["M9", 285.253, 27.440],
    ["M9", 285.253, 29.440],
    ["M9", 285.253, 31.440],
    ["M9", 285.253, 33.440],
    ["M9", 285.253, 35.440],
    ["M9", 285.253, 37.440],
    ["M9", 280.253, 21.440],
    ["M9", 280.253, 23.440],
    ["M9", 280.253, 25.440],
    ["M9", 280.253, 27.440],
    ["M9", 280.253, 29.440],
    ["M9", 280.253, 31.440],
    ["M9", 280.253, 33.440],
    ["M9", 280.253, 35.440],
    ["M9", 280.253, 37.440],
    ["M9", 290.253, 71.440],
    ["M9", 290.253, 73.440],
    ["M9", 290.253, 75.440],
    ["M9", 290.253, 77.440],
    ["M9", 290.253, 79.440],
    ["M9", 290.253, 81.440],
    ["M9", 290.253, 83.440],
    ["M9", 290.253, 85.440],
    ["M9", 290.253, 87.440],
    ["M9", 285.253, 71.440],
    ["M9", 285.253, 73.440],
    ["M9", 285.253, 75.440],
    ["M9", 285.253, 77.440],
    ["M9", 285.253, 79.440],
    ["M9", 285.253, 81.440],
    ["M9", 285.253, 83.440],
    ["M9", 285.253, 85.440],
    ["M9", 285.253, 87.440],
    ["M9", 280.253, 71.440],
    ["M9", 280.253, 73.440],
    ["M9", 280.253, 75.440],
    ["M9", 280.253, 77.440],
    ["M9", 280.253, 79.440],
    ["M9", 280.253, 81.440],
    ["M9", 280.253, 83.440],
    ["M9", 280.253, 85.440],
    ["M9", 280.253, 87.440],
    ["M9", 290.253, 121.440],
    ["M9", 290.253, 123.440],
    ["M9", 290.253, 125.440],
    ["M9", 290.253, 127.440],
    ["M9", 290.253, 129.440],
    ["M9", 290.253, 131.440],
    ["M9", 290.253, 133.440],
    ["M9", 290.253, 135.440],
    ["M9", 290.253, 137.440],
    ["M9", 285.253, 121.440],
    ["M9", 285.253, 123.440],
    ["M9", 285.253, 125.440],
    ["M9", 285.253, 127.440],
    ["M9", 285.253, 129.440],
    ["M9", 285.253, 131.440],
    ["M9", 285.253, 133.440],
    ["M9", 285.253, 135.440],
    ["M9", 285.253, 137.440],
    ["M9", 280.253, 121.440],
    ["M9", 280.253, 123.440],
    ["M9", 280.253, 125.440],
    ["M9", 280.253, 127.440],
    ["M9", 280.253, 129.440],
    ["M9", 280.253, 131.440],
    ["M9", 280.253, 133.440],
    ["M9", 280.253, 135.440],
    ["M9", 280.253, 137.440],
    ["M9", 290.253, 171.440],
    ["M9", 290.253, 173.440],
    ["M9", 290.253, 175.440],
    ["M9", 290.253, 177.440],
    ["M9", 290.253, 179.440],
    ["M9", 290.253, 181.440],
    ["M9", 290.253, 183.440],
    ["M9", 290.253, 185.440],
    ["M9", 290.253, 187.440],
    ["M9", 285.253, 171.440],
    ["M9", 285.253, 173.440],
    ["M9", 285.253, 175.440],
    ["M9", 285.253, 177.440],
    ["M9", 285.253, 179.440],
    ["M9", 285.253, 181.440],
    ["M9", 285.253, 183.440],
    ["M9", 285.253, 185.440],
    ["M9", 285.253, 187.440],
    ["M9", 280.253, 171.440],
    ["M9", 280.253, 173.440],
    ["M9", 280.253, 175.440],
    ["M9", 280.253, 177.440],
    ["M9", 280.253, 179.440],
    ["M9", 280.253, 181.440],
    ["M9", 280.253, 183.440],
    ["M9", 280.253, 185.440],
    ["M9", 280.253, 187.440],
    ["M9", 290.253, 221.440],
    ["M9", 290.253, 223.440],
    ["M9", 290.253, 225.440],
    ["M9", 290.253, 227.440],
    ["M9", 290.253, 229.440],
    ["M9", 290.253, 231.440],
    ["M9", 290.253, 233.440],
    ["M9", 290.253, 235.440],
    ["M9", 290.253, 237.440],
    ["M9", 285.253, 221.440],
    ["M9", 285.253, 223.440],
    ["M9", 285.253, 225.440],
    ["M9", 285.253, 227.440],
    ["M9", 285.253, 229.440],
    ["M9", 285.253, 231.440],
    ["M9", 285.253, 233.440],
    ["M9", 285.253, 235.440],
    ["M9", 285.253, 237.440],
    ["M9", 280.253, 221.440],
    ["M9", 280.253, 223.440],
    ["M9", 280.253, 225.440],
    ["M9", 280.253, 227.440],
    ["M9", 280.253, 229.440],
    ["M9", 280.253, 231.440],
    ["M9", 280.253, 233.440],
    ["M9", 280.253, 235.440],
    ["M9", 280.253, 237.440],
    ["M9", 290.253, 271.440],
    ["M9", 290.253, 273.440],
    ["M9", 290.253, 275.440],
    ["M9", 290.253, 277.440],
    ["M9", 290.253, 279.440],
    ["M9", 290.253, 281.440],
    ["M9", 290.253, 283.440],
    ["M9", 290.253, 285.440],
    ["M9", 290.253, 287.440],
    ["M9", 285.253, 271.440],
    ["M9", 285.253, 273.440],
    ["M9", 285.253, 275.440],
    ["M9", 285.253, 277.440],
    ["M9", 285.253, 279.440],
    ["M9", 285.253, 281.440],
    ["M9", 285.253, 283.440],
    ["M9", 285.253, 285.440],
    ["M9", 285.253, 287.440],
    ["M9", 280.253, 271.440],
    ["M9", 280.253, 273.440],
    ["M9", 280.253, 275.440],
    ["M9", 280.253, 277.440],
    ["M9", 280.253, 279.440],
    ["M9", 280.253, 281.440],
    ["M9", 280.253, 283.440],
    ["M9", 280.253, 285.440],
    ["M9", 280.253, 287.440],
    ["M9", 390.253, 21.440],
    ["M9", 390.253, 23.440],
    ["M9", 390.253, 25.440],
    ["M9", 390.253, 27.440],
    ["M9", 390.253, 29.440],
    ["M9", 390.253, 31.440],
    ["M9", 390.253, 33.440],
    ["M9", 390.253, 35.440],
    ["M9", 390.253, 37.440],
    ["M9", 385.253, 21.440],
    ["M9", 385.253, 23.440],
    ["M9", 385.253, 25.440],
    ["M9", 385.253, 27.440],
    ["M9", 385.253, 29.440],
    ["M9", 385.253, 31.440],
    ["M9", 385.253, 33.440],
    ["M9", 385.253, 35.440],
    ["M9", 385.253, 37.440],
    ["M9", 380.253, 21.440],
    ["M9", 380.253, 23.440],
    ["M9", 380.253, 25.440],
    ["M9", 380.253, 27.440],
    ["M9", 380.253, 29.440],
    ["M9", 380.253, 31.440],
    ["M9", 380.253, 33.440],
    ["M9", 380.253, 35.440],
    ["M9", 380.253, 37.440],
    ["M9", 390.253, 71.440],
    ["M9", 390.253, 73.440],
    ["M9", 390.253, 75.440],
    ["M9", 390.253, 77.440],
    ["M9", 390.253, 79.440],
    ["M9", 390.253, 81.440],
    ["M9", 390.253, 83.440],
    ["M9", 390.253, 85.440],
    ["M9", 390.253, 87.440],
    ["M9", 385.253, 71.440],
    ["M9", 385.253, 73.440],
    ["M9", 385.253, 75.440],
    ["M9", 385.253, 77.440],
    ["M9", 385.253, 79.440],
    ["M9", 385.253, 81.440],
    ["M9", 385.253, 83.440],
    ["M9", 385.253, 85.440],
    ["M9", 385.253, 87.440],
    ["M9", 380.253, 71.440],
    ["M9", 380.253, 73.440],
    ["M9", 380.253, 75.440],
    ["M9", 380.253, 77.440],
    ["M9", 380.253, 79.440],
    ["M9", 380.253, 81.440],
    ["M9", 380.253, 83.440],
    ["M9", 380.253, 85.440],
    ["M9", 380.253, 87.440],
    ["M9", 390.253, 121.440],
    ["M9", 390.253, 123.440],
    ["M9", 390.253, 125.440],
    ["M9", 390.253, 127.440],
    ["M9", 390.253, 129.440],
    ["M9", 390.253, 131.440],
    ["M9", 390.253, 133.440],
    ["M9", 390.253, 135.440],
    ["M9", 390.253, 137.440],
    ["M9", 385.253, 121.440],
    ["M9", 385.253, 123.440],
    ["M9", 385.253, 125.440],
    ["M9", 385.253, 127.440],
    ["M9", 385.253, 129.440],
    ["M9", 385.253, 131.440],
    ["M9", 385.253, 133.440],
    ["M9", 385.253, 135.440],
    ["M9", 385.253, 137.440],
    ["M9", 380.253, 121.440],
    ["M9", 380.253, 123.440],
    ["M9", 380.253, 125.440],
    ["M9", 380.253, 127.440],
    ["M9", 380.253, 129.440],
    ["M9", 380.253, 131.440],
    ["M9", 380.253, 133.440],
    ["M9", 380.253, 135.440],
    ["M9", 380.253, 137.440],
    ["M9", 390.253, 171.440],
    ["M9", 390.253, 173.440],
    ["M9", 390.253, 175.440],
    ["M9", 390.253, 177.440],
    ["M9", 390.253, 179.440],
    ["M9", 390.253, 181.440],
    ["M9", 390.253, 183.440],
    ["M9", 390.253, 185.440],
    ["M9", 390.253, 187.440],
    ["M9", 385.253, 171.440],
    ["M9", 385.253, 173.440],
    ["M9", 385.253, 175.440],
    ["M9", 385.253, 177.440],
    ["M9", 385.253, 179.440],
    ["M9", 385.253, 181.440],
    ["M9", 385.253, 183.440],
    ["M9", 385.253, 185.440],
    ["M9", 385.253, 187.440],
    ["M9", 380.253, 171.440],
    ["M9", 380.253, 173.440],
    ["M9", 380.253, 175.440],
    ["M9", 380.253, 177.440],
    ["M9", 380.253, 179.440],
    ["M9", 380.253, 181.440],
    ["M9", 380.253, 183.440],
    ["M9", 380.253, 185.440],
    ["M9", 380.253, 187.440],
    ["M9", 390.253, 221.440],
    ["M9", 390.253, 223.440],
    ["M9", 390.253, 225.440],
    ["M9", 390.253, 227.440],
    ["M9", 390.253, 229.440],
    ["M9", 390.253, 231.440],
    ["M9", 390.253, 233.440],
    ["M9", 390.253, 235.440],
    ["M9", 390.253, 237.440],
    ["M9", 385.253, 221.440],
    ["M9", 385.253, 223.440],
    ["M9", 385.253, 225.440],
    ["M9", 385.253, 227.440],
    ["M9", 385.253, 229.440],
    ["M9", 385.253, 231.440],
    ["M9", 385.253, 233.440],
    ["M9", 385.253, 235.440],
    ["M9", 385.253, 237.440],
    ["M9", 380.253, 221.440],
    ["M9", 380.253, 223.440],
    ["M9", 380.253, 225.440],
    ["M9", 380.253, 227.440],
    ["M9", 380.253, 229.440],
    ["M9", 380.253, 231.440],
    ["M9", 380.253, 233.440],
    ["M9", 380.253, 235.440],
    ["M9", 380.253, 237.440],
    ["M9", 390.253, 271.440],
    ["M9", 390.253, 273.440],
    ["M9", 390.253, 275.440],
    ["M9", 390.253, 277.440],
    ["M9", 390.253, 279.440],
    ["M9", 390.253, 281.440],
    ["M9", 390.253, 283.440],
    ["M9", 390.253, 285.440],
    ["M9", 390.253, 287.440],
    ["M9", 385.253, 271.440],
    ["M9", 385.253, 273.440],
    ["M9", 385.253, 275.440],
    ["M9", 385.253, 277.440],
    ["M9", 385.253, 279.440],
    ["M9", 385.253, 281.440],
    ["M9", 385.253, 283.440],
    ["M9", 385.253, 285.440],
    ["M9", 385.253, 287.440],
    ["M9", 380.253, 271.440],
    ["M9", 380.253, 273.440],
    ["M9", 380.253, 275.440],
    ["M9", 380.253, 277.440],
    ["M9", 380.253, 279.440],
    ["M9", 380.253, 281.440],
    ["M9", 380.253, 283.440],
    ["M9", 380.253, 285.440],
    ["M9", 380.253, 287.440],
    ["M9", 490.253, 21.440],
    ["M9", 490.253, 23.440],
    ["M9", 490.253, 25.440],
    ["M9", 490.253, 27.440],
    ["M9", 490.253, 29.440],
    ["M9", 490.253, 31.440],
    ["M9", 490.253, 33.440],
    ["M9", 490.253, 35.440],
    ["M9", 490.253, 37.440],
    ["M9", 485.253, 21.440],
    ["M9", 485.253, 23.440],
    ["M9", 485.253, 25.440],
    ["M9", 485.253, 27.440],
    ["M9", 485.253, 29.440],
    ["M9", 485.253, 31.440],
    ["M9", 485.253, 33.440],
    ["M9", 485.253, 35.440],
    ["M9", 485.253, 37.440],
    ["M9", 480.253, 21.440],
    ["M9", 480.253, 23.440],
    ["M9", 480.253, 25.440],
    ["M9", 480.253, 27.440],
    ["M9", 480.253, 29.440],
    ["M9", 480.253, 31.440],
    ["M9", 480.253, 33.440],
    ["M9", 480.253, 35.440],
    ["M9", 480.253, 37.440],
    ["M9", 490.253, 71.440],
    ["M9", 490.253, 73.440],
    ["M9", 490.253, 75.440],
    ["M9", 490.253, 77.440],
    ["M9", 490.253, 79.440],
    ["M9", 490.253, 81.440],
    ["M9", 490.253, 83.440],
    ["M9", 490.253, 85.440],
    ["M9", 490.253, 87.440],
    ["M9", 485.253, 71.440],
    ["M9", 485.253, 73.440],
    ["M9", 485.253, 75.440],
    ["M9", 485.253, 77.440],
    ["M9", 485.253, 79.440],
    ["M9", 485.253, 81.440],
    ["M9", 485.253, 83.440],
    ["M9", 485.253, 85.440],
    ["M9", 485.253, 87.440],
    ["M9", 480.253, 71.440],
    ["M9", 480.253, 73.440],
    ["M9", 480.253, 75.440],
    ["M9", 480.253, 77.440],
    ["M9", 480.253, 79.440],
    ["M9", 480.253, 81.440],
    ["M9", 480.253, 83.440],
    ["M9", 480.253, 85.440],
    ["M9", 480.253, 87.440],
    ["M9", 490.253, 121.440],
    ["M9", 490.253, 123.440],
    ["M9", 490.253, 125.440],
    ["M9", 490.253, 127.440],
    ["M9", 490.253, 129.440],
    ["M9", 490.253, 131.440],
    ["M9", 490.253, 133.440],
    ["M9", 490.253, 135.440],
    ["M9", 490.253, 137.440],
    ["M9", 485.253, 121.440],
    ["M9", 485.253, 123.440],
    ["M9", 485.253, 125.440],
    ["M9", 485.253, 127.440],
    ["M9", 485.253, 129.440],
    ["M9", 485.253, 131.440],
    ["M9", 485.253, 133.440],
    ["M9", 485.253, 135.440],
    ["M9", 485.253, 137.440],
    ["M9", 480.253, 121.440],
    ["M9", 480.253, 123.440],
    ["M9", 480.253, 125.440],
    ["M9", 480.253, 127.440],
    ["M9", 480.253, 129.440],
    ["M9", 480.253, 131.440],
    ["M9", 480.253, 133.440],
    ["M9", 480.253, 135.440],
    ["M9", 480.253, 137.440],
    ["M9", 490.253, 171.440],
    ["M9", 490.253, 173.440],
    ["M9", 490.253, 175.440],
    ["M9", 490.253, 177.440],
    ["M9", 490.253, 179.440],
    ["M9", 490.253, 181.440],
    ["M9", 490.253, 183.440],
    ["M9", 490.253, 185.440],
    ["M9", 490.253, 187.440],
    ["M9", 485.253, 171.440],
    ["M9", 485.253, 173.440],
    ["M9", 485.253, 175.440],
    ["M9", 485.253, 177.440],
    ["M9", 485.253, 179.440],
    ["M9", 485.253, 181.440],
    ["M9", 485.253, 183.440],
    ["M9", 485.253, 185.440],
    ["M9", 485.253, 187.440],
    ["M9", 480.253, 171.440],
    ["M9", 480.253, 173.440],
    ["M9", 480.253, 175.440],
    ["M9", 480.253, 177.440],
    ["M9", 480.253, 179.440],
    ["M9", 480.253, 181.440],
    ["M9", 480.253, 183.440],
    ["M9", 480.253, 185.440],
    ["M9", 480.253, 187.440],
    ["M9", 490.253, 221.440],
    ["M9", 490.253, 223.440],
    ["M9", 490.253, 225.440],
    ["M9", 490.253, 227.440],
    ["M9", 490.253, 229.440],
    ["M9", 490.253, 231.440],
    ["M9", 490.253, 233.440],
    ["M9", 490.253, 235.440],
    ["M9", 490.253, 237.440],
    ["M9", 485.253, 221.440],
    ["M9", 485.253, 223.440],
    ["M9", 485.253, 225.440],
    ["M9", 485.253, 227.440],
    ["M9", 485.253, 229.440],
    ["M9", 485.253, 231.440],
    ["M9", 485.253, 233.440],
    ["M9", 485.253, 235.440],
    ["M9", 485.253, 237.440],
    ["M9", 480.253, 221.440],
    ["M9", 480.253, 223.440],
    ["M9", 480.253, 225.440],
    ["M9", 480.253, 227.440],
    ["M9", 480.253, 229.440],
    ["M9", 480.253, 231.440],
    ["M9", 480.253, 233.440],
    ["M9", 480.253, 235.440],
    ["M9", 480.253, 237.440],
    ["M9", 490.253, 271.440],
    ["M9", 490.253, 273.440],
    ["M9", 490.253, 275.440],
    ["M9", 490.253, 277.440],
    ["M9", 490.253, 279.440],
    ["M9", 490.253, 281.440],
    ["M9", 490.253, 283.440],
    ["M9", 490.253, 285.440],
    ["M9", 490.253, 287.440],
    ["M9", 485.253, 271.440],
    ["M9", 485.253, 273.440],
    ["M9", 485.253, 275.440],
    ["M9", 485.253, 277.440],
    ["M9", 485.253, 279.440],
    ["M9", 485.253, 281.440],
    ["M9", 485.253, 283.440],
    ["M9", 485.253, 285.440],
    ["M9", 485.253, 287.440],
    ["M9", 480.253, 271.440],
    ["M9", 480.253, 273.440],
    ["M9", 480.253, 275.440],
    ["M9", 480.253, 277.440],
    ["M9", 480.253, 279.440],
    ["M9", 480.253, 281.440],
    ["M9", 480.253, 283.440],
    ["M9", 480.253, 285.440],
    ["M9", 480.253, 287.440]
]
