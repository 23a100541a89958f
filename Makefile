NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

PARTITIONS = topaz_slice topaz_dist
LEVELS = $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))

# The platform overwrites DONT_USE_CELLS, so it is set on the command line. DFFHQx4
# has no scan twin, and with it barred every flop maps to DFFHQN, which becomes SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

work = $(CURDIR)/build/flow/$(1)
results = $(call work,$(1))/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)
logs = $(call work,$(1))/logs/asap7/$(1)/$(or $(FLOW_VARIANT),base)
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call work,$(1)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)

.PHONY: all ci early synth place route final signoff model check-floorplan clean
all: place

# CONTINUOUS INTEGRATION
# The function checks (lock, design, bench, coverage and mutants) take longest,
# mostly in the workload run's sixteen traffic seeds, so they run beside all
# the rest with 4 threads of their own. The two partition placements run side
# by side (8 threads for the slice, 4 for the distributor). The top is then
# synthesized on the partitions' placed abstracts, the early constraint checks
# run on every level, and the four-state run and the shift through every placed
# partition chain follow. CI fails if any of these fails.
CI = build/ci
ci:
	rm -rf $(CI) && mkdir -p $(CI)
	$(MAKE) --no-print-directory $(SRAM_FAST_LIB)
	{ signoff run signoff/topaz_auc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/function \
	    > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.rc; } & function=$$!; \
	{ $(MAKE) --no-print-directory place-topaz_dist NUM_CORES=4 > $(CI)/place_dist.log 2>&1; \
	    echo $$? > $(CI)/place_dist.rc; } & dist=$$!; \
	$(MAKE) --no-print-directory place-topaz_slice NUM_CORES=8 > $(CI)/place_slice.log 2>&1; \
	  echo $$? > $(CI)/place_slice.rc; wait $$dist; \
	failed=""; \
	for step in place_dist place_slice; do \
	  tail -n 12 $(CI)/$$step.log; \
	  test "$$(cat $(CI)/$$step.rc)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then \
	  $(MAKE) --no-print-directory abstract-place-topaz_slice abstract-place-topaz_dist synth-topaz_auc NUM_CORES=8 \
	    && $(MAKE) --no-print-directory early \
	    && $(MAKE) --no-print-directory fourstate scan-shift-topaz_slice scan-shift-topaz_dist \
	    || failed="$$failed top-and-checks"; \
	fi; \
	wait $$function; \
	tail -n 12 $(CI)/function.log; \
	test "$$(cat $(CI)/function.rc 2>/dev/null)" = 0 || failed="$$failed function"; \
	test -z "$$failed" || { echo "ci: failed:$$failed"; exit 1; }

early: early-topaz_slice early-topaz_dist early-topaz_auc
early-%:
	signoff run signoff/$*.toml --early \
	  $(firstword $(wildcard $(call results,$*)/3_place.odb) $(call results,$*)/1_2_yosys.v)

# SRAM VIEW FOR THE FAST CORNER
SRAM_FAST_LIB = build/flow/views/fakeregfile_64x64_fast.lib
$(SRAM_FAST_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *fakeregfile_64x64 *)/library(fakeregfile_64x64_fast)/' $< > $@
	grep -q 'library(fakeregfile_64x64_fast)' $@

# SYNTHESIS
synth: $(addprefix synth-,$(PARTITIONS))
synth-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) synth

# FLOORPLAN AND PLACEMENT
# place-LEVEL runs through global and detailed placement, then fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply.
place: $(addprefix place-,$(PARTITIONS))
place-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) place
	$(MAKE) --no-print-directory check-place-$* check-floorplan-$*

check-place-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place >/dev/null \
	  || (tail -n 20 $(call logs,$*)/check_place.log; false)
	@! grep -E "\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(call logs,$*)/check_place.log \
	  || (echo "check-place-$*: the SDC names objects that do not exist" && false)
	@tail -n 3 $(call logs,$*)/check_place.log

