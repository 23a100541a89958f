export DESIGN_NAME = topaz_dist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(COMMON_RTL) $(sort $(wildcard $(PROJECT_ROOT)/rtl/dist/*.sv))

# FLOORPLAN
export TARGET_UTILIZATION = 46
export TARGET_ASPECT = 0.2045
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/topaz_dist/macros.tcl
export SRAM_GAP = 8.64
export PINS_NORTH = clk rst_n upd_* rb_*
export PINS_SOUTH = sl_*
export PINS_WEST = scan_* test_mode
export PIN_CONSTRAINTS_TCL = $(PROJECT_ROOT)/flow/topaz_dist/pins.tcl

# SCAN
export SCAN_CHAINS = 4

# SPARES
# Revision B leaves the distributor alone, so its spares only hold the share of
# instances, on a coarse grid over the dispatch and crossbar logic.
export SPARE_REGIONS = u_dispatch.* u_xbar.*
export SPARE_PITCH = 24.0

# CLOCK TREE AND REPAIR
# The 512 upd_data registers sit up to 40 ps after the mean clock arrival at
# the fast corner, so each needs a hold delay. At the common margin of 20 ps
# hold repair ran out of buffers (RSZ-0060 at 3,704), so the margin is the
# slice's 10 ps.
export HOLD_SLACK_MARGIN = 10
# Sign-off read one output port 5.6 ps short where the flow's global route had
# +4.1 ps (run dist-final-5), so setup is repaired to a 10 ps margin.
export SETUP_SLACK_MARGIN = 10
# Leaf nets are split so that no leaf's sinks span more than 20 um. The tree
# builder clusters by count: in run dist-final-1 a leaf of a gated branch drove
# 15 crossbar registers over 86 um, routed on M2 and M3, and 34 clock pins came
# to 125 ps of slew at the typical corner against 60 ps. Clustering within
# 30 um (CTS_CLUSTER_DIAMETER, run dist-final-2) left leaves of 80 um and 217
# pins over, so the stock clustering stands and the leaves are split after it.
# The nets above the split leaves are split in turn at 60 um or 12 loads: one
# had grown to 27 leaf buffers over 300 um, 340 ps of slew at their inputs
# (run dist-final-3).
export CTS_LEAF_SPAN = 20
# Repair keeps slew 15% under the Liberty limit. With the stock margin four
# scan hops came out of extraction 3% over the 320 ps limit.
export SLEW_MARGIN = 15

# LAYOUT PICTURE
export PICTURE_GROUPS = u_fifo.* u_dispatch.* u_xbar.* u_regs.*
