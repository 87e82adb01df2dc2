# ---------------------------------------------------------------
# cts.tcl  clock trees and post-tree repair
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# =============================================================
# Wire estimates
# =============================================================
# The platform estimates clock wires at 51 ohm/um, the figure of its
# thinnest layers. The trees route on M4 to M7, at 12 to 20 ohm/um, so
# they are estimated as M5 (19 ohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# =============================================================
# Clock trees
# =============================================================
# clk_sample takes the stock builder. Its -repair_clock_nets would also
# buffer the clk_core net before its tree exists, so it is left out.
# clk_core takes the scripted tree of clock_tree.tcl, which also hangs
# the 18 SRAM clock pins on it.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -clk_nets clk_sample \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable
source [file dirname [info script]]/clock_tree.tcl

# =============================================================
# Constraints after the tree
# =============================================================
# Port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the tree is built. The estimate leaves
# out the wires of a clock that is not propagated yet, so it follows.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency

# =============================================================
# Timing repair
# =============================================================
# Setup binds at the slow corner and hold at the fast one. Both corners
# are loaded, so each repair sees its own. The hold margin covers the
# change from placement estimates to extracted wires. Hold buffers for
# the SRAM inputs crowd the channels between the macros, so they may be
# legalized up to 100 um away along the rows.
set_placement_padding -global -left 0 -right 0
repair_timing -setup {*}$::env(FLOW_SETUP_REPAIR) -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose

detailed_placement -max_displacement {100 60}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt

write_db $::env(FLOW_OUTPUT)