check-floorplan: $(addprefix check-floorplan-,$(PARTITIONS))
check-floorplan-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan >/dev/null \
	  || (tail -n 20 $(call logs,$*)/check_floorplan.log; false)
	@tail -n 3 $(call logs,$*)/check_floorplan.log

# PLACED REPORT: cells, Vt shares, worst paths and a trial global route
report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place >/dev/null \
	  || (tail -n 20 $(call logs,$*)/report_place.log; false)
	@grep -E 'FLW-0970|^(tns|wns)|GRT-0096|Total' $(call logs,$*)/report_place.log

# CLOCK TREE, ROUTING AND GDS
route: $(addprefix route-,$(PARTITIONS))
route-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) route

# Tree, routing and finish again on a saved placement, as in a FLOW_VARIANT of
# its own whose 3_place.odb and .sdc were copied in: the do- steps skip make's
# dependency on the RTL.
reroute-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) do-4_1_cts do-4_cts do-route do-finish do-gds

# ROUTED REPORT: per-corner parasitics, clock arrival by group, worst paths
# (ROUTE_REPORT_STAGE is 4_cts, 5_1_grt or 6_final)
report-route-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_report.tcl RUN_LOG_NAME_STEM=route_report_$(or $(ROUTE_REPORT_STAGE),6_final) \
	  ROUTE_REPORT_STAGE=$(or $(ROUTE_REPORT_STAGE),6_final) >/dev/null \
	  || (tail -n 20 $(call logs,$*)/route_report_$(or $(ROUTE_REPORT_STAGE),6_final).log; false)
	@grep -E 'FLW-097|^worst slack|^tns' $(call logs,$*)/route_report_$(or $(ROUTE_REPORT_STAGE),6_final).log

final: $(addprefix final-,$(LEVELS))
final-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) finish
	test ! -f flow/$*/eco_slvt.txt || $(MAKE) --no-print-directory eco-$*
	test -z "$(filter $*,$(HOLD_ECO_LEVELS))" || $(MAKE) --no-print-directory eco-hold-$*

# Ports whose case analysis in the test modes is left out where OpenSTA would
# leave the flops behind clock gates untimed (eco_common.tcl says why): flat
# timing and the hand-off SDCs.
TEST_FREE_PORTS = test_mode scan_en

# ECO ON THE ROUTED DATABASE
# Cells listed in flow/LEVEL/eco_slvt.txt take their SLVT flavor, and the GDS is
# written again.
eco-%: $(SRAM_FAST_LIB)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=eco_vt_swap \
	  ECO_SLVT_FILE=$(CURDIR)/flow/$*/eco_slvt.txt >/dev/null \
	  || (tail -n 20 $(call logs,$*)/eco_vt_swap.log; false)
	@grep FLW-0985 $(call logs,$*)/eco_vt_swap.log
	rm -f $(call results,$*)/6_1_merged.gds $(call results,$*)/6_final.gds
	$(call orfs,$*) do-gds

# TIMING ECO ON THE ROUTED DATABASE
# The flow's sessions load both corners, in which the register clock's latency
# mixes them, so it leaves the paths between clk and clk_reg to sign-off, and
# its repair at global route misses slew on a few routed nets. At the top, the
# slow corner repairs slew and hold on the routed database first, then the
# fast corner puts delay cells where hold still misses, within the slow
# corner's setup slack, and the GDS is written again. Each session routes the
# nets that it changed. Ahead of them, the register tree's early leaves are
# brought later in two rounds on the extracted parasitics (eco_clock.tcl says
# why), and after them delay cells that cost setup are taken down a size
# within the fast corner's hold (eco_trim.tcl). A last hold session times the
# shift mode, whose output budgets differ from the functional ones, with a
# wider margin. It reads the SDC with test_mode and scan_en free, so that the
# flops behind the clock gates are timed and the budgets take sign-off's
# reference register (eco_common.tcl says why). That session leaves the scan
# enable pins alone, which sign-off holds by case analysis in every mode. A
# last session on the same SDC mends them too, since flat timing with scan_en
# free times its transitions between shift and capture. A session whose router
# leaves markers is followed by eco_reroute on the nets that they name.
HOLD_ECO_LEVELS = topaz_auc
eco_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2)$(4) \
  ECO_NAME=$(2)$(4) ECO_SETUP_SLACKS=$(call results,$(1))/eco_setup_slacks.txt $(3) >/dev/null \
  || (tail -n 20 $(call logs,$(1))/$(2)$(4).log; false)
