export DESIGN_NAME = topaz_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(COMMON_RTL) $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
ifneq ($(FUSE_ENTRIES),)
export VERILOG_TOP_PARAMS = FUSE_ENTRIES $(FUSE_ENTRIES)
endif

# FLOORPLAN
export TARGET_UTILIZATION = 52
export TARGET_ASPECT = 1.571
# The outline stays the frozen one (die 85.968 by 133.920 um), which the top's
# floorplan and the die area goal hold. The fuse-buffer mend after the freeze
# added cells, so the start is a little over 52%.
export CORE_SIZE = 83.808 131.760
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/topaz_slice/macros.tcl
export PINS_NORTH = clk rst_n in_* cpl_count* rb_*
export PINS_SOUTH = bk_*
export PINS_WEST = scan_* test_mode

# SCAN
export SCAN_CHAINS = 4

# SPARES
# Revision B draws on spares in the fuse buffer, the arbiter and the ALU, where
# every kind must lie within SPARE_REACH um of any point.
export SPARE_REGIONS = u_front.u_fuse.* u_arbiter.* u_alu.*
export SPARE_REACH = 15.0

# The mix was sized from the revision B trial synthesis with a margin of 1.5 to 3
# on each kind (run record: revision B trial), at 5% of the instances. After the
# fuse-buffer mend, change 1's patch mapped to 191 inverters at register level
# and 268 with the inverters of late nets cloned, against 210 spare INVx1, and
# its spare assignment ran out (rel-s18). A fourth INVx1 a cluster and 6% of the
# instances give about 82 clusters: at least 1.5 times the register-level count
# of every kind of that patch (runs/fuse_mend.rst).
export SPARE_MIX = NAND2x1 6 NOR2x1 4 OAI21x1 3 INVx1 4 SDFHx1 3 AOI21x1 1 AOI22x1 1 \
  XOR2x1 1 XNOR2x1 1 BUFx2 1 TIEHIx1 1 TIELOx1 1
export SPARE_FRACTION = 0.06

# CLOCK TREE AND REPAIR
# Hold is repaired to 10 ps at the tree and again at global route. The margin
# covers the step from estimated to extracted parasitics and the 4 to 6 ps that
# flat timing at the top loses.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 15 ps and slew to 20% under the limit at the tree and at
# global route. Without margins the mended slice lost 9.3 ps of setup from
# global route (-3.6 ps) to sign-off (-13.0 ps at SS), and one net of 134 loads
# from a BUFx24 reached 375.5 ps of slew at SS against 320 ps (rel-s18).
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# ROUTING
# ASAP7 has no antenna rules, so antenna repair would only cost router passes.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# LAYOUT PICTURE
export PICTURE_GROUPS = u_front.u_input.* u_front.u_fuse.* u_front.u_evict.* g_queue* \
  u_arbiter.* u_inflight.* u_alu.*
