# ============================================================================
# port_buffers.tcl : one buffer at each data and control port of the top
# ============================================================================

# Each data and control port that meets logic directly gets a buffer, so
# that the neighbor drives or sees one known cell: an input whose net has a
# load other than a buffer, or an output driven by anything but a buffer.
# An output's net may also feed the top's own logic. The clock ports feed
# their trees and muxes. rst_n's buffer is a fast one beside the core
# synchronizer, since the clear that gates the core's handshake outputs
# runs through it. Returns the new buffers.
proc buffer_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set added {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$name in {clk axi_clk test_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] || [$master isBlock]} {
                set direct 1
            }
        }
        if {!$direct} continue
        set options {-buffer_cell BUFx2_ASAP7_75t_R}
        if {$name eq "rst_n"} {
            set owner [$block findInst [lindex [lsearch -all -inline -glob \
                [lmap inst [$block getInsts] { $inst getName }] u_clock_control.u_core_reset.reset_out_n*] 0]]
            set box [$owner getBBox]
            set options [list -buffer_cell BUFx6f_ASAP7_75t_SL \
                -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]]
        }
        lappend added [insert_buffer {*}$options -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer -net_name port_net]
    }
    puts "Port buffers: [llength $added] ports"
    return $added
}

# The buffers that drive or take each port, for set_dont_touch
proc port_buffer_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend cells [get_cells [[$iterm getInst] getName]]
            }
        }
    }
    return $cells
}
