# CI
# The sign-off checks that read only the RTL run beside the flow, which is
# the longer side. The flow keeps its 8 threads (PLACE_THREADS) and the RTL checks
# take the other 7 of the 15 cores. Each side writes its own log, and both logs are
# printed in full when either side fails.
CI_OUT ?= build/signoff
CI_RTL_THREADS ?= 7
CI_RTL_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci-placed ci-early ci-rtl

ci-flow: place check check-fails

ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out $(CI_OUT)/early

# The two floorplan checks take about 15 s on one core each, so they run
# beside the early sign-off run once the placement is written.
ci-placed: ci-flow ci-early

# The frozen RTL and bench, then ECO round 3's patched copies of them
ci-rtl:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_RTL_THREADS) --only $(CI_RTL_CHECKS) --out $(CI_OUT)/ci
	$(MAKE) --no-print-directory eco-ci

ci:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-rtl; status=$$?; \
	  echo "ci: RTL side ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status \
	) > $(CI_OUT)/ci_rtl.log 2>&1 & rtl_job=$$!; \
	( $(MAKE) --no-print-directory --output-sync=target -j 3 ci-placed; status=$$?; \
	  echo "ci: flow side ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status \
	) > $(CI_OUT)/ci_flow.log 2>&1; flow=$$?; \
	wait $$rtl_job; rtl=$$?; \
	for side in flow rtl; do \
	  echo "==== $(CI_OUT)/ci_$$side.log"; \
	  if [ $$flow -ne 0 ] || [ $$rtl -ne 0 ]; then cat $(CI_OUT)/ci_$$side.log; else tail -n 20 $(CI_OUT)/ci_$$side.log; fi; \
	done; \
	exit $$(( flow || rtl ))
