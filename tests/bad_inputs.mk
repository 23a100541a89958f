# OWN CHECKS ON BAD INPUTS
# make bad-inputs runs each of the project's own checks on an input with one
# known fault and expects it to fail with that fault's own message. A case
# whose input cannot be made is counted as a failure, never as an expected one.
# BAD_CASES picks cases by name. Everything is written under build/bad_inputs.
BAD = build/bad_inputs
BAD_DIR = $(CURDIR)/$(BAD)
BAD_CORES = 2
BAD_VARIANT = $(or $(FLOW_VARIANT),base)

SLICE_RESULTS = $(call results,topaz_slice)
DIST_RESULTS = $(call results,topaz_dist)
DIST_CHAINS = $(call work,topaz_dist)/reports/asap7/topaz_dist/$(BAD_VARIANT)/scan_chains.txt
SLICE_LEF = $(CURDIR)/build/flow/views/topaz_slice/topaz_slice.lef
BAD_REVA_GDS = $(or $(REVA_GDS),$(call work,topaz_slice)/results/asap7/topaz_slice/base/6_final.gds)
BAD_REVB_GDS = $(or $(REVB_GDS),$(call work,topaz_slice)/results/asap7/topaz_slice/$(ECO_REVISION)/6_final.gds)

# Inputs of a case, each of which must exist before anything is made.
bad_need = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# A database made by one of the generators in tests/cases, read from the real one.
bad_odb = BAD_DB=$(2) BAD_OUT=$(3) $(4) timeout 1800 openroad -exit -no_splash -threads $(BAD_CORES) \
  tests/cases/$(1).tcl && test -s $(3)

# The placement and floorplan rules run through the flow with their work folder
# moved under the case, where the level's results are linked or replaced. The
# SRAM's fast view must already be there, so that the rules do not write it.
bad_work = 'work=$(BAD_DIR)/$(1)/$$(1)'
bad_results = $(BAD_DIR)/$(1)/topaz_slice/results/asap7/topaz_slice/$(BAD_VARIANT)
bad_logs = $(BAD_DIR)/$(1)/topaz_slice/logs/asap7/topaz_slice/$(BAD_VARIANT)/$(2).log
bad_link = mkdir -p $(call bad_results,$(1)) && ln -sf $(addprefix $(SLICE_RESULTS)/,$(2)) $(call bad_results,$(1))/

# The simulation scripts write beside their own checkout's build folder, so they
# run through a tree of links under the case, which keeps the real runs' output.
bad_shadow = $(foreach path,$(2),mkdir -p $(dir $(BAD_DIR)/$(1)/root/$(path)) \
  && ln -sfn $(CURDIR)/$(path) $(BAD_DIR)/$(1)/root/$(path) &&) true

bad_target = TARGET_LEVEL=topaz_slice TARGET_STAGE=$(2) TARGET_DB=$(3) TARGET_FLOORPLAN=$(strip $(4)) \
  timeout 1800 openroad -exit -no_splash -threads $(BAD_CORES) scripts/targets/$(1).tcl

# CASES
# Each case names its check, prepares its input, runs the check and gives the
# failure line to print (expect) and a second line that must also be there
# (confirm), both as extended regular expressions without single quotes.

# SDC with a load on no port
place_unmatched_port.check = check-place
place_unmatched_port.prepare = $(call bad_need,$(SRAM_FAST_LIB) $(SLICE_RESULTS)/3_place.odb) \
  && $(call bad_link,place_unmatched_port,3_place.odb)
place_unmatched_port.run = $(MAKE) --no-print-directory check-place-topaz_slice NUM_CORES=$(BAD_CORES) \
  $(call bad_work,place_unmatched_port) FLOW_ARGS='SDC_FILE=$(CURDIR)/tests/cases/place_unmatched_port.sdc'
place_unmatched_port.logs = $(call bad_logs,place_unmatched_port,check_place)
place_unmatched_port.expect = check-place-topaz_slice: the SDC names objects that do not exist
place_unmatched_port.confirm = STA-0366\] port .bk_write_data\*. not found

# SDC without the completion delays
place_no_cpl_delay.check = check-place
place_no_cpl_delay.prepare = $(call bad_need,$(SRAM_FAST_LIB) $(SLICE_RESULTS)/3_place.odb) \
  && $(call bad_link,place_no_cpl_delay,3_place.odb) \
  && grep -v 'get_ports cpl_count\]$$' constraints/topaz_slice/func.sdc > $(BAD)/place_no_cpl_delay/func.sdc \
  && test $$(diff constraints/topaz_slice/func.sdc $(BAD)/place_no_cpl_delay/func.sdc | grep -c '^<') -eq 2
