# METAL-ONLY OPTIONS
# revb carries both changes and revb_carry the carry flag (change 2) alone. Each
# is drawn from the same signed-off revision A slice by the same scripts, in
# folders and a flow variant named after it. REVISION picks the option
# (default revb), and any other value starting with revb is refused.
ECO_REVISIONS = revb revb_carry
ECO_REVISION := $(or $(filter revb%,$(or $(REVISION),$(FLOW_VARIANT))),revb)
ifeq ($(filter $(ECO_REVISION),$(ECO_REVISIONS)),)
$(error REVISION=$(ECO_REVISION) is not one of $(ECO_REVISIONS))
endif

REVB_PATCHES_revb = eco/revb/change1_row_hit.patch eco/revb/change2_carry_flag.patch
REVB_PATCHES_revb_carry = eco/revb/change2_carry_flag.patch

# The arbiter's terms that change 1's grant only selects (kept in the RTL), cut
# apart in the patch, and the changed nets whose long runs are laid two layers
# higher in the route. Both follow the option's netlist. net3382 of revision
# A's layout up to commit 944b1d1 was lifted there (make signoff at that commit);
# the layout after the fuse-buffer mend names no such net, and its slow net is
# split in revision A itself (the slice's SLEW_MARGIN).
REVB_CUT_NETS_revb = u_arbiter\..*\.(by_grant|idle|wait_kept)
REVB_CUT_NETS_revb_carry =
REVB_LIFTED_NETS_revb =
REVB_LIFTED_NETS_revb_carry =

REVB = $(CURDIR)/build/$(ECO_REVISION)_eco
REVB_PATCHES ?= $(REVB_PATCHES_$(ECO_REVISION))
REVB_CORES ?= 4
REVB_ROUTE_PASSES ?= 20
REVB_SCRIPTS = $(CURDIR)/flow/scripts/eco_revb
REVB_BASE = $(CURDIR)/build/flow/topaz_slice/results/asap7/topaz_slice/base
REVB_RESULTS = $(CURDIR)/build/flow/topaz_slice/results/asap7/topaz_slice/$(ECO_REVISION)
REVB_LOGS = $(CURDIR)/build/flow/topaz_slice/logs/asap7/topaz_slice/$(ECO_REVISION)

