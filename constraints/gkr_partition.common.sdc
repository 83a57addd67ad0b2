# ============================================================================
# gkr_partition.common.sdc : partition margins and port budgets
# ============================================================================

# The mode file creates the clock on port clk and names it in port_clock,
# with its period in port_period (ps).

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks $port_clock]
set_clock_uncertainty -hold  8  [get_clocks $port_clock]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views for the top are written with ideal drivers, because a
# timing model counts the driving cell into every arc of its port.
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered inside, and half of the period is left to the
# register and the wire on the top's side of the boundary.
set port_share 0.5
set outside    [at_mean_arrival $port_clock]
set budget     [expr {$port_share * $port_period}]

# Test and reset
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $budget $control_inputs
set_input_delay  {*}$outside -min 0       $control_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]

# The top launches the data inputs from its own registers, through the
# spine's buffers and wires. In the tile's flat timing of run R13 at the
# fast corner, their data came at least 76 ps after the reference
# register's clock in functional mode, and at u_part0, which shares slot
# clock 0 with the top in shift and capture, -12 ps with the top's own hold
# buffers (runs/r14_hold.rst, section 4). The partition takes 30 ps of that
# in every mode, and the top delays u_part0's inputs in the test modes to
# meet it, which the flat timing checks.
set data_hold_budget 30.0

# Bank load
set load_inputs [get_ports {ld_*}]
set_input_delay  {*}$outside -max $budget           $load_inputs
set_input_delay  {*}$outside -min $data_hold_budget $load_inputs

# Broadcast and challenge
set lane_inputs [get_ports {bc_* ch_*}]
set_input_delay  {*}$outside -max $budget           $lane_inputs
set_input_delay  {*}$outside -min $data_hold_budget $lane_inputs

# Sums
set sum_outputs [get_ports {sum_*}]
set_output_delay {*}$outside -max $budget $sum_outputs
set_output_delay {*}$outside -min 0       $sum_outputs