place_no_cpl_delay.run = $(MAKE) --no-print-directory check-place-topaz_slice NUM_CORES=$(BAD_CORES) \
  $(call bad_work,place_no_cpl_delay) FLOW_ARGS='SDC_FILE=$(BAD_DIR)/place_no_cpl_delay/func.sdc'
place_no_cpl_delay.logs = $(call bad_logs,place_no_cpl_delay,check_place)
place_no_cpl_delay.expect = FLW-0950\] check_setup reports problems
place_no_cpl_delay.confirm = There are 5 unconstrained endpoints

# routing to M6, test_mode on no side
floorplan_settings.check = check-floorplan
floorplan_settings.prepare = $(call bad_need,$(SRAM_FAST_LIB) $(addprefix $(SLICE_RESULTS)/,2_1_floorplan.odb 3_place.odb)) \
  && $(call bad_link,floorplan_settings,2_1_floorplan.odb 3_place.odb)
floorplan_settings.run = $(MAKE) --no-print-directory check-floorplan-topaz_slice NUM_CORES=$(BAD_CORES) \
  $(call bad_work,floorplan_settings) FLOW_ARGS='MAX_ROUTING_LAYER=M6 PINS_WEST=scan_*'
floorplan_settings.logs = $(call bad_logs,floorplan_settings,check_floorplan)
floorplan_settings.expect = FLW-0961\] routing layers are M2 to M6, not M2 to M5
floorplan_settings.confirm = FLW-0961\] port test_mode has no side

# SRAM moved onto its neighbour
place_moved_sram.check = check-place
place_moved_sram.prepare = $(call bad_need,$(SRAM_FAST_LIB) $(SLICE_RESULTS)/3_place.odb) \
  && mkdir -p $(call bad_results,place_moved_sram) \
  && $(call bad_odb,moved_sram,$(SLICE_RESULTS)/3_place.odb,$(call bad_results,place_moved_sram)/3_place.odb)
place_moved_sram.run = $(MAKE) --no-print-directory check-place-topaz_slice NUM_CORES=$(BAD_CORES) \
  $(call bad_work,place_moved_sram)
place_moved_sram.logs = $(call bad_logs,place_moved_sram,check_place)
place_moved_sram.expect = FLW-0950\] macro .* overlaps
place_moved_sram.confirm = FLW-0950\] macro .* is PLACED, not fixed

# RTL without the reset of bk_wr_valid
fourstate_wr_valid_reset.check = fourstate
fourstate_wr_valid_reset.prepare = cp -r rtl $(BAD)/fourstate_wr_valid_reset/ \
  && patch -p1 -F0 -f -s --no-backup-if-mismatch -d $(BAD)/fourstate_wr_valid_reset \
    < tests/cases/fourstate_wr_valid_reset.patch \
  && $(call bad_shadow,fourstate_wr_valid_reset,scripts/fourstate.sh tb)
fourstate_wr_valid_reset.run = $(BAD)/fourstate_wr_valid_reset/root/scripts/fourstate.sh $(BAD)/fourstate_wr_valid_reset/rtl
fourstate_wr_valid_reset.expect = FOURSTATE ERROR cycle [0-9]+: bk0_wr_valid is unknown
fourstate_wr_valid_reset.confirm = ^fourstate: FAIL

# chain list with two neighbours swapped
scan_swapped_list.check = scan-shift
scan_swapped_list.prepare = $(call bad_need,$(DIST_RESULTS)/6_final.odb $(DIST_CHAINS)) \
  && awk -v chain=1 -v position=500 -f tests/cases/swapped_chain.awk $(DIST_CHAINS) > $(BAD)/scan_swapped_list/scan_chains.txt \
  && $(call bad_shadow,scan_swapped_list,scripts/scan_shift)
scan_swapped_list.run = FLOW_VARIANT=$(BAD_VARIANT) $(BAD_DIR)/scan_swapped_list/root/scripts/scan_shift/run.sh topaz_dist \
  $(DIST_RESULTS)/6_final.odb $(BAD_DIR)/scan_swapped_list/scan_chains.txt
