# parasitics
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/parasitics.tcl

# clock tree
# The tree buffers are of the flops' Vt (LVT, the first in the list).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The tree builder's obstruction-aware mode moved branch points that fell on an SRAM to the SRAM's
# edge and built the subtree from there: lane 1's input registers in the switch then hung 80 um
# from their branch buffers and arrived 70 ps after the mean, and the gated trees' leaves reached
# 65 ps of clock slew at TT. Without it the legalizer moves those buffers off the SRAMs by at most
# 24 um, and at the tree stage the switch's port registers lie within 51 ps of their mean (was
# 86 ps) and the worst clock-pin slew at SS falls from 69 to 50 ps (port 71 to 52 ps).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC := $(SDC_FILE)

# timing repair
# Hold inside a partition reads a few ps worse in the top's flat timing than alone.
export HOLD_SLACK_MARGIN = 10
# Slews read after extraction were up to 54% over the flow's estimate (link_tx_data[82], 246 ps), so
# repair aims 20% under the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/grt_post.tcl
