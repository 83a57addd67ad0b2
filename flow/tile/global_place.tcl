# ============================================================================
# global_place.tcl : top global placement, guides and scan chains
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Spine and channel
# ----------------------------------------------------------------------------

source flow/tile/regions.tcl
set bounds [tile_regions $block]
dict with bounds {}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# A guide keeps the registers of the named units inside its box, and lets
# other cells in. Synthesis keeps unit names on registers only, so the
# logic between them follows its registers. The predicate unit and
# cross_reduce get no guide: the spine's SRAMs hold them at its centre, and
# a guide over their 4,900 registers doubled the wire length.
proc guide {block name box patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "guide $name matches no instance"
    }
    puts "Guide $name: $count instances"
}

# Port registers and the core reset synchronizer at the spine's south end,
# beside the pins
set port_height [expr {36 * $dbu}]
guide $block ports [list $spine_west [$die yMin] $spine_east $port_height] \
    {u_load_port.* u_result_port.* u_challenge_port.* u_clock_control.u_core_reset.*}

# The register file's reset synchronizer and the registers of the AXI
# handshake outputs that it gates at the channel's east end, beside their
# pins. The clear path from axi_rst_n to those outputs then stays short,
# and the registers' own inputs cross the channel within a clk_axi cycle.
# This guide comes before the register file's, which would take those
# registers first.
set reset_length [expr {16 * $dbu}]
set channel_east $spine_east
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_top} {
        set channel_east [expr {max($channel_east, [$box xMax])}]
    }
}
guide $block register_reset [list [expr {$channel_east - $reset_length}] $channel_low $channel_east $channel_top] \
    {u_clock_control.u_register_reset.* u_axil_regs.awready_q* u_axil_regs.wready_q* u_axil_regs.bvalid_q*
     u_axil_regs.arready_q* u_axil_regs.rvalid_q*}

# Register file in the spine's east margin at the channel's mouth, where its
# pins' wires arrive
set margin_width [expr {18 * $dbu}]
set margin_half  [expr {20 * $dbu}]
set channel_mid  [expr {($channel_low + $channel_top) / 2}]
guide $block registers [list [expr {$spine_east - $margin_width}] [expr {$channel_mid - $margin_half}] \
    $spine_east [expr {$channel_mid + $margin_half}]] {u_axil_regs.*}

# Clock muxes, slot clock gates and the slot generator just south of the
# register file, so that each slot clock forks to its muxes over a few um.
# The skew between the top's trees in shift is then that of functional mode.
set clock_top [expr {$channel_mid - $margin_half - 2 * $dbu}]
guide $block clock_control [list [expr {$spine_east - $margin_width}] [expr {$clock_top - 16 * $dbu}] \
    $spine_east $clock_top] \
    {u_clock_control.slot_ring* u_clock_control.u_slot_reset.* u_clock_control.g_slot*
     u_clock_control.u_core_mux.* u_clock_control.u_register_mux.*}

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------

# The channels between north and south partitions carry the register and
# test nets and their repeaters. Soft blockages keep the placer's logic out
# of them and leave their rows to the buffers that repair adds.
create_blockage -soft -region [list [expr {double([$die xMin]) / $dbu}] [expr {double($channel_low) / $dbu}] \
    [expr {double($spine_west) / $dbu}] [expr {double($channel_top) / $dbu}]]
create_blockage -soft -region [list [expr {double($spine_east) / $dbu}] [expr {double($channel_low) / $dbu}] \
    [expr {double($channel_east - $reset_length) / $dbu}] [expr {double($channel_top) / $dbu}]]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set placement_density 0.55
global_placement -timing_driven -routability_driven -density $placement_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set ::env(SCAN_DESCRIPTION) $::env(STAGE_DIR)/scan_chains.txt
source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement with the chains and repair
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
repair_design

global_connect
check_macros
check_supplies
report_design_area

write_db $::env(OUT_DB)
