# HAND-OFF VIEWS
# Every view comes from one database, the final one unless HANDOFF_DB names
# another. Its extraction and GDS are looked for beside it. A database that
# is not routed gets placement estimates, and one from before the clock tree
# ideal clocks.
HANDOFF_DB ?= $(FLOW_DIR)/final.odb
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_SPEF ?= $(HANDOFF_DB:.odb=.spef)
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SETUP = flow/handoff_setup.tcl flow/settings.tcl flow/backend_settings.tcl $(HANDOFF_DB) $(wildcard $(HANDOFF_SPEF))
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_SPEF)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isopod_hmb_%.spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/isopod_hmb.gds $(HANDOFF_DIR)/isopod_hmb.lef $(HANDOFF_DIR)/isopod_hmb_pins.txt \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isopod_hmb_%.lib) $(HANDOFF_DIR)/isopod_hmb.v $(HANDOFF_SPEFS) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/isopod_hmb_%.sdc)

.PHONY: handoff handoff-check handoff-check-fails handoff-flat

handoff: $(HANDOFF_VIEWS)

# One OpenROAD session: $(1) names its log, $(2) is the script, $(3) more variables
define handoff_session
@mkdir -p $(HANDOFF_DIR)
@date +%s > $(HANDOFF_DIR)/$(1).start
@echo "handoff $(1) from $(HANDOFF_DB)"
@$(HANDOFF_ENV) $(3) $(OPENROAD) -log $(HANDOFF_DIR)/$(1).log $(2) > /dev/null || { tail -n 20 $(HANDOFF_DIR)/$(1).log; exit 1; }
@grep -E "^(LEF|PINS|VIEW) " $(HANDOFF_DIR)/$(1).log || true
@echo "handoff $(1) $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/$(1).start) )) s" | tee -a $(HANDOFF_DIR)/runtimes.txt
endef

$(HANDOFF_DIR)/isopod_hmb.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/isopod_hmb.lef: flow/handoff_lef.tcl flow/settings.tcl $(HANDOFF_DB)
	$(call handoff_session,lef,flow/handoff_lef.tcl)

$(HANDOFF_DIR)/isopod_hmb_pins.txt: flow/handoff_pins.tcl flow/settings.tcl $(HANDOFF_DB) $(HANDOFF_DIR)/isopod_hmb.lef
	$(call handoff_session,pins,flow/handoff_pins.tcl)

$(HANDOFF_DIR)/isopod_hmb.v $(HANDOFF_SPEFS) &: flow/handoff_netlist.tcl $(HANDOFF_SETUP)
	$(call handoff_session,netlist,flow/handoff_netlist.tcl)

$(HANDOFF_DIR)/isopod_hmb_%.sdc: flow/handoff_sdc.tcl flow/corners.tcl constraints/isopod_hmb_%.sdc $(HANDOFF_SETUP)
	$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$*)

$(HANDOFF_DIR)/isopod_hmb_%.lib: flow/handoff_lib.tcl constraints/isopod_hmb_views.sdc constraints/isopod_hmb_func.sdc $(HANDOFF_SETUP)
	$(call handoff_session,lib_$*,flow/handoff_lib.tcl,HANDOFF_CORNER=$*)

# One corner a session, and one session at a time, since each loads the
# whole design
$(HANDOFF_DIR)/isopod_hmb_TT.lib: | $(HANDOFF_DIR)/isopod_hmb_SS.lib
$(HANDOFF_DIR)/isopod_hmb_FF.lib: | $(HANDOFF_DIR)/isopod_hmb_TT.lib

# TOP-LEVEL CHECK
# The block's LEF and each Liberty view placed in a top of its own and timed
# for setup and hold, one corner a session
handoff-check: $(HANDOFF_DIR)/isopod_hmb.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/isopod_hmb_%.lib)
	@date +%s > $(HANDOFF_DIR)/top.start
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/top_$$corner; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_CORNER=$$corner \
	    $(OPENROAD) -log $(HANDOFF_DIR)/top_$$corner/top.log flow/handoff_top.tcl > /dev/null || status=1; \
	  grep -E "^TOP|^Error" $(HANDOFF_DIR)/top_$$corner/top.log; \
	  grep -qE "^TOP PASS" $(HANDOFF_DIR)/top_$$corner/top.log || status=1; \
	done; \
	echo "handoff top $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/top.start) )) s" | tee -a $(HANDOFF_DIR)/runtimes.txt; \
	exit $$status

