# MAKE-LEVEL SETTINGS
FLOW_DIR ?= build/flow
THREADS ?= 8
CORE_SIZE ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

YOSYS = yosys -q
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
openroad_at = openroad -threads $(1) -no_splash -exit

# Thread count of each backend stage. The clock tree stage's detailed
# placement and the routers give results that depend on the thread count
# (at 8 threads the clock tree mirrors one cell more than at 6, and global
# route ends 1.5 ps worse), so each stage keeps the count with which the
# signed-off database was built, whatever THREADS says. Even so, a rebuild
# of the clock tree at 6 threads from the same placement ended 0.1 um of
# wire length away from it (runs/clean_build.rst). Synthesis, floorplan,
# power grid and placement give the same database at 6 and 8 threads and
# follow THREADS. Set a stage's count on the command line only for a trial.
CTS_THREADS ?= 6
GROUTE_THREADS ?= 8
DROUTE_THREADS ?= 12
ECO_THREADS ?= 8
ECO2_THREADS ?= 13
SWAP_THREADS ?= 13
FINAL_THREADS ?= 13
SIGNOFF_CONFIG = signoff/isopod_hmb.toml
