# ============================================================================
# congestion.tcl : trial global route and congestion by region
# ============================================================================

source flow/common/read_design.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Usage by region
# ----------------------------------------------------------------------------

source flow/tile/region_usage.tcl
report_region_usage $block $report_dir/congestion_regions.rpt
