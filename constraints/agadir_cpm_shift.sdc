# ----------------------------------------------------------------------------
# agadir_cpm_shift.sdc
# Scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ctrl_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input. The constant is set on the flops'
# SE pins, not on scan_en, because an ICG whose SE is held at 1 passes only
# falling edges in OpenSTA: the true condition of its conditional GCLK arc
# disables the default arc, which alone carries the rising edge, and every
# register behind a gate is then left unclocked. The gates' SE pins and the
# memory enables stay on scan_en, which is timed as an input below.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SE"]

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
# Scan ports (south edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# Chain 0 shifts on ctrl_clk, chains 1 to 7 on clk. The tester gets a fifth
# of the shift period on each side.
set_input_delay  {*}$control_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay  {*}$control_outside -min    0 [get_ports {scan_in[0]}]
set_output_delay {*}$control_outside -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$control_outside -min    0 [get_ports {scan_out[0]}]
set_input_delay  {*}$compute_outside -max 2000 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay  {*}$compute_outside -min    0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$compute_outside -max 2000 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$compute_outside -min    0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

# scan_en is set ahead of the first shift clock and reaches the gates of
# both domains, so it carries the same fifth of the period against each.
set_input_delay  {*}$compute_outside -max 2000 [get_ports scan_en]
set_input_delay  {*}$compute_outside -min    0 [get_ports scan_en]
set_input_delay  {*}$control_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$control_outside -min    0 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Functional ports are quiet during shift but still reach flop inputs, so
# they keep the same fifth of the period against their own clock.
set_input_delay  {*}$compute_outside -max 2000 [get_ports {chan_valid chan_data[*] meas_ready}]
set_input_delay  {*}$compute_outside -min    0 [get_ports {chan_valid chan_data[*] meas_ready}]
set_output_delay {*}$compute_outside -max 2000 [get_ports {chan_ready meas_valid meas_data[*]}]
set_output_delay {*}$compute_outside -min    0 [get_ports {chan_ready meas_valid meas_data[*]}]
set_input_delay  {*}$control_outside -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$control_outside -min    0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$control_outside -max 2000 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$control_outside -min    0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ctrl_rst_n are asynchronous and enter through two-stage reset
# synchronizers. Each keeps a bound of one shift period to its first stage,
# and its hold check is dropped because the synchronizer absorbs any arrival.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ctrl_clk
# ----------------------------------------------------------------------------

# The two shift clocks come from separate pins with no fixed phase, and no
# chain mixes them. The functional crossings keep a bound of one shift
# period in place of the setup check, and hold between them is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