# PATCHED COPY OF THE RTL AND TESTBENCH
revb_sources = $(1)/common/topaz_pkg.sv \
  $(filter-out %/topaz_pkg.sv,$(sort $(wildcard $(1)/common/*.sv))) \
  $(sort $(wildcard $(1)/slice/*.sv))
REVB_SOURCES_A = $(call revb_sources,$(CURDIR)/rtl)
REVB_SOURCES = $(patsubst $(CURDIR)/rtl/%,$(REVB)/rtl/%,$(REVB_SOURCES_A))
# Each change brings its bench patch, named after it.
REVB_TB_PATCHES = $(patsubst eco/revb/%,eco/revb/tb_%,$(REVB_PATCHES))

$(REVB)/rtl/.patched: $(REVB_PATCHES) $(REVB_TB_PATCHES) $(REVB_SOURCES_A) $(shell find tb -type f)
	rm -rf $(REVB)/rtl $(REVB)/tb
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	for patch in $(REVB_PATCHES) $(REVB_TB_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(REVB) < $$patch || exit 1; done
	touch $@

# Each option's sign-off configuration reads a design file of its own: the
# slice's, with the slice sources and the testbench taken from the patched copy.
# The bench holds twelve runs at most, so in revb the register-domain reset run
# gives way to the two new ones. That run checks the top's AXI4-Lite side, which
# neither option changes, and it stays in the top's configuration. revb_carry adds
# its one run to the slice's eleven.
REVB_DESIGN_PATHS = (.files, .bench.files) |= map(sub("^rtl/(?<dir>common|slice)/"; "build/$(ECO_REVISION)_eco/rtl/\(.dir)/") | sub("^tb/"; "build/$(ECO_REVISION)_eco/tb/"))
REVB_DESIGN_RUNS_revb = .bench.plusargs |= map(select(. != "+test=reg_reset")) + ["+test=row_hit", "+test=carry_flag"]
REVB_DESIGN_RUNS_revb_carry = .bench.plusargs += ["+test=carry_flag"]
REVB_DESIGN_RUNS = $(REVB_DESIGN_RUNS_$(ECO_REVISION))

$(REVB)/topaz_slice_$(ECO_REVISION).json: designs/topaz_slice.json $(REVB)/rtl/.patched
	jq '$(REVB_DESIGN_PATHS) | $(REVB_DESIGN_RUNS)' $< > $@.tmp
	mv $@.tmp $@

# SYNTHESIS OF REVISION B
# The partition flow's own synthesis, as in the trial, with only the source list changed.
REVB_SYNTH = $(REVB)/flow/results/asap7/topaz_slice/$(ECO_REVISION)/1_2_yosys.v
$(REVB_SYNTH): $(REVB)/rtl/.patched
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/topaz_slice/config.mk WORK_HOME=$(REVB)/flow \
	  FLOW_VARIANT=$(ECO_REVISION) NUM_CORES=$(REVB_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES='$(REVB_SOURCES)' $@

# FUNCTIONAL PATCH
# Revision B against the routed revision A netlist, mapped onto the spare types
# and given spares by distance (build/REVISION_eco/patch/patch_report.txt). The cut
# nets are the arbiter's terms that the grant only selects (kept in the RTL); the
# select behind them is mapped with revision A's arrivals at SS (reva_timing.txt,
# made in the next section's first step).
# The spare choice walks sets, whose order follows Python's hash seed, so the seed
# is fixed to make the patch repeatable.
REVB_CUT_NETS = $(REVB_CUT_NETS_$(ECO_REVISION))
REVB_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
$(REVB)/patch/edits.json: $(REVB_SYNTH) $(REVB_BASE)/6_final.v $(REVB_BASE)/6_final.def $(REVB)/patch/reva_timing.txt \
  $(addprefix $(REVB_SCRIPTS)/,patch.py model.py netlist.py)
	PYTHONHASHSEED=0 python3 $(REVB_SCRIPTS)/patch.py --reva $(REVB_BASE)/6_final.v --revb $(REVB_SYNTH) \
	  --def $(REVB_BASE)/6_final.def --liberty $(REVB_LIBERTY) --cut '$(REVB_CUT_NETS)' \
	  --timing $(REVB)/patch/reva_timing.txt --out $(REVB)/patch

# TIMING-DRIVEN SPARE CHOICE
# Revision A's arrivals and slacks at SS, with its own parasitics, give the patch
# its start and end times. The critical items then move among the spares of their
# kind, and may read copies of the revision A nets (build/REVISION_eco/place/place_report.txt).
REVB_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REVB_DRIVERS = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT,\
  $(wildcard $(REVB_NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))
REVB_TABLES = $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(REVB_DRIVERS))
REVB_PLACE_ROUNDS ?= 50
$(REVB)/patch/reva_timing.txt: $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.spef $(REVB_SCRIPTS)/reva_timing.tcl
	mkdir -p $(REVB)/patch $(REVB_LOGS)
	$(call revb_step,reva_timing.tcl)

$(REVB)/place/edits.json: $(REVB)/patch/edits.json $(REVB)/patch/reva_timing.txt \
  $(addprefix $(REVB_SCRIPTS)/,place.py timing.py netlist.py check.py)
	PYTHONHASHSEED=0 python3 $(REVB_SCRIPTS)/place.py --edits $(REVB)/patch/edits.json --names $(REVB)/patch/register_names.txt \
	  --taps $(REVB)/patch/taps.json --reva $(REVB_BASE)/6_final.v --def $(REVB_BASE)/6_final.def \
	  --liberty $(REVB_LIBERTY) --tables $(REVB_TABLES) --drivers $(REVB_DRIVERS) \
	  --timing $(REVB)/patch/reva_timing.txt --rounds $(REVB_PLACE_ROUNDS) --out $(REVB)/place
	python3 $(REVB_SCRIPTS)/check.py --edits $(REVB)/place/edits.json --names $(REVB)/place/register_names.txt \
	  --reva $(REVB_BASE)/6_final.v --revb $(REVB_SYNTH) --liberty $(REVB_LIBERTY) --work $(REVB)/place/check

# ECO ON THE ROUTED DATABASE
# The spares are wired into a copy of the signed-off database under incremental
# global routing, and the router then routes the changed nets among the wires of
# every other net. The database, netlist, DEF, parasitics and GDS are written from
# the result as the option's flow variant.
# The global router takes the full track count (layer adjustment 0). With the
# flow's 25% it detoured the changed nets around revision A's wires, up to six
# times their length (revb-eco-8).
REVB_LAYER_ADJUSTMENT ?= 0.0
revb_orfs = ECO_BASE_DB=$(REVB_BASE)/6_final.odb ECO_BASE_SPEF=$(REVB_BASE)/6_final.spef \
  ECO_REVA_TIMING=$(REVB)/patch/reva_timing.txt ECO_EDITS=$(REVB)/place/edits.json \
  ECO_CHANGED_NETS=$(REVB)/eco/changed_nets.txt ECO_GLOBAL_DB=$(REVB)/eco/eco_global.odb \
  ECO_ROUTED_DB=$(REVB)/eco/eco_routed.odb ECO_LAYER_ADJUSTMENT=$(REVB_LAYER_ADJUSTMENT) \
  ECO_REGISTER_NAMES=$(REVB)/place/register_names.txt \
  ECO_ROUTE_PASSES=$(REVB_ROUTE_PASSES) ECO_WORK=$(REVB)/eco ECO_LIFTED_NETS='$(REVB_LIFTED_NETS)' \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/topaz_slice/config.mk WORK_HOME=$(CURDIR)/build/flow/topaz_slice \
  FLOW_VARIANT=$(ECO_REVISION) NUM_CORES=$(REVB_CORES) DONT_USE_CELLS='$(DONT_USE)'

revb_step = $(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=eco_revb_$(basename $(1)) \
  ECO_LOG=$(REVB_LOGS)/eco_revb_$(basename $(1)).log >/dev/null \
  || (tail -n 20 $(REVB_LOGS)/eco_revb_$(basename $(1)).log; false)

# The timing estimate reads the global routes of the changed nets and revision A's
# extraction for every other net (build/REVISION_eco/eco/estimate_setup.rpt).
$(REVB)/eco/eco_global.odb: $(REVB)/place/edits.json $(addprefix $(REVB_SCRIPTS)/,global_route.py edit.py estimate.tcl spef_nets.py)
	rm -rf $(REVB)/eco
	mkdir -p $(REVB)/eco $(REVB_RESULTS) $(REVB_LOGS)
	$(call revb_step,global_route.py)
	python3 $(REVB_SCRIPTS)/spef_nets.py drop $(REVB_BASE)/6_final.spef $(REVB)/eco/changed_nets.txt $(REVB)/eco/reva_kept.spef
	python3 $(REVB_SCRIPTS)/spef_nets.py keep $(REVB)/eco/eco_global.spef $(REVB)/eco/changed_nets.txt $(REVB)/eco/eco_changed.spef
	$(call revb_step,estimate.tcl)
	@grep -h -E "^worst slack|^tns" $(REVB_LOGS)/eco_revb_estimate.log

# ROUTE OF THE CHANGED NETS
# route_copies.py, the default, routes every cell as a copy of its master whose
# signal pins keep their second-metal shapes, the places where a new via's
# first-metal enclosure stays inside the pin, and each place of a revision A
# via there that those do not cover, with 1 nm blockages where a via would stand
# past the pin. Nothing is held: the router may reroute any net, and a via that
# it adds or removes leaves the first metal as it was. Revision A's enclosures
# past a pin whose via the route took away are put back (revb-copies-4: layer
# XOR passes at slice and top, and sign-off passes).
# route.py reroutes the changed nets among all others on the real cells, and the
# first metal then changes at the vias of every net that it reroutes
# (revb-eco-12). route_held.py holds every other net as special wiring and
# routes the changed nets on such copies; splice_held.py writes them into the
# ECO database. A probe round of REVB_PROBE_PASSES passes first names the held
# nets that the router's markers still touch, and the route releases them
# (revb-held-2: the router checks no corner spacing against held nets).
# route_first_metal.py is the earlier first-metal try (revb-xor-2).
REVB_ROUTE ?= route_copies.py
# Changed nets whose long runs route_copies.py lays two layers higher (its
# section Long nets on upper layers).
REVB_LIFTED_NETS ?= $(REVB_LIFTED_NETS_$(ECO_REVISION))
REVB_PROBE_PASSES ?= 10
REVB_HELD_SCRIPTS = $(addprefix $(REVB_SCRIPTS)/,route_held.py splice_held.py held.py first_metal.py edit.py)
ifeq ($(REVB_ROUTE),route_held.py)
$(REVB)/eco/released_nets.txt: $(REVB)/eco/eco_global.odb $(REVB_HELD_SCRIPTS)
	rm -rf $(REVB)/eco/probe
	mkdir -p $(REVB)/eco/probe
	$(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/route_held.py RUN_LOG_NAME_STEM=eco_revb_route_probe \
	  ECO_WORK=$(REVB)/eco/probe ECO_LOG=$(REVB_LOGS)/eco_revb_route_probe.log \
	  ECO_ROUTE_PASSES=$(REVB_PROBE_PASSES) ECO_RELEASE_OUT=$@.new >/dev/null \
	  || (tail -n 20 $(REVB_LOGS)/eco_revb_route_probe.log; false)
	mv $@.new $@

$(REVB)/eco/eco_routed.odb: $(REVB)/eco/released_nets.txt $(REVB_HELD_SCRIPTS)
	$(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/route_held.py RUN_LOG_NAME_STEM=eco_revb_route_held \
	  ECO_LOG=$(REVB_LOGS)/eco_revb_route_held.log ECO_RELEASED_NETS=$< >/dev/null \
	  || (tail -n 20 $(REVB_LOGS)/eco_revb_route_held.log; false)
	$(call revb_step,splice_held.py)
else
REVB_ROUTE_SCRIPTS = $(REVB_ROUTE) edit.py $(if $(filter route_first_metal.py,$(REVB_ROUTE)),first_metal.py) \
  $(if $(filter route_copies.py,$(REVB_ROUTE)),first_metal.py held.py)
$(REVB)/eco/eco_routed.odb: $(REVB)/eco/eco_global.odb $(addprefix $(REVB_SCRIPTS)/,$(REVB_ROUTE_SCRIPTS))
	$(call revb_step,$(REVB_ROUTE))
endif

# CLOCK AND SCAN ROUND ON THE ROUTED OPTION
# An option may list, in REVB_SKEW, edits for a second metal-only round on its
# routed database (skew.py): clock pins move to later leaves of the existing
# tree, scan inputs whose hold that takes get chains of unused spare buffers or
# inverter pairs, and named nets are routed again. The changed nets are then
# routed as in the first round (route_copies.py), and the final views are
# written from the result. The file gives each edit its reason.
REVB_SKEW_revb = eco/revb/skew_revb.json
REVB_SKEW_revb_carry =
REVB_SKEW ?= $(REVB_SKEW_$(ECO_REVISION))
ifneq ($(REVB_SKEW),)
REVB_FINAL_INPUT = $(REVB)/eco/skew/eco_skew_routed.odb
$(REVB)/eco/skew/eco_skew_global.odb: $(REVB)/eco/eco_routed.odb $(REVB_SKEW) $(addprefix $(REVB_SCRIPTS)/,skew.py edit.py)
	rm -rf $(REVB)/eco/skew
	mkdir -p $(REVB)/eco/skew
	$(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/skew.py RUN_LOG_NAME_STEM=eco_revb_skew \
	  ECO_LOG=$(REVB_LOGS)/eco_revb_skew.log ECO_SKEW_INPUT=$< ECO_SKEW_EDITS=$(CURDIR)/$(REVB_SKEW) \
	  ECO_GLOBAL_DB=$@ ECO_CHANGED_NETS=$(REVB)/eco/skew/changed_nets.txt ECO_WORK=$(REVB)/eco/skew >/dev/null \
	  || (tail -n 20 $(REVB_LOGS)/eco_revb_skew.log; false)

$(REVB_FINAL_INPUT): $(REVB)/eco/skew/eco_skew_global.odb $(addprefix $(REVB_SCRIPTS)/,route_copies.py edit.py first_metal.py held.py)
	$(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/route_copies.py RUN_LOG_NAME_STEM=eco_revb_skew_route \
	  ECO_LOG=$(REVB_LOGS)/eco_revb_skew_route.log ECO_GLOBAL_DB=$< ECO_CHANGED_NETS=$(REVB)/eco/skew/changed_nets.txt \
	  ECO_ROUTED_DB=$@ ECO_WORK=$(REVB)/eco/skew ECO_LIFTED_NETS= >/dev/null \
	  || (tail -n 20 $(REVB_LOGS)/eco_revb_skew_route.log; false)
else
REVB_FINAL_INPUT = $(REVB)/eco/eco_routed.odb
endif

$(REVB_RESULTS)/6_final.odb: $(REVB_FINAL_INPUT) $(REVB_SCRIPTS)/final.tcl $(SRAM_FAST_LIB)
	$(revb_orfs) run RUN_SCRIPT=$(REVB_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=eco_revb_final \
	  ECO_LOG=$(REVB_LOGS)/eco_revb_final.log ECO_ROUTED_DB=$< >/dev/null \
	  || (tail -n 20 $(REVB_LOGS)/eco_revb_final.log; false)
	cp $(REVB_BASE)/6_final.sdc $(REVB_RESULTS)/6_final.sdc
	cp $(REVB_SYNTH) $(REVB_RESULTS)/1_2_yosys.v

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	rm -f $(REVB_RESULTS)/6_1_merged.gds $@
	$(revb_orfs) do-gds

revb-topaz_slice: $(REVB_RESULTS)/6_final.gds
	@grep -h -E "^ECO netlist|^skew edits|^attempt|Number of violations|FLW-0993|^held nets|enclosures of revision A" $(REVB_LOGS)/eco_revb_global_route.log \
	  $(REVB_LOGS)/eco_revb_$(basename $(REVB_ROUTE)).log $(wildcard $(REVB_LOGS)/eco_revb_splice_held.log) \
	  $(if $(REVB_SKEW),$(REVB_LOGS)/eco_revb_skew.log $(REVB_LOGS)/eco_revb_skew_route.log) \
	  $(REVB_LOGS)/eco_revb_final.log | tail -n 12

# SIGN-OFF OF REVISION B
revb-signoff: $(REVB)/topaz_slice_$(ECO_REVISION).json $(REVB_RESULTS)/6_final.gds
	signoff run signoff/topaz_slice_$(ECO_REVISION).toml --out build/signoff_$(ECO_REVISION)_slice -j $(REVB_CORES) $(REVB_SIGNOFF_ARGS)

# SCAN SHIFT
# The chains are traced on the option's database, in which every register that
# the ECO renamed must stand on a chain, and then shifted through in simulation.
revb-scan-shift:
	@test -s $(REVB_RESULTS)/6_final.odb || { echo "revb-scan-shift: no $(REVB_RESULTS)/6_final.odb"; exit 1; }
	@test -s $(REVB)/place/register_names.txt || { echo "revb-scan-shift: no $(REVB)/place/register_names.txt"; exit 1; }
	mkdir -p $(REVB)/scan
	CHAIN_DB=$(REVB_RESULTS)/6_final.odb CHAIN_LIST=$(REVB)/scan/scan_chains.txt \
	  openroad -exit -no_splash -threads 1 scripts/views/scan_chains.tcl > $(REVB)/scan/scan_chains.log 2>&1 \
	  || { tail -n 5 $(REVB)/scan/scan_chains.log; exit 1; }
	@grep FLW-0987 $(REVB)/scan/scan_chains.log
	@awk 'NR == FNR { if (FNR > 1) { gsub(/\\/, "", $$3); chained[$$3] = 1 }; next } \
	  !($$2 in chained) { print "revb-scan-shift: " $$2 " is on no chain"; missing++ } \
	  END { print "revb-scan-shift: " FNR " renamed registers, " missing + 0 " on no chain"; exit missing > 0 }' \
	  $(REVB)/scan/scan_chains.txt $(REVB)/place/register_names.txt
	FLOW_VARIANT=$(ECO_REVISION) scripts/scan_shift/run.sh topaz_slice $(REVB_RESULTS)/6_final.odb $(REVB)/scan/scan_chains.txt

.PHONY: revb-synth revb-patch revb-estimate revb-topaz_slice revb-signoff revb-scan-shift
revb-synth: $(REVB_SYNTH)
revb-patch: $(REVB)/place/edits.json
revb-estimate: $(REVB)/eco/eco_global.odb
