export DESIGN_NAME = topaz_auc
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TOP_DIR = $(PROJECT_ROOT)/flow/topaz_auc

# SOURCES
# The partitions are hardened blocks: their RTL is read for the port lists only.
export VERILOG_FILES = $(COMMON_RTL) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/dist/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SYNTH_BLACKBOXES = topaz_dist topaz_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackboxes.tcl

# PARTITION VIEWS
# Abstracts of the placed partitions, one Liberty file a corner, written by
# abstract-place-topaz_slice and abstract-place-topaz_dist.
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views
PARTITIONS = topaz_dist topaz_slice
# The top reads each partition's LEF with M5 obstructed only at its edges
# (partition_lef.py says why), and blocks the rest of its M5 after the grid.
export ADDITIONAL_LEFS += $(foreach partition,$(PARTITIONS),$(VIEWS_DIR)/$(partition)/$(partition)_top.lef)
export SLOW_LIB_FILES += $(foreach partition,$(PARTITIONS),$(VIEWS_DIR)/$(partition)/$(partition)_slow.lib)
export FAST_LIB_FILES += $(foreach partition,$(PARTITIONS),$(VIEWS_DIR)/$(partition)/$(partition)_fast.lib)
# The GDS merge takes the routed partitions' layouts.
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),\
  $(PROJECT_ROOT)/build/flow/$(partition)/results/asap7/$(partition)/base/6_final.gds)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/post_macro_place.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export PRE_PDN_TCL = $(TOP_DIR)/pre_pdn.tcl
export EDGE_STRIP = 6.0
export CHANNEL = 10.0
export PASS_STAGE_WIDTH = 8.0
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS = $(IO_PLACER_H) $(IO_PLACER_V)

# PLACEMENT
# Every port is placed after the partitions in POST_MACRO_PLACE_TCL, so the pin
# placer has nothing left to do.
export PRE_IO_PLACEMENT_TCL =
export PLACE_DENSITY = 0.50
# With the distributor's slice ports spread over the slices, global placement
# diverged at the stock step coefficient of 1.05 (GPL-0307 at overflow 0.45).
export MAX_PLACE_STEP_COEF = 1.03
# The detailed placement optimizer ignores regions and moved stage flops out of
# theirs, so the top is legalized without it.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_detail_place.tcl

# REPAIR
# Design and timing repair run at global route. The trial on the routed
# partitions skipped them, and the pass-through bus kept slews of 1.2 ns where
# global routing had detoured it.
export SKIP_INCREMENTAL_REPAIR = 0
# Repair keeps slew 25% under the Liberty limit. At 15%, repeater inputs of the
# pass-through bus came out of extraction up to 14% over the 320 ps limit
# (run top-final-12).
export SLEW_MARGIN = 25

# CLOCK TREE
# After the tree, each partition's clock pin gets a buffer of its own, and the
# partitions, the register tree and each clock gate are balanced to the latest
# partition's port registers by whole buffers (clock_balance.tcl).
export CTS_BALANCE_TCL = $(TOP_DIR)/clock_balance.tcl
# The top's tree crosses the partitions, which block M1 to M5. Held to M4 and
# up, global routing took its long nets around them on M4 and M5 (a 90 um net
# grew to about 330 um), and the fast corner then missed hold by 194 ps into
# the completion adder. On M6 and M7 the nets run straight over the partitions.
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_WIRE_LAYER = M6
export FLOW_EXCEPTIONS_TCL = $(TOP_DIR)/flow_exceptions.tcl
# Hold margin as in the partitions. At 20 ps the stage 1 flops took three HB4 cells
# behind each pt_in pin, 330 ps at the slow corner against the 550 ps budget.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
# The clock is balanced again on a first global route (clock_rebalance.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/clock_rebalance.tcl
# Run top-final-7 was still clearing overflow when the stock 30 extra passes ended.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# SCAN
export SCAN_CHAINS = 4
# The top's own chains start at a port; their scan_in pins get a buffer.
export SCAN_IN_BUFFER = 1
export SYNC_FIRST_STAGE = u_*_reset_sync.stage1*

# SPARES
# The top's spares only hold the share of instances, so they stand on a coarse
# grid over the regions of the top's own logic.
export SPARE_REGIONS = u_axil_slave.* u_reg_file.* u_rb_bridge.* u_cpl_adder.* u_pt_stage1.* u_pt_stage2.*
export SPARE_PITCH = 24.0

# LAYOUT PICTURE
# Stages, register block and completions, then port buffers and repeaters.
export PICTURE_GROUPS = u_pt_stage1.* u_pt_stage2.* u_axil_slave.* u_rb_bridge.* u_cpl_adder.* *put* place*
