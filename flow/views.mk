# HAND-OFF VIEWS
# views-LEVEL writes a level's views for chip integration from its final
# database into build/views/REVISION/LEVEL. REVISION is also the flow variant
# that is read (base unless FLOW_VARIANT names another).
REVISION ?= $(or $(FLOW_VARIANT),base)
HANDOFF = $(CURDIR)/build/views/$(REVISION)
VIEW_MODES = func shift capture
VIEW_LEVELS = $(PARTITIONS) $(filter-out $(PARTITIONS),$(LEVELS))

# The metal-only options change only the slice. The distributor's views for
# each are written from its revision A database, and the top's are timed with
# the option's slice views that revb-topaz_auc writes (eco/revb/top.mk).
VIEW_VARIANT_topaz_dist_revb = base
VIEW_VARIANT_topaz_dist_revb_carry = base
VIEW_FLOW_ARGS_topaz_auc_revb = VIEWS_DIR=$(REVB_TOP_VIEWS)
VIEW_FLOW_ARGS_topaz_auc_revb_carry = VIEWS_DIR=$(REVB_TOP_VIEWS)
view_variant = $(or $(VIEW_VARIANT_$(1)_$(REVISION)),$(REVISION))
view_results = $(call work,$(1))/results/asap7/$(1)/$(call view_variant,$(1))
view_final = $(call view_results,$(1))/6_final

.PHONY: views $(addprefix views-,$(VIEW_LEVELS)) $(addprefix pin-table-,$(VIEW_LEVELS))
views: $(addprefix views-,$(VIEW_LEVELS))

# The LEF and the Liberty of each corner come from the abstract step, with its
# folder moved to the hand-off.
$(addprefix views-,$(VIEW_LEVELS)): VIEWS = $(HANDOFF)
$(addprefix views-,$(VIEW_LEVELS)): NUM_CORES = 2
views-topaz_auc: FLOW_ARGS += $(VIEW_FLOW_ARGS_topaz_auc_$(REVISION))
$(addprefix views-,$(VIEW_LEVELS)): views-%: $(SRAM_FAST_LIB)
	@for file in $(addprefix $(call view_final,$*).,odb gds v spef); do \
	  test -s $$file || { echo "views: no final database of $* in variant $(call view_variant,$*), $$file is missing"; exit 1; }; \
	done
	@for file in $(addprefix $(call view_final,$*).,gds v spef); do \
	  test ! $$file -ot $(call view_final,$*).odb || { echo "views: $$file is older than 6_final.odb of $*"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$*
	$(call write_views,$*,6_final,$(call view_variant,$*))
	mv $(HANDOFF)/$*/func_view.sdc $(HANDOFF)/$*/logs/

	for mode in $(VIEW_MODES); do \
	  if [ $$mode = func ]; then free=""; else free="$(TEST_FREE_PORTS)"; fi; \
	  $(call orfs,$*) FLOW_VARIANT=$(call view_variant,$*) run RUN_SCRIPT=$(CURDIR)/scripts/views/mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode VIEW_MODE=$$mode VIEW_FREE_PORTS="$$free" VIEW_DIR=$(HANDOFF)/$* LOG_DIR=$(HANDOFF)/$*/logs >/dev/null \
	    || { tail -n 20 $(HANDOFF)/$*/logs/sdc_$$mode.log; exit 1; }; \
	  grep FLW-0986 $(HANDOFF)/$*/logs/sdc_$$mode.log || exit 1; \
	done

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
	cp $(call view_final,$*).gds $(HANDOFF)/$*/$*.gds
	cp $(call view_final,$*).v $(HANDOFF)/$*/$*.v
	cp $(call view_final,$*).spef $(HANDOFF)/$*/$*.spef

# The chain list is traced on the final database. A metal ECO renames spare
# flops in place and writes no chain report of its own.
	CHAIN_DB=$(call view_final,$*).odb CHAIN_LIST=$(HANDOFF)/$*/$*_scan_chains.txt \
	  openroad -exit -no_splash -threads 1 scripts/views/scan_chains.tcl > $(HANDOFF)/$*/logs/scan_chains.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/$*/logs/scan_chains.log; exit 1; }
	@grep FLW-0987 $(HANDOFF)/$*/logs/scan_chains.log
	@ls $(HANDOFF)/$*

# PIN TABLE
# pin-table-LEVEL lists a level's pins by interface, edge and layer from one of
# its databases (PIN_STAGE), as a table for the integration notes.
PIN_STAGE ?= 6_final
$(addprefix pin-table-,$(VIEW_LEVELS)): pin-table-%:
	@test -s $(call view_results,$*)/$(PIN_STAGE).odb \
	  || { echo "pin-table: no $(PIN_STAGE).odb of $* in variant $(call view_variant,$*)"; exit 1; }
	@mkdir -p $(HANDOFF)/pins
	@PIN_DB=$(call view_results,$*)/$(PIN_STAGE).odb PIN_TABLE=$(HANDOFF)/pins/$*_$(PIN_STAGE).rst \
	  openroad -exit -no_splash -threads 2 scripts/views/pin_table.tcl > $(HANDOFF)/pins/$*_$(PIN_STAGE).log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/pins/$*_$(PIN_STAGE).log; exit 1; }
	@cat $(HANDOFF)/pins/$*_$(PIN_STAGE).rst
