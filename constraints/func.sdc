# ---------------------------------------------------------------
# func.sdc  functional mode, times in ps and loads in fF
# ---------------------------------------------------------------

# =============================================================
# Clocks
# =============================================================
create_clock -name clk_core   -period 904.224  [get_ports clk_core]
create_clock -name clk_sample -period 2034.505 [get_ports clk_sample]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_sample]
set_clock_uncertainty -hold  8  [get_clocks clk_sample]

# =============================================================
# Mode
# =============================================================
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the reset synchronizers act.
set_case_analysis 0 [get_ports scan_mode]

# =============================================================
# Drivers, loads and derates
# =============================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has one typical view for every corner. Its delay arcs (the
# clock-to-output) take a 10% derate in place of the 5% of characterized
# cells; its 50 ps setup and hold times are the typical view's at every
# corner, with no derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =============================================================
# Port budgets from the mean clock arrival
# =============================================================
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set core_clock   [at_mean_arrival clk_core]

# capture interface, clk_sample
set_input_delay  {*}$sample_clock -max 815 [get_ports {cap_valid cap_data[*]}]
set_input_delay  {*}$sample_clock -min 0   [get_ports {cap_valid cap_data[*]}]
set_output_delay {*}$sample_clock -max 815 [get_ports cap_ready]
set_output_delay {*}$sample_clock -min 0   [get_ports cap_ready]

# command interface, clk_core
set_input_delay  {*}$core_clock -max 450 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0   [get_ports cmd_ready]

# coefficient interface, clk_core
set_output_delay {*}$core_clock -max 405 [get_ports {coef_valid coef_data[*]}]
# The actuators clock their shadow registers at their own insertion
# (350 ps at SS, about 230 ps at FF), later than the clock's mean
# register arrival here (about 256 ps at SS, 174 ps at FF). The -75 ps
# minimum delay makes the output path pay that gap at FF, where it binds.
# scripts/check_coef_hold judges both corners against the actuators'
# latency and hold time.
set_output_delay {*}$core_clock -min -75 [get_ports {coef_valid coef_data[*]}]
set_input_delay  {*}$core_clock -max 405 [get_ports coef_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports coef_ready]

# scan ports, chains 0 and 1 on clk_sample
# They carry no functional traffic, so chains 0 and 1 take the capture
# figure and chains 2 to 31 the command figure.
set_input_delay  {*}$sample_clock -max 815 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$sample_clock -min 0   [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$sample_clock -max 815 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$sample_clock -min 0   [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 2} {$chain < 32} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core_clock -max 450 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_out]

# =============================================================
# Crossings and asynchronous inputs
# =============================================================
# The clocks are asynchronous. Every path between them ends in a
# synchronizer or in a register qualified by one, and is bounded by one
# clk_core period with latency ignored, which keeps Gray pointers and
# qualified data within a cycle of the faster clock.

# Sample-to-core crossings end in synchronizers or qualified registers.
set_max_delay 904.224 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Core-to-sample crossings end in synchronizers or qualified registers.
set_max_delay 904.224 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# The resets are asynchronous at the ports and enter reset
# synchronizers. A zero input delay only starts their paths, and each is
# bounded by its own domain's period.
set_input_delay 0 {*}$core_clock   [get_ports rst_core_n]
set_input_delay 0 {*}$sample_clock [get_ports rst_sample_n]
# The core reset port is asynchronous and meets only a synchronizer.
set_max_delay 904.224 -ignore_clock_latency -from [get_ports rst_core_n]
# The sample reset port is asynchronous and meets only a synchronizer.
set_max_delay 2034.505 -ignore_clock_latency -from [get_ports rst_sample_n]
# A reset port has no clock, so its hold check is dropped and its bound stays.
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]
