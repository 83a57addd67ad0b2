.. ============================================================================
.. p2_bank_clocks.rst : partition clock tree and the bank clock pins
.. ============================================================================

=====================================
Runs P2 and P3: Partition bank clocks
=====================================

P2 built the first clock tree with the bank clock pins hung on the nearest
leaf's feed net. It was stopped in hold repair, which hit the buffer limit
(RSZ-0508) after 1,342 + 4,795 buffers with -115 ps left at the bank
inputs::

    lanes[1].u_lane.u_bank0.u_macro/wd_in[5]  fast  required 338.1  arrival 239.7  slack -98.4

The bank clock pins sit at the north edge of the banks, about 100 um from
the register leaf buffers under them. One BUFx4 fed over that wire clocked
the banks at 279 ps against 171 ps for the launching registers at FF, with
an 84 ps slew. The fix schedules the bank clocks: a BUFx12 beside each bank
pair's clock pins is fed from the net of the ungated tree, within 150 um,
that clocks the banks nearest 20 ps before the registers' mean at FF. An
aim of 80 ps early broke setup into the bank enables (-110 ps at SS) and
was dropped.

P3 routed the scheduled tree with no overflow (25% of tracks) and no router
violation. The quick sign-off (slack, electrical, clocks, placement,
routing) failed one item::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: bc_valid, ch_valid, ld_valid, rst_n

The clock tree stage now puts a BUFx2 on every input whose net still has a
load other than a buffer, ahead of repair. Nearly every data input also
takes hold buffers, because the input delay's -min 0 counts from the early
clock of the mean-arrival register and gets no reconvergence credit.

=====================  ===========  ===========
Figure                 P2           P3
=====================  ===========  ===========
Setup after tree (ps)  -8.7         +25.7
Hold at FF (ps)        -115.3       +8.9
Hold buffers           over 6,000   about 2,900
Overflow               n/a          0
=====================  ===========  ===========
