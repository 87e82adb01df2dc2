# ---------------------------------------------------------------
# shift.sdc  scan shift mode, times in ps and loads in fF
# ---------------------------------------------------------------

# =============================================================
# Clocks
# =============================================================
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_sample -period 10000 [get_ports clk_sample]

set_clock_uncertainty -setup 60 [get_clocks {clk_core clk_sample}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_sample}]

# =============================================================
# Mode
# =============================================================
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the logic out of reset past the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# scan ports, chains 0 and 1 on clk_sample
set_input_delay  {*}$sample_clock -max 3000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$sample_clock -min 0    [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$sample_clock -max 3000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$sample_clock -min 0    [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 2} {$chain < 32} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core_clock -max 3000 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports $core_scan_out]

# capture interface, clk_sample
set_input_delay  {*}$sample_clock -max 3000 [get_ports {cap_valid cap_data[*]}]
set_input_delay  {*}$sample_clock -min 0    [get_ports {cap_valid cap_data[*]}]
set_output_delay {*}$sample_clock -max 3000 [get_ports cap_ready]
set_output_delay {*}$sample_clock -min 0    [get_ports cap_ready]

# command and coefficient interfaces, clk_core
set_input_delay  {*}$core_clock -max 3000 [get_ports {cmd_valid cmd_data[*] coef_ready}]
set_input_delay  {*}$core_clock -min 0    [get_ports {cmd_valid cmd_data[*] coef_ready}]
set_output_delay {*}$core_clock -max 3000 [get_ports {cmd_ready coef_valid coef_data[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {cmd_ready coef_valid coef_data[*]}]

# =============================================================
# Crossings and asynchronous inputs
# =============================================================
# The tester runs both clocks but holds no phase between them, and no
# chain crosses. Paths between the clocks end in synchronizers or
# qualified registers and are bounded by one shift period with latency
# ignored.

# Sample-to-core crossings end in synchronizers or qualified registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Core-to-sample crossings end in synchronizers or qualified registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# The resets are asynchronous at the ports and enter reset
# synchronizers. A zero input delay only starts their paths, and each is
# bounded by one shift period.
set_input_delay 0 {*}$core_clock   [get_ports rst_core_n]
set_input_delay 0 {*}$sample_clock [get_ports rst_sample_n]
# The reset ports are asynchronous and meet only synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n}]
# A reset port has no clock, so its hold check is dropped and its bound stays.
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]
