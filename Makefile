include flow/config.mk
export FLOW_DIR THREADS CORE_SIZE RTL_FILES

SYNTH_INPUTS = flow/synth.tcl flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/settings.tcl flow/libraries.tcl \
  constraints/isopod_hmb_func.sdc $(FLOW_DIR)/synth.v
PDN_INPUTS = flow/pdn.tcl flow/settings.tcl flow/libraries.tcl $(FLOW_DIR)/floorplan.odb
PLACE_INPUTS = flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl flow/settings.tcl flow/libraries.tcl \
  constraints/isopod_hmb_func.sdc $(FLOW_DIR)/pdn.odb
BACKEND = flow/settings.tcl flow/backend_settings.tcl flow/corners.tcl flow/timing_setup.tcl flow/report.tcl \
  constraints/isopod_hmb_func.sdc
CTS_INPUTS = flow/cts.tcl flow/cts_mirror.tcl $(BACKEND) $(FLOW_DIR)/place.odb
GROUTE_INPUTS = flow/groute.tcl flow/groute_route.tcl flow/groute_common.tcl flow/crossing_hold.tcl $(BACKEND) $(FLOW_DIR)/cts.odb
DROUTE_INPUTS = flow/droute.tcl $(BACKEND) $(FLOW_DIR)/groute.odb
ECO_SCRIPTS = flow/eco.tcl flow/eco_round.tcl flow/eco_repeaters.tcl flow/eco_route.tcl flow/eco_access.tcl flow/eco_extract.tcl flow/crossing_hold.tcl $(BACKEND)
ECO_INPUTS = $(ECO_SCRIPTS) $(FLOW_DIR)/droute.odb
ECO2_INPUTS = $(ECO_SCRIPTS) flow/eco_fixes.tcl $(FLOW_DIR)/eco.odb
SWAP_INPUTS = flow/eco_swap.tcl flow/crossing_hold.tcl $(BACKEND) $(FLOW_DIR)/eco2.odb
FINAL_INPUTS = flow/final.tcl $(BACKEND) $(FLOW_DIR)/swap.odb
GDS_INPUTS = flow/stream.py $(FLOW_DIR)/final.odb
CONGESTION_INPUTS = flow/congestion.tcl flow/settings.tcl $(FLOW_DIR)/place.odb
IMAGE_INPUTS = flow/image.tcl flow/image.py flow/report.tcl $(FLOW_DIR)/place.odb
FINAL_IMAGE_INPUTS = flow/image.tcl flow/image.py flow/report.tcl $(FLOW_DIR)/final.odb

.DELETE_ON_ERROR:
.PRECIOUS: $(FLOW_DIR)/%.hash

.PHONY: synth floorplan pdn place cts groute droute eco eco2 swap final gds signoff signoff-frozen own-checks own-checks-fail congestion image final-image bank-paths ci ci-flow check check-fails early model clean-flow FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
droute: $(FLOW_DIR)/droute.odb
eco: $(FLOW_DIR)/eco.odb
eco2: $(FLOW_DIR)/eco2.odb
swap: $(FLOW_DIR)/swap.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
congestion: $(FLOW_DIR)/place_congestion.rpt
image: $(FLOW_DIR)/place.png
final-image: $(FLOW_DIR)/final.png


# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates:
# each stamp holds a hash of its inputs and is rewritten only when it differs.
$(FLOW_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(CORE_SIZE)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth.hash: $(SYNTH_INPUTS)
$(FLOW_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/pdn.hash: $(PDN_INPUTS)
$(FLOW_DIR)/place.hash: $(PLACE_INPUTS)
$(FLOW_DIR)/cts.hash: $(CTS_INPUTS)
$(FLOW_DIR)/groute.hash: $(GROUTE_INPUTS)
$(FLOW_DIR)/droute.hash: $(DROUTE_INPUTS)
$(FLOW_DIR)/eco.hash: $(ECO_INPUTS)
$(FLOW_DIR)/eco2.hash: $(ECO2_INPUTS)
$(FLOW_DIR)/swap.hash: $(SWAP_INPUTS)
$(FLOW_DIR)/final.hash: $(FINAL_INPUTS)
$(FLOW_DIR)/gds.hash: $(GDS_INPUTS)
$(FLOW_DIR)/congestion.hash: $(CONGESTION_INPUTS)
$(FLOW_DIR)/image.hash: $(IMAGE_INPUTS)
$(FLOW_DIR)/final_image.hash: $(FINAL_IMAGE_INPUTS)

# STAGES
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@date +%s > $(FLOW_DIR)/synth.start
	$(YOSYS) -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area|sequential" $(FLOW_DIR)/synth_stat.txt; cat $(FLOW_DIR)/synth_flops.txt
	@echo "synth $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/synth.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	@date +%s > $(FLOW_DIR)/floorplan.start
	$(call openroad_at,$(PLACE_THREADS)) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	@echo "floorplan $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/floorplan.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	@date +%s > $(FLOW_DIR)/pdn.start
	$(call openroad_at,$(PLACE_THREADS)) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null
	@echo "pdn $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/pdn.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	@date +%s > $(FLOW_DIR)/place.start
	$(call openroad_at,$(PLACE_THREADS)) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	@! grep -E "STA-(0366|0471)|not found" $(FLOW_DIR)/place.log || { echo "constraints name objects that do not exist"; exit 1; }
	@echo "place $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/place.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	@date +%s > $(FLOW_DIR)/cts.start
	$(call openroad_at,$(CTS_THREADS)) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null
	$(call openroad_at,$(CTS_THREADS)) -log $(FLOW_DIR)/cts_mirror.log flow/cts_mirror.tcl > /dev/null
	@echo "cts $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/cts.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.hash
	@date +%s > $(FLOW_DIR)/groute.start
	@rm -f $(FLOW_DIR)/groute.odb $(FLOW_DIR)/groute_rounds.txt
	@for round in 1 2 3; do \
	  echo "groute round $$round"; \
	  GROUTE_ROUND=$$round $(call openroad_at,$(GROUTE_THREADS)) -log $(FLOW_DIR)/groute_repair$$round.log flow/groute.tcl > /dev/null || exit 1; \
	  GROUTE_ROUND=$$round $(call openroad_at,$(GROUTE_THREADS)) -log $(FLOW_DIR)/groute_route$$round.log flow/groute_route.tcl > /dev/null || exit 1; \
	  grep "^GROUTE" $(FLOW_DIR)/groute_route$$round.log; \
	  test -f $(FLOW_DIR)/groute.odb && break; \
	done; test -f $(FLOW_DIR)/groute.odb
	@echo "groute $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/groute.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/droute.odb: $(FLOW_DIR)/droute.hash
	@date +%s > $(FLOW_DIR)/droute.start
	$(call openroad_at,$(DROUTE_THREADS)) -log $(FLOW_DIR)/droute.log flow/droute.tcl > /dev/null
	@echo "droute $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/droute.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

# ECO rounds: $(1) is the round, $(2) its name, $(3) its thread count. A try
# that the router stops on a pin without access point is followed by the
# next (flow/eco_route.tcl). A try 1 that ends with violations is followed
# by a try 2 that starts from its routed database and reroutes the nets
# around them. Try 3 routes every wire from the guides, and follows a try 2
# that ends with violations and any try that fails otherwise. Only a failed
# try 3 stops the stage.
define eco_round
	@date +%s > $(FLOW_DIR)/$(2).start
	ECO_ROUND=$(1) $(call openroad_at,$(3)) -log $(FLOW_DIR)/$(2)_extract.log flow/eco_extract.tcl > /dev/null
	ECO_ROUND=$(1) $(call openroad_at,$(3)) -log $(FLOW_DIR)/$(2).log flow/eco.tcl > /dev/null
	@rm -f $(FLOW_DIR)/$(2)_retry.txt $(FLOW_DIR)/$(2).odb
	@try=1; after=; while :; do \
	  if ECO_ROUND=$(1) ECO_TRY=$$try ECO_AFTER=$$after $(call openroad_at,$(3)) -log $(FLOW_DIR)/$(2)_route_$$try.log flow/eco_route.tcl > /dev/null; then \
	    test -f $(FLOW_DIR)/$(2).odb && break; fi; \
	  rm -f $(FLOW_DIR)/$(2).odb; \
	  if [ $$try = 3 ]; then echo "ECO route try 3 failed: see $(FLOW_DIR)/$(2)_route_3.log"; exit 1; fi; \
	  if grep -q "DRT-1231\] Pin " $(FLOW_DIR)/$(2)_route_$$try.log; then \
	    grep -o "DRT-1231\] Pin [^ ]*" $(FLOW_DIR)/$(2)_route_$$try.log | cut -d" " -f3 >> $(FLOW_DIR)/$(2)_retry.txt; \
	    echo "ECO route try $$try stopped on a pin without access point; trying again"; after=; try=$$((try + 1)); \
	  elif grep -q "^ECO ROUTE try $$try left" $(FLOW_DIR)/$(2)_route_$$try.log && [ $$try = 1 ]; then \
	    echo "ECO route try 1 left violations; try 2 reroutes the nets around them"; after=1; try=2; \
	  elif grep -q "^ECO ROUTE try $$try left" $(FLOW_DIR)/$(2)_route_$$try.log; then \
	    echo "ECO route try $$try left violations; try 3 routes every wire"; after=; try=3; \
	  else \
	    echo "ECO route try $$try failed (see $(FLOW_DIR)/$(2)_route_$$try.log); try 3 routes every wire"; after=; try=3; \
	  fi; \
	done
	@echo "$(2) $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/$(2).start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt
endef

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call eco_round,1,eco,$(ECO_THREADS))

# Round 2 routed every wire at once up to final 10, after both rounds' first
# tries on final 4's database stopped on DRT-1231 at pins of cells that the
# repair had not touched (runs/final_5.rst). With one site kept clear beside
# new and changed cells it takes the same tries as round 1.
$(FLOW_DIR)/eco2.odb: $(FLOW_DIR)/eco2.hash
	$(call eco_round,2,eco2,$(ECO2_THREADS))

# Threshold-voltage swaps on the routed database, with no route change
$(FLOW_DIR)/swap.odb: $(FLOW_DIR)/swap.hash
	@date +%s > $(FLOW_DIR)/swap.start
	$(call openroad_at,$(SWAP_THREADS)) -log $(FLOW_DIR)/swap.log flow/eco_swap.tcl > /dev/null
	@grep "^SWAP" $(FLOW_DIR)/swap.log
	@echo "swap $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/swap.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	@date +%s > $(FLOW_DIR)/final.start
	$(call openroad_at,$(FINAL_THREADS)) -log $(FLOW_DIR)/final.log flow/final.tcl > /dev/null
	@echo "final $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/final.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash
	$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/stream.log

$(FLOW_DIR)/place_congestion.rpt: $(FLOW_DIR)/congestion.hash
	@date +%s > $(FLOW_DIR)/congestion.start
	$(OPENROAD) -log $(FLOW_DIR)/congestion.log flow/congestion.tcl > /dev/null
	@touch $@
	@echo "congestion $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/congestion.start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

$(FLOW_DIR)/place.png: $(FLOW_DIR)/image.hash
	$(OPENROAD) -log $(FLOW_DIR)/image.log flow/image.tcl > /dev/null
	$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/place_boxes.tsv $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final_image.hash
	STAGE=final $(OPENROAD) -log $(FLOW_DIR)/final_image.log flow/image.tcl > /dev/null
	$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/final_boxes.tsv $@

# Worst slack of each hit pipeline stage in each bank
bank-paths: $(FLOW_DIR)/place.odb
	STAGE=place $(OPENROAD) flow/bank_paths.tcl > /dev/null; status=$$?; cat $(FLOW_DIR)/place_bank_paths.rpt; exit $$status

# SIGN-OFF
# The whole sign-off run in both modes, then our own checks of the final
# database. Misses listed in signoff/pending leave the verdict open.
SIGNOFF_OUT = build/signoff/isopod_hmb
SIGNOFF_OWN_DIR ?= build/own
export SIGNOFF_OWN_DIR

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=

# The signed-off layout is final 14's database with ECO round 3 (eco/eco.mk)
signoff: eco-signoff

# Final 14's database as it was signed off, before ECO round 3
signoff-frozen: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/signoff_run.log 2>&1; \
	  status=$$?; tail -n 80 build/signoff_run.log; \
	  OWN_THREADS=4 scripts/own_checks; own=$$?; \
	  exit $$(( status || own ))

# Scan shift, four-state reset, Vt share, outline and bank hit paths
own-checks: $(FLOW_DIR)/final.odb
	OWN_THREADS=4 scripts/own_checks

# Each of those checks must fail on a bad input made from the final database
own-checks-fail: $(FLOW_DIR)/final.odb
	OWN_THREADS=4 scripts/own_checks_fail

# CHECKS
# The placed design and the flow settings against the floorplan and scan targets
check: $(FLOW_DIR)/place.odb
	$(OPENROAD) checks/floorplan_check.tcl

# The same check must fail on a settings file that breaks the targets
check-fails: $(FLOW_DIR)/place.odb
	@if CHECK_SETTINGS=checks/bad_settings.tcl $(OPENROAD) checks/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad input"; exit 1; \
	else \
	  echo "floorplan check failed on the bad input, as it must"; \
	fi

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out build/signoff/early

model:
	$(MAKE) -C protocol

clean-flow:
	rm -rf $(FLOW_DIR)

include flow/ci.mk
include flow/handoff.mk
include eco/eco.mk
