BUILD := ../build/protocol
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur
CC := cc

# CHECKS
CHECKS := message message_wb2 pipeline_throttle pipeline_arbitration pipeline_peer

message_MODEL := hmb_message.m
message_CONSTANTS :=

message_wb2_MODEL := hmb_message.m
message_wb2_CONSTANTS := WB_LINES=2 DEADLOCK_CHECK=false

pipeline_throttle_MODEL := hmb_pipeline.m
pipeline_throttle_CONSTANTS := HITS=false X_LIMIT=DEPTH STARVATION=false AGE_MAX=URGENT

pipeline_arbitration_MODEL := hmb_pipeline.m
pipeline_arbitration_CONSTANTS :=

pipeline_peer_MODEL := hmb_pipeline.m
pipeline_peer_CONSTANTS := PEER_WORK=true URGENT=4 GAP=3 RESP_BOUND=8 WORK_BOUND=7 AGE_MAX=9 LATENCY=false

# COUNTEREXAMPLES
# Each turns one rule off and must end in the named error.
COUNTEREXAMPLES := victim_hold wb_hold park_first lost_error \
                   margin throttle_next close_at_fill reservation

victim_hold_MODEL := hmb_message.m
victim_hold_CONSTANTS := VICTIM_HOLD=false
victim_hold_EXPECT := a host read never overtakes a dirty victim not yet read out

wb_hold_MODEL := hmb_message.m
wb_hold_CONSTANTS := WB_HOLD=false
wb_hold_EXPECT := a host read of a line never overtakes its pending write-back

park_first_MODEL := hmb_message.m
park_first_CONSTANTS := PARK_FIRST=false
park_first_EXPECT := same-port requests to one line take effect in acceptance order

lost_error_MODEL := hmb_message.m
lost_error_CONSTANTS := LOST_IS_ERROR=true
lost_error_EXPECT := read that waited through a failed write-back gets old data

margin_MODEL := hmb_pipeline.m
margin_CONSTANTS := $(pipeline_throttle_CONSTANTS) MARGIN=PORTS+2 DEPTH=6
margin_EXPECT := park queue overflow

throttle_next_MODEL := hmb_pipeline.m
throttle_next_CONSTANTS := $(pipeline_throttle_CONSTANTS) THROTTLE_NEXT=false
throttle_next_EXPECT := park queue overflow

close_at_fill_MODEL := hmb_pipeline.m
close_at_fill_CONSTANTS := $(pipeline_throttle_CONSTANTS) CLOSE_AT_FILL=false
close_at_fill_EXPECT := merged read left in a retiring MSHR

reservation_MODEL := hmb_pipeline.m
reservation_CONSTANTS := RESERVATION=false RESP_BOUND=20 WORK_BOUND=20 AGE_MAX=21
reservation_EXPECT := responding work starved

# RULES
.PHONY: all counterexamples clean
.SECONDEXPANSION:
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.pass)
	@for check in $(CHECKS); do \
	  printf '%-22s %s\n' $$check "$$(grep -h 'states, .* rules fired' $(BUILD)/$$check.log | tr -s ' \t' ' ')"; \
	done

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.cx)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$($$*_MODEL) set_constants.sh Makefile | $(BUILD)
	./set_constants.sh $($*_MODEL) $@ $($*_CONSTANTS)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --colour off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	@echo "checking $*"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  touch $@; \
	else \
	  grep -v '^[[:space:]]*thread [0-9]*:' $(BUILD)/$*.log | tail -n 60; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

$(BUILD)/%.cx: $(BUILD)/%.bin
	rm -f $@
	@echo "reproducing $*"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: no counterexample found"; exit 1; \
	fi
	@grep -q "$($*_EXPECT)" $(BUILD)/$*.log || { echo "$*: ended without the expected error"; exit 1; }
	@printf '%-22s %s after %s steps\n' $* "$($*_EXPECT)" $$(($$(grep -c 'fired\.$$' $(BUILD)/$*.log) - 1))
	touch $@

clean:
	rm -rf $(BUILD)
