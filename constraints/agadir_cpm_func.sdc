# ----------------------------------------------------------------------------
# agadir_cpm_func.sdc
# Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1017.253 [get_ports clk]
create_clock -name ctrl_clk -period 4069.011 [get_ports ctrl_clk]

set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ctrl_clk]
set_clock_uncertainty -hold    8 [get_clocks ctrl_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held low: clock gates follow their enables and every scan flop
# takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so it carries twice the derate of the
# standard cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Channel stream (clk, west edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]

set_input_delay  {*}$compute_outside -max 410 [get_ports {chan_valid chan_data[*]}]
set_input_delay  {*}$compute_outside -min   0 [get_ports {chan_valid chan_data[*]}]
set_output_delay {*}$compute_outside -max 410 [get_ports chan_ready]
set_output_delay {*}$compute_outside -min   0 [get_ports chan_ready]

# ----------------------------------------------------------------------------
# Measurement stream (clk, east edge)
# ----------------------------------------------------------------------------

set_output_delay {*}$compute_outside -max 510 [get_ports {meas_valid meas_data[*]}]
set_output_delay {*}$compute_outside -min   0 [get_ports {meas_valid meas_data[*]}]
set_input_delay  {*}$compute_outside -max 510 [get_ports meas_ready]
set_input_delay  {*}$compute_outside -min   0 [get_ports meas_ready]

# ----------------------------------------------------------------------------
# Register port (ctrl_clk, south edge)
# ----------------------------------------------------------------------------

set control_outside [at_mean_arrival ctrl_clk]

set_input_delay  {*}$control_outside -max 1800 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$control_outside -min    0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$control_outside -max 1800 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$control_outside -min    0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# ----------------------------------------------------------------------------
# Scan ports (south edge)
# ----------------------------------------------------------------------------

# Chain 0 runs on ctrl_clk and chains 1 to 7 on clk. In this mode the scan
# ports reach only the scan inputs of the flops, which still carry their
# checks, so they get a plain budget against their chain's clock.
set_input_delay  {*}$control_outside -max 500 [get_ports {scan_in[0]}]
set_input_delay  {*}$control_outside -min   0 [get_ports {scan_in[0]}]
set_output_delay {*}$control_outside -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$control_outside -min   0 [get_ports {scan_out[0]}]
set_input_delay  {*}$compute_outside -max 500 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay  {*}$compute_outside -min   0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$compute_outside -max 500 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$compute_outside -min   0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ctrl_rst_n are asynchronous and enter through two-stage reset
# synchronizers. Each is bounded to one period of its own clock so that the
# first stage stays near the pin, and its hold check is dropped because the
# synchronizer absorbs any arrival.
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4069.011 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ctrl_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing is a two-stage synchronizer or a
# holding register that stays stable from request to acknowledge, so the
# setup check is replaced by a bound of one compute period, which keeps the
# held data settled before its synchronized qualifier arrives. Hold is
# meaningless between asynchronous clocks and is dropped.
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# The lane accumulators are single-cycle loops that set the clock, so they
# are reported and repaired as a group of their own.
group_path -name accumulate -to [get_cells -hierarchical *lane_unit*acc_*]