eco_reports = $(call work,$(1))/reports/asap7/$(1)/$(or $(FLOW_VARIANT),base)
eco_reroute_if = if [ -s $(call eco_reports,$(1))/$(2)_drc.rpt ]; then \
	  $(call eco_run,$(1),eco_reroute,CORNERS=slow ECO_DRC_REPORT=$(call eco_reports,$(1))/$(2)_drc.rpt); \
	  grep -E 'FLW-094[58]' $(call logs,$(1))/eco_reroute.log; \
	fi
ECO_CLOCK_ROUNDS = 1 2
# The ECO always starts from the routed database before it, kept in pre_eco/,
# so that a second run, or one after a stop, does not stack on the first.
PRE_ECO_FILES = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc
eco-hold-%: $(SRAM_FAST_LIB)
	@results=$(call results,$*); \
	if [ -f $$results/pre_eco/6_final.odb ] && [ $$results/pre_eco/6_final.odb -nt $$results/6_1_fill.odb ]; then \
	  echo "eco-hold-$*: from the database before the ECO in $$results/pre_eco"; \
	  for file in $(PRE_ECO_FILES); do cp -p $$results/pre_eco/$$file $$results/ || exit 1; done; \
	else \
	  mkdir -p $$results/pre_eco; \
	  for file in $(PRE_ECO_FILES); do cp -p $$results/$$file $$results/pre_eco/ || exit 1; done; \
	fi
	rm -f $(call results,$*)/eco_clock_target.txt
	for round in $(ECO_CLOCK_ROUNDS); do \
	  $(call eco_run,$*,eco_clock,CORNERS=slow ECO_CLOCK_TARGET_FILE=$(call results,$*)/eco_clock_target.txt,_$${round}) || exit 1; \
	  grep -E 'FLW-09(4[45]|6[1-6])' $(call logs,$*)/eco_clock_$${round}.log; \
	  $(call eco_reroute_if,$*,eco_clock_$${round}) || exit 1; \
	done
	$(call eco_run,$*,eco_repair,CORNERS=slow ECO_HOLD_MARGIN=5 ECO_CELL_SLEW=320 ECO_BLOCK_SLEW=$(ECO_BLOCK_SLEW))
	@grep -E 'FLW-094[24679]' $(call logs,$*)/eco_repair.log
	$(call eco_run,$*,eco_slacks,CORNERS=slow)
	$(call eco_run,$*,eco_hold,CORNERS=fast ECO_HOLD_MARGIN=10)
	@grep -E 'FLW-094[1-5]' $(call logs,$*)/eco_hold.log
	$(call eco_reroute_if,$*,eco_hold)
	$(call eco_run,$*,eco_trim,CORNERS='slow fast' ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5)
	@grep -E 'FLW-09(4[45]|6[89])' $(call logs,$*)/eco_trim.log
	$(call eco_reroute_if,$*,eco_trim)
	$(call eco_run,$*,eco_hold,CORNERS=fast ECO_HOLD_MARGIN=12 ECO_SDC=$(CURDIR)/constraints/$*/shift.sdc ECO_FREE_PORTS='test_mode scan_en',_shift)
	@grep -E 'FLW-094[1-5]' $(call logs,$*)/eco_hold_shift.log
	$(call eco_reroute_if,$*,eco_hold_shift)
	$(call eco_run,$*,eco_hold,CORNERS=fast ECO_HOLD_MARGIN=12 ECO_SDC=$(CURDIR)/constraints/$*/shift.sdc ECO_FREE_PORTS='test_mode scan_en' ECO_SCAN_ENABLES=1,_scan_enable)
	@grep -E 'FLW-094[1-5]' $(call logs,$*)/eco_hold_scan_enable.log
	$(call eco_reroute_if,$*,eco_hold_scan_enable)
	rm -f $(call results,$*)/6_1_merged.gds $(call results,$*)/6_final.gds
	$(call orfs,$*) do-gds

