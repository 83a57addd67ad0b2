# ============================================================================
# read_design.tcl : libraries, design and constraints for one stage
# ============================================================================

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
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
