# PARTITION ABSTRACTS
# LEF and one Liberty view a corner from a partition's placed database, for the
# top's floorplan and placement before the partitions are routed. Each corner
# runs in its own openroad session, from the partition's SDC with clk left
# undriven. Logs go under the views, so the partition's own build is only read.
VIEWS = $(CURDIR)/build/flow/views
VIEW_CORNERS = slow typ fast
# Slew limit on the partitions' data input pins in their views (ps, every
# corner), none when empty. At 80 ps the top's repair put 1,344 repeaters on
# 630 nets between the partitions at placement, which crowded the channel
# between the slices and the distributor until global routing failed (runs
# top-final-13 and 13b). Routed pins over 320 ps take a buffer at their driver
# in the top's ECO (ECO_BLOCK_SLEW) instead.
VIEW_INPUT_SLEW =
ECO_BLOCK_SLEW = 320
# Slew at the partitions' clk pins that the views assume, by corner (ps): the
# top's tree delivered at most 28.3 ps at SS and 22.7 ps at FF there (run
# top-final-14, u_slice1), so the bound is a little above.
VIEW_CLOCK_SLEW = slow 30 typ 27 fast 25
# Driver of the data inputs when their hold constraints are timed (view_ocv.tcl).
VIEW_HOLD_DRIVER = BUFx16f_ASAP7_75t_L
view_args = ABSTRACT_STAGE=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_SDC=$(VIEWS)/$(1)/func_view.sdc \
  VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) VIEW_CLOCK_PINS=clk VIEW_CLOCK_SLEW='$(VIEW_CLOCK_SLEW)' \
  VIEW_HOLD_DRIVER=$(VIEW_HOLD_DRIVER) \
  VIEW_CORNERS='$(VIEW_CORNERS)' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB)' LOG_DIR=$(VIEWS)/$(1)/logs

.PHONY: abstract-place-topaz_slice abstract-place-topaz_dist abstract-cts-topaz_slice abstract-cts-topaz_dist \
  abstract-route-topaz_slice abstract-route-topaz_dist
abstract-place-topaz_slice abstract-place-topaz_dist: abstract-place-%: $(SRAM_FAST_LIB)
	$(call write_views,$*,3_place)

# Views of the partitions after their tree, for a trial of the top's tree.
abstract-cts-topaz_slice abstract-cts-topaz_dist: abstract-cts-%: $(SRAM_FAST_LIB)
	$(call write_views,$*,4_cts)

# Views of the routed partitions, for the top's tree, routing and sign-off.
abstract-route-topaz_slice abstract-route-topaz_dist: abstract-route-%: $(SRAM_FAST_LIB)
	$(call write_views,$*,6_final)

define write_views
	@test -s $(call work,$(1))/results/asap7/$(1)/$(or $(3),base)/$(2).odb \
	  || (echo "abstract: no $(2) database of $(1) in variant $(or $(3),base)" && false)
	mkdir -p $(VIEWS)/$(1)/logs
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/$(1)/func.sdc \
	  > $(VIEWS)/$(1)/func_view.sdc
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $(VIEWS)/$(1)/func_view.sdc \
	  || (echo "abstract: the SDC's driving cell command of $(1) was not found" && false)
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) FLOW_VARIANT=$(or $(3),base) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner $(call view_args,$(1),$(2)) >/dev/null \
	    || { tail -n 20 $(VIEWS)/$(1)/logs/abstract_$$corner.log; exit 1; }; \
	  grep FLW-0981 $(VIEWS)/$(1)/logs/abstract_$$corner.log; \
	done
endef

# TOP LEVEL
# The top needs both partitions' views. It is synthesized with the partitions
# as black boxes and placed with them as fixed blocks.
TOP_VIEWS = $(foreach partition,topaz_dist topaz_slice,$(VIEWS)/$(partition)/$(partition).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(partition)/$(partition)_$(corner).lib))
TOP_LEFS = $(foreach partition,topaz_dist topaz_slice,$(VIEWS)/$(partition)/$(partition)_top.lef)

.PHONY: top-views synth-topaz_auc place-topaz_auc check-place-topaz_auc
top-views:
	@for view in $(TOP_VIEWS); do \
	  test -s $$view || { echo "missing partition view $$view"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(TOP_LEFS)

# The partitions' LEFs as the top reads them, with M5 obstructed in 0.5 um strips
# along the north and south edges. Their M5 pins reach 84 nm in.
TOP_LEF_STRIP = 0.5
%_top.lef: %.lef flow/topaz_auc/partition_lef.py
	python3 flow/topaz_auc/partition_lef.py $< $@.tmp $(TOP_LEF_STRIP)
	mv $@.tmp $@

synth-topaz_auc: $(SRAM_FAST_LIB) top-views
	$(call orfs,topaz_auc) synth

place-topaz_auc: $(SRAM_FAST_LIB) top-views
	$(call orfs,topaz_auc) place
	$(MAKE) --no-print-directory check-place-topaz_auc

check-place-topaz_auc: $(SRAM_FAST_LIB)
	$(call orfs,topaz_auc) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place >/dev/null \
	  || (tail -n 20 $(call logs,topaz_auc)/check_place.log; false)
	@! grep -E "\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(call logs,topaz_auc)/check_place.log \
	  || (echo "check-place-topaz_auc: the SDC names objects that do not exist" && false)
	$(call orfs,topaz_auc) run RUN_SCRIPT=$(CURDIR)/flow/topaz_auc/check_top.tcl RUN_LOG_NAME_STEM=check_top >/dev/null \
	  || (tail -n 20 $(call logs,topaz_auc)/check_top.log; false)
	@tail -n 3 $(call logs,topaz_auc)/check_place.log
	@tail -n 2 $(call logs,topaz_auc)/check_top.log