# Timing views are written one corner a session: with both loaded, the fast view
# takes the slow corner's clock-to-output and hides hold at the top.
abstract-%: final-%
	for corner in slow fast; do $(call orfs,$*) do-generate_abstract CORNERS=$$corner || exit 1; done

# SIGN-OFF
# make signoff rebuilds every level from the RTL to GDS, and both metal-only
# options from revision A's slice, runs the sign-off command whole on each
# level and option, then the own checks on the final databases.
# Steps run side by side where their inputs allow, each with its own serial
# make: a partition's sign-off and views follow its own flow, and the top
# starts once both partitions' views are written. Every step runs even when
# another fails (make -k), and the target fails at the end if any did. A step
# that ends well leaves a stamp in build/signoff_steps, and a second make
# signoff in the same checkout goes on with the steps that are left. The stamps
# do not follow the sources, so the folder is removed after a change.
# A build is judged against the committed record (runs/signoff.csv) and never
# writes it. After a change that moves the figures, a level is recorded by hand
# with SIGNOFF_ARGS=--record (REVB_SIGNOFF_ARGS for the options).
signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

SIGNOFF_CORES ?= 6

# The steps are static pattern rules, each over the names that it serves: a
# step whose inputs failed under make -k then stops there, where an open
# pattern would fall through to another rule (eco-% took eco-checks-revb, with a
# level named build/signoff_steps/checks-revb). The options come from the
# metal-only makefile, read here for that.
-include eco/revb/eco.mk
PARTITION_STEPS = topaz_slice topaz_dist
STEPS = build/signoff_steps
SIGNOFF_STEPS = $(addprefix $(STEPS)/,signoff-topaz_slice signoff-topaz_dist signoff-topaz_auc own-checks fourstate \
  $(foreach option,$(ECO_REVISIONS),eco-slice-signoff-$(option) eco-top-signoff-$(option) eco-checks-$(option)) \
  spare-budget bad-inputs)
signoff:
	@$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_STEPS); status=$$?; \
	missing=""; for step in $(SIGNOFF_STEPS); do test -f $$step || missing="$$missing $$(basename $$step)"; done; \
	test $$status -eq 0 -a -z "$$missing" || { echo "signoff: failed or not run:$$missing"; exit 1; }

$(STEPS):
	mkdir -p $@

$(STEPS)/flow-topaz_slice: $(SRAM_FAST_LIB) | $(STEPS)
	$(MAKE) -j1 --no-print-directory final-topaz_slice NUM_CORES=8 > build/signoff_slice_flow.log 2>&1 \
	  || { tail -n 20 build/signoff_slice_flow.log; exit 1; }
	touch $@

$(STEPS)/flow-topaz_dist: $(SRAM_FAST_LIB) | $(STEPS)
	$(MAKE) -j1 --no-print-directory final-topaz_dist NUM_CORES=6 > build/signoff_dist_flow.log 2>&1 \
	  || { tail -n 20 build/signoff_dist_flow.log; exit 1; }
	touch $@

$(addprefix $(STEPS)/views-,$(PARTITION_STEPS)): $(STEPS)/views-%: $(STEPS)/flow-%
	$(MAKE) -j1 --no-print-directory abstract-route-$* NUM_CORES=2
	touch $@