scan_swapped_list.expect = MISMATCH: chain 1 position 500: chain file has
scan_swapped_list.confirm = SCAN ERROR edge [0-9]+: chain 1 position 50[01] \(

# chain opened at an SI pin
scan_open_si.check = scan-shift
scan_open_si.prepare = $(call bad_need,$(DIST_RESULTS)/6_final.odb $(DIST_CHAINS)) \
  && $(call bad_odb,open_scan_in,$(DIST_RESULTS)/6_final.odb,$(BAD_DIR)/scan_open_si/6_final.odb,\
    BAD_CHAINS=$(DIST_CHAINS) BAD_CHAIN=1 BAD_POSITION=400) \
  && $(call bad_shadow,scan_open_si,scripts/scan_shift)
scan_open_si.run = FLOW_VARIANT=$(BAD_VARIANT) $(BAD_DIR)/scan_open_si/root/scripts/scan_shift/run.sh topaz_dist \
  $(BAD_DIR)/scan_open_si/6_final.odb $(DIST_CHAINS)
scan_open_si.expect = SCAN ERROR edge [0-9]+: scan_out\[1\] is x, expected [01]
scan_open_si.confirm = MISMATCH: chain 1: scan_out\[1\] is not reached from the end of the chain

# floorplan core a tenth lower
utilization_small_core.check = utilization
utilization_small_core.prepare = $(call bad_need,$(addprefix $(SLICE_RESULTS)/,2_1_floorplan.odb 6_final.odb)) \
  && $(call bad_odb,small_core,$(SLICE_RESULTS)/2_1_floorplan.odb,$(BAD)/utilization_small_core/2_1_floorplan.odb)
utilization_small_core.run = $(call bad_target,utilization,6_final,$(SLICE_RESULTS)/6_final.odb,\
  $(BAD)/utilization_small_core/2_1_floorplan.odb)
utilization_small_core.expect = ^FAIL utilization topaz_slice 6_final:
utilization_small_core.confirm = starting utilization [0-9.]+% is more than 1 points off 52%

# half the cells swapped to SLVT
slvt_swapped.check = slvt
slvt_swapped.prepare = $(call bad_need,$(SLICE_RESULTS)/6_final.odb) \
  && $(call bad_odb,slvt_swap,$(SLICE_RESULTS)/6_final.odb,$(BAD)/slvt_swapped/6_final.odb)
slvt_swapped.run = $(call bad_target,slvt,6_final,$(BAD)/slvt_swapped/6_final.odb)
slvt_swapped.expect = ^FAIL slvt topaz_slice 6_final:
slvt_swapped.confirm = SLVT is [0-9.]+% of the cells, over 32.0%

# routed slice without spares
spares_removed.check = spares
spares_removed.prepare = $(call bad_need,$(SLICE_RESULTS)/6_final.odb) \
  && $(call bad_odb,no_spares,$(SLICE_RESULTS)/6_final.odb,$(BAD)/spares_removed/6_final.odb)
spares_removed.run = $(call bad_target,spares,6_final,$(BAD)/spares_removed/6_final.odb)
spares_removed.expect = ^FAIL spares topaz_slice 6_final:
spares_removed.confirm = spares are 0.00% of the instances, under 2.0%

# placed slice, no clock tree
spares_placed.check = spares
spares_placed.prepare = $(call bad_need,$(SLICE_RESULTS)/3_place.odb)
spares_placed.run = $(call bad_target,spares,3_place,$(SLICE_RESULTS)/3_place.odb)
spares_placed.expect = ^FAIL spares topaz_slice 3_place:
spares_placed.confirm = leaf net clk is the clock port.s own net, so the clock tree is not built

# M1 wire off a spare's pin
spare_m1_wire.check = spare_m1
spare_m1_wire.prepare = $(call bad_need,$(SLICE_RESULTS)/6_final.odb) \
  && $(call bad_odb,spare_m1_wire,$(SLICE_RESULTS)/6_final.odb,$(BAD)/spare_m1_wire/6_final.odb)
spare_m1_wire.run = $(call bad_target,spare_m1,6_final,$(BAD)/spare_m1_wire/6_final.odb)
spare_m1_wire.expect = ^FAIL spare_m1 topaz_slice 6_final: .* [0-9]+ with M1 shapes beyond the pin \([0-9]+ wire\)
spare_m1_wire.confirm = spare_.*/A on .*: 1 M1 shapes beyond the pin \(wire\)

# slice SPEF without one loaded net
flat_missing_net.check = flat-timing
flat_missing_net.prepare = $(call bad_need,$(SRAM_FAST_LIB) $(foreach level,$(LEVELS),$(addprefix $(call results,$(level))/6_final.,v spef))) \
  && mkdir -p $(BAD)/flat_missing_net/topaz_slice \
  && ln -sf $(SLICE_RESULTS)/6_final.v $(BAD)/flat_missing_net/topaz_slice/ \
  && python3 tests/cases/spef_drop_net.py $(SLICE_RESULTS)/6_final.spef $(BAD)/flat_missing_net/topaz_slice/6_final.spef
flat_missing_net.run = $(MAKE) --no-print-directory flat-timing FLAT_STAGE=6_final FLAT_MODES=func \
  FLAT=$(BAD)/flat_missing_net/flat_sta FLAT_RUNS=$(BAD)/flat_missing_net/excerpts \
  FLAT_DIR_topaz_slice=$(BAD_DIR)/flat_missing_net/topaz_slice
flat_missing_net.expect = ^FAIL flat setup func slow: [0-9]+ unannotated drivers
flat_missing_net.confirm = ^FAIL flat hold func fast: [0-9]+ unannotated drivers

# revision B GDS with one M1 strip
xor_m1_shape.check = layer_xor
xor_m1_shape.prepare = $(call bad_need,$(BAD_REVA_GDS) $(BAD_REVB_GDS)) \
  && timeout 1800 $(PYTHON_EXE) tests/cases/gds_m1_shape.py $(BAD_REVB_GDS) $(BAD)/xor_m1_shape/6_final.gds topaz_slice \
  && test -s $(BAD)/xor_m1_shape/6_final.gds
xor_m1_shape.run = FLOW_HOME=$(FLOW_HOME) timeout 3600 $(PYTHON_EXE) scripts/layer_xor.py \
  $(BAD_REVA_GDS) $(BAD)/xor_m1_shape/6_final.gds topaz_slice --report $(BAD)/xor_m1_shape/layer_xor.rpt
xor_m1_shape.expect = ^FAIL layer_xor topaz_slice: 1 layers below V1 differ \(19/0\)
xor_m1_shape.confirm = ^ *19/0 +M1 drawing +0\.001800 +1 +below V1

# slice LEF with a pin 30 nm east
lef_pin_moved.check = same_lef
lef_pin_moved.prepare = $(call bad_need,$(SLICE_LEF)) \
  && python3 tests/cases/lef_move_pin.py $(SLICE_LEF) $(BAD)/lef_pin_moved/topaz_slice.lef bk_wr_valid
lef_pin_moved.run = python3 scripts/views/same_lef.py $(BAD)/lef_pin_moved/topaz_slice.lef $(SLICE_LEF)
lef_pin_moved.expect = ^FAIL same_lef: 1 differences
lef_pin_moved.confirm = ^pin bk_wr_valid differs$$

BAD_CASES ?= place_unmatched_port place_no_cpl_delay floorplan_settings place_moved_sram \
  fourstate_wr_valid_reset scan_swapped_list scan_open_si utilization_small_core slvt_swapped \
  spares_removed spares_placed spare_m1_wire flat_missing_net xor_m1_shape lef_pin_moved

# VERDICT
# The check must exit non-zero, and its output or its own log (logs) must hold
# both lines. Everything the case made stays in its folder.
define bad_case
@rm -rf $(BAD)/$(1) && mkdir -p $(BAD)/$(1); \
if ! ( set -e; $($(1).prepare) ) > $(BAD)/$(1)/prepare.log 2>&1; then \
  echo "NOT RUN $($(1).check) $(1): $$(tail -n 1 $(BAD)/$(1)/prepare.log)"; \
  echo $(1) >> $(BAD)/failed; \
else \
  status=0; \
  ( $($(1).run) ) > $(BAD)/$(1)/check.log 2>&1 || status=$$?; \
  output="$(BAD)/$(1)/check.log $($(1).logs)"; \
  line=$$(cat $$output 2>/dev/null | grep -E -m 1 -e '$($(1).expect)' | sed 's/^ *//'); \
  if [ $$status -eq 0 ]; then \
    echo "UNEXPECTED PASS $($(1).check) $(1): $$(tail -n 1 $(BAD)/$(1)/check.log)"; \
    echo $(1) >> $(BAD)/failed; \
  elif [ -z "$$line" ] || ! cat $$output 2>/dev/null | grep -E -q -e '$($(1).confirm)'; then \
    echo "WRONG FAILURE $($(1).check) $(1): exit status $$status, $$(tail -n 1 $(BAD)/$(1)/check.log)"; \
    echo $(1) >> $(BAD)/failed; \
  else \
    echo "EXPECTED FAIL $($(1).check) $(1): $$line"; \
  fi; \
fi

endef

.PHONY: bad-inputs
bad-inputs:
	@mkdir -p $(BAD) && rm -f $(BAD)/failed && touch $(BAD)/failed
	$(foreach case,$(BAD_CASES),$(call bad_case,$(case)))
	@failed=$$(cat $(BAD)/failed); \
	if [ -n "$$failed" ]; then echo "bad-inputs: FAIL:" $$failed; exit 1; fi; \
	echo "bad-inputs: every check failed as expected on its $(words $(BAD_CASES)) bad inputs"
