# ============================================================================
# scan_order.tcl : bench probes on every register of a chain order
# ============================================================================

# Usage: tclsh scripts/scan_order.tcl ORDER_FILE OUTPUT
# Writes FLOPS and flop_state, whose bit k is the output of the register on
# row k of the order file, for the scan shift bench to include.
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_order.tcl ORDER_FILE OUTPUT"
    exit 1
}
lassign $argv order_file output_file

set channel [open $order_file]
set probes {}
set row 0
while {[gets $channel line] >= 0} {
    incr row
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^\s*([0-9]+)\s+([0-9]+)\s+(\S+)\s+([0-9]+)\s*$} $line -> chain position instance inversions]} {
        puts stderr "$order_file:$row: unparsed line '$line'"
        exit 1
    }
    # The order file escapes brackets, and the netlist holds the name as
    # one escaped identifier.
    lappend probes [string map {\\ {}} $instance]
}
close $channel
if {[llength $probes] == 0} {
    puts stderr "$order_file: no registers"
    exit 1
}

set channel [open $output_file w]
puts $channel "// Written by scripts/scan_order.tcl from $order_file"
puts $channel "localparam int FLOPS = [llength $probes];"
puts $channel "logic \[FLOPS-1:0\] flop_state;"
set index 0
foreach name $probes {
    puts $channel "assign flop_state\[$index\] = dut.\\$name .QN;"
    incr index
}
close $channel