$(STEPS)/flow-topaz_auc: $(STEPS)/views-topaz_slice $(STEPS)/views-topaz_dist
	$(MAKE) -j1 --no-print-directory synth-topaz_auc place-topaz_auc final-topaz_auc NUM_CORES=8 \
	  > build/signoff_top_flow.log 2>&1 || { tail -n 20 build/signoff_top_flow.log; exit 1; }
	touch $@

$(addprefix $(STEPS)/signoff-,$(LEVELS)): $(STEPS)/signoff-%: $(STEPS)/flow-%
	$(MAKE) -j1 --no-print-directory signoff-$*
	touch $@

$(STEPS)/own-checks: $(STEPS)/flow-topaz_auc
	$(MAKE) -j1 --no-print-directory -k targets scan-shift flat-timing
	touch $@

$(STEPS)/fourstate: | $(STEPS)
	$(MAKE) -j1 --no-print-directory fourstate
	touch $@

# Each metal-only option follows revision A's final databases: the slice's ECO
# once the slice is routed, the top's merge once the top is. The top's sign-off
# reads the slice's sign-off report, so it follows that run.
$(addprefix $(STEPS)/eco-slice-,$(ECO_REVISIONS)): $(STEPS)/eco-slice-%: $(STEPS)/flow-topaz_slice
	$(MAKE) -j1 --no-print-directory revb-topaz_slice REVISION=$* > build/signoff_$*_slice_flow.log 2>&1 \
	  || { tail -n 20 build/signoff_$*_slice_flow.log; exit 1; }
	touch $@

$(addprefix $(STEPS)/eco-slice-signoff-,$(ECO_REVISIONS)): $(STEPS)/eco-slice-signoff-%: $(STEPS)/eco-slice-%
	$(MAKE) -j1 --no-print-directory revb-signoff REVISION=$*
	touch $@

$(addprefix $(STEPS)/eco-top-,$(ECO_REVISIONS)): $(STEPS)/eco-top-%: $(STEPS)/flow-topaz_auc $(STEPS)/eco-slice-%
	$(MAKE) -j1 --no-print-directory revb-topaz_auc REVISION=$*
	touch $@

$(addprefix $(STEPS)/eco-top-signoff-,$(ECO_REVISIONS)): $(STEPS)/eco-top-signoff-%: $(STEPS)/eco-top-% $(STEPS)/eco-slice-signoff-%
	$(MAKE) -j1 --no-print-directory revb-top-signoff REVISION=$*
	touch $@

$(addprefix $(STEPS)/eco-checks-,$(ECO_REVISIONS)): $(STEPS)/eco-checks-%: $(STEPS)/eco-top-%
	$(MAKE) -j1 --no-print-directory -k xor-topaz_slice xor-topaz_auc flat-timing-revb revb-scan-shift REVISION=$*
	touch $@

$(STEPS)/spare-budget: $(STEPS)/eco-slice-revb $(STEPS)/eco-slice-revb_carry
	$(MAKE) -j1 --no-print-directory spare-budget
	touch $@

$(STEPS)/bad-inputs: $(STEPS)/flow-topaz_auc $(STEPS)/eco-slice-revb
	$(MAKE) -j1 --no-print-directory bad-inputs
	touch $@

# RELEASE
# The release bars on every configuration, side by side, once make signoff has
# passed in the same checkout. A run passes only on SIGNOFF PASS, since an open
# item also exits 0.
RELEASE_CONFIGS = topaz_slice topaz_dist topaz_auc $(foreach option,$(ECO_REVISIONS),topaz_slice_$(option) topaz_auc_$(option))
RELEASE_CORES ?= 2
.PHONY: release
release:
	@mkdir -p build/release
	@for config in $(RELEASE_CONFIGS); do \
	  { signoff run signoff/$$config.toml --release -j $(RELEASE_CORES) --out build/signoff_release_$$config \
	      > build/release/$$config.log 2>&1; echo $$? > build/release/$$config.rc; } & \
	done; wait; \
	failed=""; for config in $(RELEASE_CONFIGS); do \
	  verdict=$$(grep '^SIGNOFF ' build/release/$$config.log | tail -n 1); \
	  echo "$$config: exit status $$(cat build/release/$$config.rc), $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$config";; esac; \
	done; \
	test -z "$$failed" || { echo "release: not passed:$$failed"; exit 1; }