# FLAT TIMING
# The hand-off netlist, SPEF and SDC timed in a fresh session, one corner and
# mode a session, with none of the flow's databases read
handoff-flat: $(HANDOFF_DIR)/isopod_hmb.v $(HANDOFF_SPEFS) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/isopod_hmb_%.sdc)
	@date +%s > $(HANDOFF_DIR)/flat.start
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/flat; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FLAT_CORNER=$$corner HANDOFF_FLAT_MODE=$$mode \
	    $(OPENROAD) -log $(HANDOFF_DIR)/flat/flat_$${mode}_$$corner.log flow/handoff_flat.tcl > /dev/null || status=1; \
	  grep -E "^FLAT|^Error" $(HANDOFF_DIR)/flat/flat_$${mode}_$$corner.log; \
	  grep -qE "^FLAT PASS" $(HANDOFF_DIR)/flat/flat_$${mode}_$$corner.log || status=1; \
	done; done; \
	echo "handoff flat $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/flat.start) )) s" | tee -a $(HANDOFF_DIR)/runtimes.txt; \
	exit $$status

# The same check, and the abstract and pin order checks, must fail on an
# abstract with a pin deleted and on one with half its height, the top check
# on a fast view whose inputs need 1 ns of hold and on one whose east outputs
# change 300 ps earlier than the block's, and the flat check on a SPEF with
# one net taken out.
# The top check on a damaged fast view: $(1) names the damage (the view is
# $(1)_FF.lib in the damaged folder), $(2) says what it does, $(3) is the
# finding that must be in the log, $(4) names it in the verdict
define damaged_fast_view
@if cmp -s $(HANDOFF_DIR)/isopod_hmb_FF.lib $(HANDOFF_DAMAGED)/$(1)_FF.lib; then echo "$(1): the damage was not made"; exit 1; fi
@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_CORNER=FF HANDOFF_TOP_LIB=$(HANDOFF_DAMAGED)/$(1)_FF.lib \
  HANDOFF_TOP_DIR=$(HANDOFF_DAMAGED)/top_$(1) \
  $(OPENROAD) -log $(HANDOFF_DAMAGED)/top_$(1).log flow/handoff_top.tcl > /dev/null; then \
  echo "$(1): the top check passed a view whose $(2)"; exit 1; fi
@grep -E "^TOP timing:" $(HANDOFF_DAMAGED)/top_$(1).log | head -n 4
@grep -E "^TOP (FAIL|PASS)" $(HANDOFF_DAMAGED)/top_$(1).log
@if ! grep -qE "^$(3)" $(HANDOFF_DAMAGED)/top_$(1).log; then \
  echo "$(1): the top check failed, but not on $(4)"; exit 1; fi
@echo "$(1): the top check failed on $(4) at FF, as it must"
endef

