FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 2
RUN_SECONDS ?= 900

REVB = build/revb
VARIANTS = revb_carry revb

# PATCHES
# The variants are the metal-only options: revb_carry carries change 2 alone and
# revb both changes. Every patch is applied with -p1 from the root of the copy,
# in the order listed. Change 1 touches only the arbiter and change 2 leaves it
# alone, so the two give the same text in either order, but change 1 always goes
# first. Each change's bench patch follows the RTL patches.
RTL_PATCHES_revb_carry = eco/revb/change2_carry_flag.patch
RTL_PATCHES_revb = eco/revb/change1_row_hit.patch eco/revb/change2_carry_flag.patch
tb_patches = $(patsubst eco/revb/%,eco/revb/tb_%,$(RTL_PATCHES_$(1)))

SOURCES = $(shell find rtl tb -type f)

.PHONY: bench copies describe clean FORCE
.SECONDARY:

bench:
	@failed=""; \
	for variant in $(VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$variant || failed="$$failed $$variant"; \
	done; \
	test -z "$$failed" || { echo "revb: bench failed on$$failed"; exit 1; }

copies: $(foreach variant,$(VARIANTS),$(REVB)/$(variant)/.patched)

describe: $(foreach variant,$(VARIANTS),$(REVB)/$(variant)/design.json $(REVB)/$(variant)/topaz_slice.json)

# PATCHED COPIES
# The patch list is kept beside the copy and written only when it changes, so that a
# bench patch added or removed also remakes the copy.
$(REVB)/%/patches.txt: FORCE
	@test -n "$(RTL_PATCHES_$*)" || { echo "revb: no variant $*"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_PATCHES_$*) $(call tb_patches,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patch must apply exactly (no fuzz). patch exits non-zero on a rejected hunk, a
# missing file or a file without hunks, and the copy is then left for inspection.
$(REVB)/%/.patched: $(REVB)/%/patches.txt $(SOURCES) $(sort $(wildcard eco/revb/*.patch))
	rm -rf $(@D)/rtl $(@D)/tb $@
	cp -r rtl tb $(@D)/
	@for patch in $$(cat $<); do \
	  echo "revb: $* <- $$patch"; \
	  patch -p1 -F0 -f -s --no-backup-if-mismatch -d $(@D) < $$patch \
	    || { echo "revb: $$patch does not apply to $(@D)"; exit 1; }; \
	done
	touch $@

copy-%: $(REVB)/%/.patched
	@echo "revb: $(REVB)/$*/rtl and $(REVB)/$*/tb are patched"

# DESCRIPTIONS
# The top's and the slice's design descriptions with rtl/ and tb/ taken from the
# copy. Paths stay relative to the project's root, and globs are left as written.
describe_copy = jq --arg copy $(REVB)/$* '(.files, .bench.files) |= map(sub("^(?<dir>rtl|tb)/"; "\($$copy)/\(.dir)/"))'

$(REVB)/%/design.json: design.json $(REVB)/%/.patched
	$(describe_copy) $< > $@.tmp
	mv $@.tmp $@

$(REVB)/%/topaz_slice.json: designs/topaz_slice.json $(REVB)/%/.patched
	$(describe_copy) $< > $@.tmp
	mv $@.tmp $@

# BENCH
# Verilator ignores specify blocks, so in the kit's clock gate model the delayed pins
# that $setuphold would drive are replaced by the pins themselves. The RTL uses the
# LVT gate, which is the same circuit as the RVT model.
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(REVB)/%/sim/clock_gate.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	{ sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' $<; \
	  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $< | \
	  sed -e 's/_ASAP7_75t_R /_ASAP7_75t_L /' -e '/^\s*specify/,/^\s*endspecify/d' \
	    -e '/wire delayed_/d' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g'; } > $@.tmp
	grep -q '^primitive altos_latch ' $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L ' $@.tmp
	mv $@.tmp $@

# The bench's main initial block becomes one coroutine of about 350,000 lines of C++,
# which takes gcc about 20 minutes at -O1 and under a minute at -O0. The runs are
# short, so the model is compiled at -O0.
$(REVB)/%/sim/obj/bench: $(REVB)/%/design.json $(REVB)/%/sim/clock_gate.v model/topaz_ref_model.sv
	rm -rf $(@D)
	@files=$$(jq -r '.files[], .bench.files[]' $<); \
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	  -j $(NUM_CORES) --top-module $$(jq -r .bench.top $<) --Mdir $(@D) -o bench \
	  $(REVB)/$*/sim/clock_gate.v $(REVB)/$*/tb/models/fakeregfile_64x64.sv \
	  $$(printf '%s\n' $$files | awk '!seen[$$0]++') > $(REVB)/$*/sim/verilate.log 2>&1 \
	  || { tail -n 20 $(REVB)/$*/sim/verilate.log; echo "revb: Verilator failed on $*"; exit 1; }
	$(MAKE) --no-print-directory -s -C $(@D) -f V$$(jq -r .bench.top $<).mk -j $(NUM_CORES) \
	  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > $(REVB)/$*/sim/compile.log 2>&1 \
	  || { tail -n 20 $(REVB)/$*/sim/compile.log; echo "revb: compile failed on $*"; exit 1; }
	test -x $@

# Revision B's own runs come after the revision A list.
REVB_RUNS_revb_carry = +test=carry_flag
REVB_RUNS_revb = +test=carry_flag +test=row_hit

# A run passes when it exits 0 and its last line before Verilator's own report is
# BENCH PASS, with no BENCH FAIL or %Error. A time-out is a failure. The
# workload run's sixteen traffic seeds take several minutes at -O0.
bench-%: $(REVB)/%/sim/obj/bench $(REVB)/%/design.json
	@design=$(REVB)/$*/design.json; logs=$(REVB)/$*/sim/logs; \
	rm -rf $$logs; mkdir -p $$logs; \
	jq -r '.bench.plusargs[]' $$design > $$logs/plusargs.txt; \
	printf '%s\n' $(REVB_RUNS_$*) >> $$logs/plusargs.txt; \
	period=$$(jq -r '.clocks[0].period_ns' $$design); \
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$$logs/$$name.log; \
	  timeout $(RUN_SECONDS) $< +verilator+seed+1 $$args +period_ns=$$period < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $* $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $* $$name: exit status $$status, last line '$$last', log $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < $$logs/plusargs.txt; \
	echo "bench $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

clean:
	rm -rf $(foreach variant,$(VARIANTS),$(REVB)/$(variant))

FORCE:
