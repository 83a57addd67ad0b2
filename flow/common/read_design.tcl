# ============================================================================
# read_design.tcl : libraries, design and constraints for one stage
# ============================================================================

# With FAST_LIBERTY_FILES the session times a slow and a fast corner, so
# that hold is repaired where sign-off checks it.
if {[info exists ::env(FAST_LIBERTY_FILES)] && $::env(FAST_LIBERTY_FILES) ne ""} {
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

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers need the tracks, which the floorplan stage makes.
if {$from_checkpoint} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}