HANDOFF_DAMAGED = $(HANDOFF_DIR)/damaged
handoff-check-fails: $(HANDOFF_DIR)/isopod_hmb.lef $(HANDOFF_DIR)/isopod_hmb_SS.lib $(HANDOFF_DIR)/isopod_hmb_FF.lib \
  $(HANDOFF_DIR)/isopod_hmb.v $(HANDOFF_DIR)/isopod_hmb_SS.spef $(HANDOFF_DIR)/isopod_hmb_func.sdc
	@mkdir -p $(HANDOFF_DAMAGED)
	awk '/^  PIN rsp2_valid$$/ {skip = 1} !skip {print} /^  END rsp2_valid$$/ {skip = 0}' $< > $(HANDOFF_DAMAGED)/no_pin.lef
	sed -E 's/^(  SIZE [0-9.]+ BY ).*/\191.8 ;/' $< > $(HANDOFF_DAMAGED)/half_height.lef
	@for damage in no_pin half_height; do \
	  lef=$(HANDOFF_DAMAGED)/$$damage.lef; \
	  if cmp -s $< $$lef; then echo "$$damage: the damage was not made"; exit 1; fi; \
	  if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_LEF=$$lef HANDOFF_TOP_DIR=$(HANDOFF_DAMAGED)/top_$$damage \
	    $(OPENROAD) -log $(HANDOFF_DAMAGED)/top_$$damage.log flow/handoff_top.tcl > /dev/null; then \
	    echo "$$damage: the top check passed a damaged abstract"; exit 1; fi; \
	  grep -E "^TOP (views|placement|pins):" $(HANDOFF_DAMAGED)/top_$$damage.log | head -n 3; \
	  grep -E "^TOP (FAIL|PASS)" $(HANDOFF_DAMAGED)/top_$$damage.log; \
	  if ! grep -qE "^TOP (views|placement|pins):" $(HANDOFF_DAMAGED)/top_$$damage.log; then \
	    echo "$$damage: the top check failed, but not on the abstract"; exit 1; fi; \
	  if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DAMAGED) HANDOFF_LEF=$$lef \
	    $(OPENROAD) -log $(HANDOFF_DAMAGED)/lef_$$damage.log flow/handoff_lef.tcl > /dev/null; then \
	    echo "$$damage: the abstract check passed a damaged abstract"; exit 1; fi; \
	  grep -E "^LEF FAIL" $(HANDOFF_DAMAGED)/lef_$$damage.log | head -n 1; \
	  if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DAMAGED) HANDOFF_LEF=$$lef \
	    $(OPENROAD) -log $(HANDOFF_DAMAGED)/pins_$$damage.log flow/handoff_pins.tcl > /dev/null; then \
	    echo "$$damage: the pin order check passed a damaged abstract"; exit 1; fi; \
	  grep -E "^PINS FAIL" $(HANDOFF_DAMAGED)/pins_$$damage.log | head -n 1; \
	  echo "$$damage: every check failed on the damaged abstract, as it must"; \
	done
	awk '/timing_type : hold_rising;/ {hold = 1} hold && /values\(/ {sub(/values\("[^"]*"\)/, "values(\"1000.0\")")} hold && /^      }$$/ {hold = 0} {print}' \
	  $(HANDOFF_DIR)/isopod_hmb_FF.lib > $(HANDOFF_DAMAGED)/long_hold_FF.lib
	$(call damaged_fast_view,long_hold,inputs need 1 ns of hold,TOP timing: .* hold budget,hold)
	awk '/^    pin\(/ {east = ($$0 ~ /^    pin\("rsp/)} /^        cell_(rise|fall)\(/ {arc = east} \
	  arc && /^          values\(/ {n = split($$0, v, /"/); split(v[2], x, ","); line = ""; \
	    for (i = 1; i <= length(x); i++) line = line (i > 1 ? "," : "") sprintf("%.5f", x[i] - 300); \
	    $$0 = "          values(\"" line "\");"; arc = 0} {print}' \
	  $(HANDOFF_DIR)/isopod_hmb_FF.lib > $(HANDOFF_DAMAGED)/short_output_FF.lib
	$(call damaged_fast_view,short_output,east outputs change 300 ps early,TOP timing: the east ports miss their hold budget,east hold)
	awk '/^\*D_NET / && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF_DIR)/isopod_hmb_SS.spef > $(HANDOFF_DAMAGED)/one_net_less_SS.spef
	@if cmp -s $(HANDOFF_DIR)/isopod_hmb_SS.spef $(HANDOFF_DAMAGED)/one_net_less_SS.spef; then echo "one_net_less: the damage was not made"; exit 1; fi
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FLAT_CORNER=SS HANDOFF_FLAT_SPEF=$(HANDOFF_DAMAGED)/one_net_less_SS.spef \
	  $(OPENROAD) -log $(HANDOFF_DAMAGED)/flat_one_net_less.log flow/handoff_flat.tcl > /dev/null; then \
	  echo "one_net_less: the flat check passed a SPEF with a net taken out"; exit 1; fi
	@grep -E "^FLAT (parasitics|FAIL|PASS)" $(HANDOFF_DAMAGED)/flat_one_net_less.log
	@if ! grep -qE "^FLAT parasitics: 1 drivers with loads and without parasitics" $(HANDOFF_DAMAGED)/flat_one_net_less.log; then \
	  echo "one_net_less: the flat check failed, but not on the missing net"; exit 1; fi
	@echo "one_net_less: the flat check failed on the missing net, as it must"
