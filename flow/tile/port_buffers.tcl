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
    puts "Output ports: [isolate_output_ports] pins of the top's logic moved in front of their buffers"
    return $added
}

# An output's net carries the port alone: logic of the top that reads an
# output takes it in front of the port's buffer. Otherwise the load that the
# chip puts on the port slows the top's own paths through that net, which
# no timing view can show. In run R12, 132 outputs fed logic of the top from
# their port nets; result_valid's net fed the gate that result_ready's paths
# pass, and the tile's slow view, whose writer times the inputs with the
# outputs at its largest load, read result_ready's setup 4.4 ps worse than
# the layout with unloaded outputs. Returns the number of pins moved.
proc output_port_loads {bterm} {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_port_driver {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_bterms {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend found $bterm
    }
    return $found
}

proc isolate_output_ports {} {
    set moved 0
    foreach bterm [output_bterms] {
        set loads [output_port_loads $bterm]
        if {![llength $loads]} continue
        set driver [output_port_driver $bterm]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "output [$bterm getName]: its net feeds the top's logic and no buffer drives it"
        }
        set inside [[[$driver getInst] findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inside
            incr moved
        }
    }
    return $moved
}

# Fails when an output's net has a load other than its port
proc check_output_ports_alone {} {
    set shared {}
    foreach bterm [output_bterms] {
        set loads [output_port_loads $bterm]
        if {[llength $loads]} {
            lappend shared "[$bterm getName] ([llength $loads] pins, first [[[lindex $loads 0] getInst] getName])"
        }
    }
    if {[llength $shared]} {
        error "[llength $shared] outputs feed the top's logic from their port nets: [lrange $shared 0 9]"
    }
    puts "Output ports: every output's net carries its port alone"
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
