# ECO ROUND 3
# The RTL mends of the AHB slave and the core reset release, as a patch on
# the frozen design's swap-stage database. The frozen RTL and flow stay as
# they are, so that make rebuilds that database; the patched RTL and bench
# are copies under ECO_DIR, and the ECO has its own sign-off configuration.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG = signoff/isopod_hmb_eco.toml
ECO_SIGNOFF_OUT = build/signoff/isopod_hmb_eco
ECO_OWN_DIR ?= build/own_eco
ECO_THREADS_3 ?= 13
# The endpoints whose logic the mends change
ECO_TARGETS = port:ahb_hresp port:ahb_hreadyout 'pin:u_ahb_slave.error_q$$_DFF_P_/D' \
  'pin:u_ahb_slave.u_core_sync.meta$$_DFF_P_/D' 'pin:u_core_reset.meta$$_DFF_PN0_/RESETN' \
  'pin:u_core_reset.synced$$_DFF_PN0_/RESETN'

.PHONY: eco-sources eco-synth eco-patch eco-route eco-final eco-gds eco-signoff eco-own-checks eco-ci eco-handoff

eco-sources: $(ECO_DIR)/src.done
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/eco3_placed.odb
eco-route: $(ECO_DIR)/eco3.odb
eco-final: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(ECO_TARGETS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.hash: eco/rtl.patch eco/tb.patch eco/design_json.py $(RTL_FILES) $(wildcard tb/*) design.json
$(ECO_RTL_FILES): $(ECO_DIR)/src.done ;
$(ECO_DIR)/synth.hash: $(ECO_RTL_FILES) flow/synth.tcl flow/settings.tcl
$(ECO_DIR)/cones.hash: eco/cones.py $(ECO_DIR)/synth.v
$(ECO_DIR)/patch.hash: eco/patch.tcl $(ECO_DIR)/cones.tcl $(BACKEND) flow/crossing_hold.tcl \
  $(FLOW_DIR)/swap.odb $(FLOW_DIR)/eco2.guide $(FLOW_DIR)/eco2_after.spef
# ECO round 2 writes its route guides and extracted parasitics beside its database
$(FLOW_DIR)/eco2.guide $(FLOW_DIR)/eco2_after.spef: $(FLOW_DIR)/eco2.odb ;
$(ECO_DIR)/route.hash: eco/route.tcl flow/eco_access.tcl $(ECO_DIR)/eco3_placed.odb
$(ECO_DIR)/final.hash: eco/final.tcl $(ECO_DIR)/eco3.odb
$(ECO_DIR)/gds.hash: flow/stream.py $(ECO_DIR)/final.odb

# Patched copies of the RTL and the bench
$(ECO_DIR)/src.done: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_SRC)/design.json
	@touch $@

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -l $(ECO_DIR)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(ECO_DIR)/synth_stat.txt; cat $(ECO_DIR)/synth_flops.txt

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.hash
	python3 eco/cones.py $(ECO_DIR)/synth.v $@ $(ECO_TARGETS)

$(ECO_DIR)/eco3_placed.odb: $(ECO_DIR)/patch.hash
	@date +%s > $(ECO_DIR)/patch.start
	ECO_DIR=$(ECO_DIR) $(call openroad_at,$(ECO_THREADS_3)) -log $(ECO_DIR)/patch.log eco/patch.tcl > /dev/null
	@grep "^ECO" $(ECO_DIR)/patch.log
	@echo "eco3 patch $$(( $$(date +%s) - $$(cat $(ECO_DIR)/patch.start) )) s" | tee -a $(ECO_DIR)/runtimes.txt

$(ECO_DIR)/eco3.odb: $(ECO_DIR)/route.hash
	@date +%s > $(ECO_DIR)/route.start
	ECO_DIR=$(ECO_DIR) $(call openroad_at,$(ECO_THREADS_3)) -log $(ECO_DIR)/route.log eco/route.tcl > /dev/null
	@grep "^ECO" $(ECO_DIR)/route.log
	@echo "eco3 route $$(( $$(date +%s) - $$(cat $(ECO_DIR)/route.start) )) s" | tee -a $(ECO_DIR)/runtimes.txt

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.hash
	ECO_DIR=$(ECO_DIR) $(call openroad_at,$(FINAL_THREADS)) -log $(ECO_DIR)/final.log eco/final.tcl > /dev/null
	cp $(FLOW_DIR)/scan_chains.tsv $(FLOW_DIR)/floorplan.odb $(ECO_DIR)/

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.hash
	$(PYTHON_EXE) flow/stream.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/stream.log

# Sign-off of the patched layout, then our own checks of it. The frozen
# check compares the patched layout with final 14's signed-off database,
# which the flow's final stage writes from the same swap-stage database.
eco-signoff: $(ECO_DIR)/final.gds $(FLOW_DIR)/final.odb
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > build/signoff_eco_run.log 2>&1; \
	  status=$$?; tail -n 80 build/signoff_eco_run.log; \
	  FLOW_DIR=$(ECO_DIR) SIGNOFF_OWN_DIR=$(ECO_OWN_DIR) OWN_THREADS=4 scripts/own_checks; own=$$?; \
	  exit $$(( status || own ))

eco-own-checks: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) SIGNOFF_OWN_DIR=$(ECO_OWN_DIR) OWN_THREADS=4 scripts/own_checks

# The patched RTL and bench, for CI
eco-ci: $(ECO_DIR)/src.done
	signoff run $(ECO_CONFIG) -j $(CI_RTL_THREADS) --only lock,design,bench --out $(CI_OUT)/ci_eco

# Hand-off views of the patched layout, their top check and flat timing
eco-handoff: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory handoff handoff-check handoff-flat HANDOFF_DB=$(ECO_DIR)/final.odb HANDOFF_DIR=$(ECO_DIR)/handoff
