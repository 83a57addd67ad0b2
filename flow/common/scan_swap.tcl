# ============================================================================
# scan_swap.tcl : plain flops become scan flops on scan_en
# ============================================================================

source flow/common/read_design.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Each DFFHQNx<n> takes the SDFHx<n> of its own Vt, which has the same D, CLK
# and QN. Synchronizer flops (SCAN_EXCLUDE patterns) stay plain, and so does
# every flop with an asynchronous reset, since no scan flop has one.
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded    $::env(SCAN_EXCLUDE)

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        if {[string match DFF* $master]} { incr kept }
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }

    # The scan flop has two pins more, so it replaces the plain one under the
    # same name rather than by a master swap, which needs equal pin lists.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name ($master)"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept plain"

write_db $::env(OUT_DB)
