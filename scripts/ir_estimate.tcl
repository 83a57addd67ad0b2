# ============================================================================
# ir_estimate.tcl : static IR drop of the top grid under the partitions
# ============================================================================

# A quick estimate for comparing grids before a layout is finished: each
# partition draws PART_MW, or the power that PART_POWERS gives it (a list
# of instance and mW pairs), the top's cells draw nothing, and every bump
# of bumps.txt feeds its net over a square pad. Run in the router with
# IN_DB, BUMPS, NET, VOLTS, PART_MW and PAD_UM set, and OUT_DIR for the
# voltage file. Sheet resistances are those that the sign-off report lists
# for the kit's upper layers; the lower layers keep the router's own.
# Not a sign-off figure: sign-off runs its own analysis on the final layout.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

foreach {layer ohms} {M7 0.401 M8 0.401 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

set net   $::env(NET)
set volts $::env(VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Sources: one square pad at each bump of the net
set vsrc [file join $::env(OUT_DIR) $net.vsrc]
set in  [open $::env(BUMPS)]
set out [open $vsrc w]
set count 0
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 3} continue
    lassign $line bump_net x y
    if {$bump_net ne $net} continue
    puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $::env(PAD_UM) [expr {$net eq "VDD" ? $volts : 0.0}]]
    incr count
}
close $in
close $out
puts "$count bumps feed $net"

# Loads: the partitions alone
set part_powers [expr {[info exists ::env(PART_POWERS)] ? $::env(PART_POWERS) : ""}]
set parts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "gkr_partition"} {
        set_pdnsim_inst_power -inst $name -power 0.0
        continue
    }
    set milliwatts [expr {[dict exists $part_powers $name] ? [dict get $part_powers $name] : $::env(PART_MW)}]
    set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
    puts "partition $name at $milliwatts mW"
    incr parts
}
if {$parts == 0} {
    error "the top holds no partition"
}
foreach name [dict keys $part_powers] {
    if {[$block findInst $name] eq "NULL"} {
        error "PART_POWERS names $name, which is not an instance of the top"
    }
}

analyze_power_grid -net $net -vsrc $vsrc -voltage_file [file join $::env(OUT_DIR) $net.voltage.csv]