# LAYOUT PICTURES
picture-routed-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_picture.tcl RUN_LOG_NAME_STEM=route_picture \
	  OR_ARGS=-gui PICTURE=$(CURDIR)/runs/$*_routed.png

picture-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OR_ARGS=-gui PICTURE=$(CURDIR)/runs/$*_placed.png

# PROTOCOL MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/flow

# OWN SIMULATIONS
# A four-state run of the RTL in Icarus, and a scan shift simulation through
# every chain of a level's latest database (scan-shift-topaz_slice and so on).
.PHONY: fourstate scan-shift
fourstate:
	scripts/fourstate.sh

scan-shift: $(addprefix scan-shift-,$(LEVELS))
scan-shift-%:
	FLOW_VARIANT=$(or $(FLOW_VARIANT),base) scripts/scan_shift/run.sh $*

# OWN TARGET CHECKS
# targets-LEVEL holds one database of the level (TARGET_STAGE, default 6_final) to
# the specification's targets that sign-off does not judge: starting utilization,
# or outline and channels at the top, the SLVT share, and the spare cells.
TARGET_STAGE ?= 6_final
TARGET_CHECKS = utilization slvt spares spare_m1
.PHONY: targets flat-timing flat-netlists
targets: $(addprefix targets-,$(LEVELS))
targets-%:
	@mkdir -p build/targets/$*
	@failed=0; for check in $(TARGET_CHECKS); do \
	  log=build/targets/$*/$${check}_$(TARGET_STAGE).log; \
	  TARGET_LEVEL=$* TARGET_STAGE=$(TARGET_STAGE) TARGET_DB=$(call results,$*)/$(TARGET_STAGE).odb \
	    TARGET_FLOORPLAN=$(call results,$*)/2_1_floorplan.odb \
	    timeout 1800 openroad -exit -no_splash -threads 2 scripts/targets/$$check.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS $$check $* " $$log; then \
	    grep "^PASS" $$log; \
	  else \
	    grep -v '^\[INFO' $$log | tail -n 12; \
	    echo "FAIL $$check $*: exit status $$status, log $$log"; failed=1; \
	  fi; \
	done; exit $$failed

# METAL-ONLY CHECKS
# xor-LEVEL compares a metal-only option's GDS (REVISION, default revb) with
# revision A's, layer by layer, and fails on any difference below V1. spare-m1-LEVEL fails where a spare cell's signal pin
# has first-metal wiring beyond the pin's own shapes on the routed database.
PYTHON_EXE ?= python3
xor-%:
	@mkdir -p build/targets/$*
	FLOW_HOME=$(FLOW_HOME) timeout 3600 $(PYTHON_EXE) scripts/layer_xor.py \
	  $(or $(REVA_GDS),$(call work,$*)/results/asap7/$*/base/6_final.gds) \
	  $(or $(REVB_GDS),$(call work,$*)/results/asap7/$*/$(ECO_REVISION)/6_final.gds) $* \
	  --report build/targets/$*/layer_xor_$(ECO_REVISION).rpt

spare-m1-%:
	@mkdir -p build/targets/$*
	@log=build/targets/$*/spare_m1_$(TARGET_STAGE).log; \
	TARGET_LEVEL=$* TARGET_STAGE=$(TARGET_STAGE) TARGET_DB=$(call results,$*)/$(TARGET_STAGE).odb \
	  timeout 1800 openroad -exit -no_splash -threads 2 scripts/targets/spare_m1.tcl > $$log 2>&1; \
	status=$$?; grep -v '^\[INFO' $$log | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS spare_m1 $* " $$log; then \
	  echo "FAIL spare_m1 $*: exit status $$status, log $$log"; exit 1; \
	fi

