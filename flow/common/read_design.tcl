# ============================================================================
# read_design.tcl : libraries, design and constraints for one stage
# ============================================================================

# With FAST_LIBERTY_FILES the session times a slow and a fast corner, so
# that hold is repaired where sign-off checks it. With FAST_MODE as well,
# the fast corner's scene has a constraints mode of its own, so that a
# constraint that follows the corner (the output capture of the top) can
# differ between the two. Each library is then read once, the slow ones
# first, and the scenes choose theirs.
set fast_mode [expr {[info exists ::env(FAST_MODE)] ? $::env(FAST_MODE) : ""}]
if {$fast_mode ne ""} {
    foreach liberty [concat $::env(LIBERTY_FILES) $::env(FAST_LIBERTY_FILES)] {
        read_liberty $liberty
    }
} elseif {[info exists ::env(FAST_LIBERTY_FILES)] && $::env(FAST_LIBERTY_FILES) ne ""} {
    define_corners slow fast
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FAST_LIBERTY_FILES) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
}

# Checkpoint of the stage before, or the netlist
set from_checkpoint [expr {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""}]
if {$from_checkpoint} {
    read_db $::env(IN_DB)
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Functional modes by scene, and their constraints
proc read_functional_constraints {} {
    foreach {mode scene} $::functional_modes {
        set_mode $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

if {$fast_mode ne ""} {
    set functional_modes [list func slow $fast_mode fast]
    read_functional_constraints
    define_scene slow -mode func -liberty $::env(LIBERTY_FILES)
    define_scene fast -mode $fast_mode -liberty $::env(FAST_LIBERTY_FILES)
    set_mode func
} else {
    set functional_modes {}
    read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers need the tracks, which the floorplan stage makes.
if {$from_checkpoint} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}
