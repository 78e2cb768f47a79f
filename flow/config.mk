# MAKE-LEVEL SETTINGS
FLOW_DIR ?= build/flow
THREADS ?= 8
CORE_SIZE ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

YOSYS = yosys -q
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
SIGNOFF_CONFIG = signoff/isopod_hmb.toml
