# ============================================================================
# scan_order.tcl : bench probes on every register of chain orders
# ============================================================================

# Usage: tclsh scripts/scan_order.tcl PROBES ORDER {ORDER_FILE SCOPE FIRST_CHAIN}...
# Writes PROBES, which declares FLOPS, flop_state and flop_clock, whose bit
# k is the output and the clock pin of the register on row k of ORDER. ORDER
# joins the given order files, each with its registers under the instance
# SCOPE of the device under test ("-" for the device itself) and its chain
# numbers raised by FIRST_CHAIN.
if {[llength $argv] < 5 || [llength $argv] % 3 != 2} {
    puts stderr "usage: tclsh scan_order.tcl PROBES ORDER {ORDER_FILE SCOPE FIRST_CHAIN}..."
    exit 1
}
set probe_file [lindex $argv 0]
set joined_file [lindex $argv 1]

set probes {}
set rows {}
foreach {order_file scope first_chain} [lrange $argv 2 end] {
    if {![string is integer -strict $first_chain]} {
        puts stderr "first chain '$first_chain' of $order_file is not a number"
        exit 1
    }
    set prefix [expr {$scope eq "-" ? "" : "$scope."}]
    set channel [open $order_file]
    set row 0
    set taken 0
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
        set name [string map {\\ {}} $instance]
        lappend probes "dut.$prefix\\$name "
        lappend rows "[expr {$chain + $first_chain}] $position $prefix$name $inversions"
        incr taken
    }
    close $channel
    if {$taken == 0} {
        puts stderr "$order_file: no registers"
        exit 1
    }
}

# Probes
set channel [open $probe_file w]
puts $channel "// Written by scripts/scan_order.tcl from [join [lmap {file scope first} [lrange $argv 2 end] {set file}] {, }]"
puts $channel "localparam int FLOPS = [llength $probes];"
puts $channel "logic \[FLOPS-1:0\] flop_state;"
puts $channel "logic \[FLOPS-1:0\] flop_clock;"
set index 0
foreach probe $probes {
    puts $channel "assign flop_state\[$index\] = $probe.QN;"
    puts $channel "assign flop_clock\[$index\] = $probe.CLK;"
    incr index
}
close $channel

# Joined order
set channel [open $joined_file w]
puts $channel "# Written by scripts/scan_order.tcl: chain position instance inversions_to_scan_out"
foreach row $rows {
    puts $channel $row
}
close $channel