# FLAT TIMING
# The top's netlist is read with each partition's netlist at its instances and
# each level's SPEF, and every mode is timed for setup at the slow corner and hold
# at the fast one. An earlier FLAT_STAGE (3_place, 4_cts) writes netlists from that
# stage's databases and is timed without parasitics, which fails. FLAT_DIR_LEVEL
# takes a level from another results folder. The cell lists come from the slice's
# settings, because the top's also name the partitions' timing views.
FLAT_STAGE ?= 6_final
FLAT_MODES = func shift capture
FLAT ?= build/targets/flat_sta
FLAT_RUNS ?= runs/flat_timing
flat_dir = $(or $(FLAT_DIR_$(1)),$(call results,$(1)))
flat_level = $(if $(filter 6_final,$(FLAT_STAGE)),$(call flat_dir,$(1))/6_final.v $(call flat_dir,$(1))/6_final.spef,$(FLAT)/$(1)_$(FLAT_STAGE).v)
flat_libs = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/topaz_slice/config.mk \
  print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

define flat_netlist
FLAT_DB=$(call flat_dir,$(1))/$(FLAT_STAGE).odb FLAT_NETLIST=$(FLAT)/$(1)_$(FLAT_STAGE).v \
  openroad -exit -no_splash -threads 2 scripts/flat_sta/write_netlist.tcl > $(FLAT)/$(1)_netlist.log 2>&1 \
  || { tail -n 5 $(FLAT)/$(1)_netlist.log; exit 1; }

endef

flat-netlists:
	@mkdir -p $(FLAT)
	$(foreach level,$(LEVELS),$(call flat_netlist,$(level)))

flat-timing: $(SRAM_FAST_LIB) $(if $(filter-out 6_final,$(FLAT_STAGE)),flat-netlists)
	@mkdir -p $(FLAT) $(FLAT_RUNS)
	@slow="$(call flat_libs,SLOW)"; fast="$(call flat_libs,FAST)"; failed=0; \
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  run=$${mode}_$${corner}; \
	  if [ $$corner = slow ]; then libs=$$slow; else libs=$$fast; fi; \
	  if [ $$mode = func ]; then free=""; else free="$(TEST_FREE_PORTS)"; fi; \
	  FLAT_MODE=$$mode FLAT_FREE_PORTS="$$free" FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/topaz_auc/$$mode.sdc \
	    FLAT_TOP="$(call flat_level,topaz_auc)" FLAT_DIST="$(call flat_level,topaz_dist)" \
	    FLAT_SLICE="$(call flat_level,topaz_slice)" \
	    FLAT_REPORT=$(FLAT)/$$run.rpt FLAT_EXCERPT=$(FLAT_RUNS)/$$run.rpt \
	    timeout 3600 sta -no_splash -threads 2 -exit scripts/flat_sta/flat_timing.tcl > $(FLAT)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS flat" $(FLAT)/$$run.log; then \
	    grep "^PASS flat" $(FLAT)/$$run.log; \
	  else \
	    grep -E '^(flat|parasitics|unannotated|FAIL)' $(FLAT)/$$run.log | tail -n 8; \
	    echo "FAIL flat timing $$run: exit status $$status, log $(FLAT)/$$run.log"; failed=1; \
	  fi; \
	done; done; exit $$failed

# TOP LEVEL
# The top's targets come from its own flow directory, on the macros above.
-include flow/topaz_auc/top.mk
-include eco/revb/top.mk
-include scripts/targets/spare_budget.mk
-include tests/bad_inputs.mk

# HAND-OFF VIEWS
include flow/views.mk
