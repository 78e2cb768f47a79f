# MAKE-LEVEL SETTINGS
FLOW_DIR ?= build/flow
THREADS ?= 8
CORE_SIZE ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

YOSYS = yosys -q
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
openroad_at = openroad -threads $(1) -no_splash -exit

# Thread count of each stage that writes a database. The clock tree stage's
# detailed placement and the routers give results that depend on the thread
# count (at 8 threads the clock tree mirrored one cell more than at 6, and
# global route ended 1.5 ps worse), so each stage has a pinned count,
# whatever THREADS says; THREADS sets only the sign-off run and the tools
# that write no stage database. Synthesis runs on one thread. Set a stage's
# count on the command line only for a trial. ECO round 1 ran at 8 threads
# up to final 9 and at 13 from final 10 on, as its routing takes most of its
# time and nothing runs beside it.
PLACE_THREADS ?= 8
CTS_THREADS ?= 6
GROUTE_THREADS ?= 8
DROUTE_THREADS ?= 12
ECO_THREADS ?= 13
ECO2_THREADS ?= 13
SWAP_THREADS ?= 13
FINAL_THREADS ?= 13
SIGNOFF_CONFIG = signoff/isopod_hmb.toml
