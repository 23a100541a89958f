BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

# Each run is one model with some constants changed. The positive runs must
# end with no error. The negative runs must end with the error named, which
# shows that the check they remove a rule for can fail.

# POSITIVE RUNS
RUNS := bank_interface rmw_pipeline rmw_pipeline_stream

bank_interface.model := bank_interface
rmw_pipeline.model := rmw_pipeline

# Bank 0 holds enough credits to grant every cycle at the shortest read
# latency, which is the only way one bank can keep another waiting.
STREAM_SIZES := BANK0_GRANT=6 TABLE_SIZE=7 WORD_COUNT=1 CHAIN_LIMIT=2
rmw_pipeline_stream.model := rmw_pipeline
rmw_pipeline_stream.set := $(STREAM_SIZES) WAIT_BOUND=9

# NEGATIVE RUNS
NEGATIVE_RUNS := hold_from_read credit_at_read credit_reset_empty slice_released_first \
                 late_write chain_after_write chain_on_write_cycle key_without_bank \
                 no_chain_limit

hold_from_read.model := bank_interface
hold_from_read.set := HOLD_FROM_REQUEST=false
hold_from_read.expect := write lost an update

credit_at_read.model := bank_interface
credit_at_read.set := CREDIT_AT_WRITE=false
credit_at_read.expect := in-flight table overflow

credit_reset_empty.model := bank_interface
credit_reset_empty.set := CREDIT_RESET_FULL=false
credit_reset_empty.expect := credits conserved|credits come home

slice_released_first.model := bank_interface
slice_released_first.set := BANK_RELEASES_FIRST=false
slice_released_first.expect := request reached a bank side that is still in reset|credits conserved

late_write.model := bank_interface
late_write.set := WRITE_DELAY=7
late_write.expect := bank hold window expired

chain_after_write.model := rmw_pipeline
chain_after_write.set := CHAIN_NEEDS_WRITE_PENDING=false
chain_after_write.expect := write lost an update|write overwrote another word

chain_on_write_cycle.model := rmw_pipeline
chain_on_write_cycle.set := CHAIN_CHECKED_AT_PORT=false
chain_on_write_cycle.expect := write lost an update|write overwrote another word

key_without_bank.model := rmw_pipeline
key_without_bank.set := KEY_HAS_BANK_AND_ROW=false
key_without_bank.expect := write lost an update|write overwrote another word

# The bound is set far above the 9 cycles of the stream run, so a failure
# means the wait grows without limit rather than by a few cycles.
no_chain_limit.model := rmw_pipeline
no_chain_limit.set := $(STREAM_SIZES) OP_COUNT=1 CHAIN_LIMIT_ON=false WAIT_BOUND=40
no_chain_limit.expect := bank head waited past the bound

.PHONY: all negative model-negative clean tools FORCE
.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:

all: tools $(RUNS:%=$(BUILD)/%.pass)

negative: tools $(NEGATIVE_RUNS:%=$(BUILD)/%.fail)

model-negative: negative

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# MODEL SOURCE WITH CONSTANTS SET
# Regenerated on every call and replaced only when it changes, so a setting
# given on the command line takes effect without rebuilding the others.
$(BUILD)/%.m: $$($$*.model).m FORCE | $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: \)[^;]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: constant $$name not found in $<"; exit 1; }; \
	done
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# CHECKER
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	@rm -f $@
	@echo "model $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for\|not hit" $(BUILD)/$*.log; \
	  echo "model $* FAILED (exit $$status, 124 is the time limit), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
	@grep "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/  /"
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin FORCE
	@rm -f $@
	@echo "negative model $* ($($*.set))"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -v "cover" $(BUILD)/$*.log | grep -Eq "$($*.expect)"; then \
	  echo "negative model $* did not fail as expected (exit $$status), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
	@grep -v "cover" $(BUILD)/$*.log | grep -E "$($*.expect)" | head -1 | sed "s/^[[:space:]]*/  found: /"
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD)
