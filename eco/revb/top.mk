# METAL-ONLY OPTIONS AT THE TOP
# Only the slice changes, and its outline, pins and clock tree are frozen, so
# the top keeps every cell and wire of revision A. Its database for each option
# (ECO_REVISION, eco/revb/eco.mk) is revision A's, read with that option's slice
# timing views, and its GDS is merged again with that slice's layout. The
# distributor keeps its revision A database and views.
REVB_TOP = $(CURDIR)/build/$(ECO_REVISION)_top
REVB_TOP_VIEWS = $(REVB_TOP)/views
REVB_TOP_BASE = $(call work,topaz_auc)/results/asap7/topaz_auc/base
REVB_TOP_RESULTS = $(call work,topaz_auc)/results/asap7/topaz_auc/$(ECO_REVISION)
REVB_TOP_LOGS = $(call work,topaz_auc)/logs/asap7/topaz_auc/$(ECO_REVISION)
REVB_TOP_SLICE = $(call work,topaz_slice)/results/asap7/topaz_slice/$(ECO_REVISION)
REVB_TOP_DIST = $(call work,topaz_dist)/results/asap7/topaz_dist/base
REVB_TOP_CORES ?= 3

# Every flow step of the top's revision B reads the partitions' views from here.
REVB_TOP_ARGS = FLOW_VARIANT=$(ECO_REVISION) VIEWS_DIR=$(REVB_TOP_VIEWS) \
  ADDITIONAL_GDS='$(REVB_TOP_DIST)/6_final.gds $(REVB_TOP_SLICE)/6_final.gds'

.PHONY: revb-topaz_auc revb-top-views revb-top-design revb-top-signoff revb-top-inputs

# SLICE INPUTS
# The revision B slice is only read here. Its files are not prerequisites, so
# that make never runs the slice ECO's own rules for them. A list of their
# checksums stands in, written again only when one of them changes.
REVB_TOP_SLICE_FILES = $(addprefix $(REVB_TOP_SLICE)/6_final.,odb spef gds)

$(REVB_TOP)/slice.sha256: revb-top-inputs
	@mkdir -p $(@D)
	@sha256sum $(REVB_TOP_SLICE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

revb-top-inputs:
	@for file in $(REVB_TOP_SLICE_FILES) $(REVB)/rtl/.patched; do \
	  test -s $$file -o -f $$file || { echo "revb-top: $$file is missing, make revb-topaz_slice first"; exit 1; }; \
	done

# SLICE VIEWS
# One Liberty file a corner from the revision B slice, each corner in a session
# of its own as for revision A. The slice's outline and pins are frozen, so the
# LEF written beside them must match revision A's, pin by pin, and revision A's
# file is then kept. Only the order of the supply pins differs, because the
# revision B database is read back from a DEF.
$(REVB_TOP_VIEWS)/topaz_slice/.written: VIEWS = $(REVB_TOP_VIEWS)
$(REVB_TOP_VIEWS)/topaz_slice/.written: NUM_CORES = $(REVB_TOP_CORES)
$(REVB_TOP_VIEWS)/topaz_slice/.written: $(REVB_TOP)/slice.sha256 $(SRAM_FAST_LIB)
	rm -rf $(@D)
	$(call write_views,topaz_slice,6_final,$(ECO_REVISION))
	python3 scripts/views/same_lef.py $(@D)/topaz_slice.lef $(CURDIR)/build/flow/views/topaz_slice/topaz_slice.lef
	mv $(@D)/topaz_slice.lef $(@D)/logs/topaz_slice_$(ECO_REVISION).lef
	cp -p $(CURDIR)/build/flow/views/topaz_slice/topaz_slice.lef $(@D)/topaz_slice.lef
	python3 flow/topaz_auc/partition_lef.py $(@D)/topaz_slice.lef $(@D)/topaz_slice_top.lef $(TOP_LEF_STRIP)
	touch $@

# The distributor's revision B views are its revision A views.
$(REVB_TOP_VIEWS)/topaz_dist/topaz_dist.lef: $(CURDIR)/build/flow/views/topaz_dist/topaz_dist.lef \
  $(CURDIR)/build/flow/views/topaz_dist/topaz_dist_top.lef
	mkdir -p $(REVB_TOP_VIEWS)
	ln -sfn $(CURDIR)/build/flow/views/topaz_dist $(REVB_TOP_VIEWS)/topaz_dist

revb-top-views: $(REVB_TOP_VIEWS)/topaz_slice/.written $(REVB_TOP_VIEWS)/topaz_dist/topaz_dist.lef

# TOP DATABASE
# The final database, netlist, parasitics and constraints are revision A's
# files, copied with their times. The GDS is merged again from the same DEF.
REVB_TOP_COPIED = 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc

$(REVB_TOP_RESULTS)/copied.sha256: $(addprefix $(REVB_TOP_BASE)/,$(REVB_TOP_COPIED))
	mkdir -p $(@D)
	for file in $(REVB_TOP_COPIED); do cp -p $(REVB_TOP_BASE)/$$file $(@D)/$$file || exit 1; done
	cd $(@D) && sha256sum $(REVB_TOP_COPIED) > $(@F)

# The merge log must name the revision B slice's GDS and not revision A's.
$(REVB_TOP_RESULTS)/6_final.gds: NUM_CORES = $(REVB_TOP_CORES)
$(REVB_TOP_RESULTS)/6_final.gds: $(REVB_TOP_RESULTS)/copied.sha256 $(REVB_TOP)/slice.sha256 \
  $(REVB_TOP_VIEWS)/topaz_slice/.written $(REVB_TOP_VIEWS)/topaz_dist/topaz_dist.lef $(REVB_TOP_DIST)/6_final.gds
	rm -f $(REVB_TOP_RESULTS)/6_1_merged.gds $@
	mkdir -p $(REVB_TOP) $(REVB_TOP_LOGS)
	$(call orfs,topaz_auc) $(REVB_TOP_ARGS) do-gds > $(REVB_TOP)/gds.log 2>&1 \
	  || { tail -n 20 $(REVB_TOP)/gds.log; exit 1; }
	grep -F '$(REVB_TOP_SLICE)/6_final.gds' $(REVB_TOP_LOGS)/6_1_merge.log
	! grep -F '$(call work,topaz_slice)/results/asap7/topaz_slice/base/' $(REVB_TOP_LOGS)/6_1_merge.log
	@grep -E 'orphan|Elapsed' $(REVB_TOP_LOGS)/6_1_merge.log

revb-topaz_auc: $(REVB_TOP_RESULTS)/6_final.gds
	cd $(REVB_TOP_RESULTS) && sha256sum -c --quiet copied.sha256
	sha256sum -c --quiet $(REVB_TOP)/slice.sha256
	sha256sum $(REVB_TOP_RESULTS)/6_final.gds

# DESIGN DESCRIPTION
# The top's design file with the patched slice RTL of the slice ECO, and the
# testbench with the option's bench patches. A bench has at most twelve runs, so
# the new runs take the places of the second random seed and, in revb, of the
# register-side reset alone, which tests only logic of the top that neither
# option changes.
REVB_TOP_RUNS_OUT_revb = "+test=random +seed=2", "+test=reg_reset"
REVB_TOP_RUNS_IN_revb = "+test=row_hit", "+test=carry_flag"
REVB_TOP_RUNS_OUT_revb_carry = "+test=random +seed=2"
REVB_TOP_RUNS_IN_revb_carry = "+test=carry_flag"
REVB_TOP_RUNS_OUT = $(REVB_TOP_RUNS_OUT_$(ECO_REVISION))
REVB_TOP_RUNS_IN = $(REVB_TOP_RUNS_IN_$(ECO_REVISION))
REVB_TOP_TB_PATCHES = $(REVB_TB_PATCHES)

$(REVB_TOP)/tb/.patched: $(REVB_TOP_TB_PATCHES) $(wildcard tb/*)
	rm -rf $(REVB_TOP)/tb
	mkdir -p $(REVB_TOP)
	cp -r tb $(REVB_TOP)/tb
	for patch in $(REVB_TOP_TB_PATCHES); do \
	  patch -p1 -F0 -f -s --no-backup-if-mismatch -d $(REVB_TOP) < $$patch || exit 1; \
	done
	touch $@

$(REVB_TOP)/topaz_auc_$(ECO_REVISION).json: design.json $(REVB_TOP)/tb/.patched revb-top-inputs
	jq '(.files |= map(sub("^rtl/(?<dir>common|slice)/"; "build/$(ECO_REVISION)_eco/rtl/\(.dir)/"))) | (.bench.files |= map(sub("^tb/"; "build/$(ECO_REVISION)_top/tb/"))) | (.bench.plusargs |= (. - [$(REVB_TOP_RUNS_OUT)] + [$(REVB_TOP_RUNS_IN)]))' \
	  $< > $@.new
	mv $@.new $@

revb-top-design: $(REVB_TOP)/topaz_auc_$(ECO_REVISION).json

# SIGN-OFF
# REVB_TOP_CHECKS limits the run (--only); by default every check runs.
revb-top-signoff: $(REVB_TOP)/topaz_auc_$(ECO_REVISION).json
	signoff run signoff/topaz_auc_$(ECO_REVISION).toml --out build/signoff_$(ECO_REVISION)_top -j $(REVB_TOP_CORES) \
	  $(if $(REVB_TOP_CHECKS),--only $(REVB_TOP_CHECKS)) $(REVB_SIGNOFF_ARGS)

# FLAT TIMING
# Revision A's flat timing, with the option's slice netlist and parasitics at
# each slice instance.
.PHONY: flat-timing-revb
flat-timing-revb:
	$(MAKE) --no-print-directory flat-timing FLAT=build/targets/flat_sta_$(ECO_REVISION) FLAT_RUNS=runs/flat_timing_$(ECO_REVISION) \
	  FLAT_DIR_topaz_slice=$(REVB_TOP_SLICE) FLAT_DIR_topaz_auc=$(REVB_TOP_RESULTS)
