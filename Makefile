SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

-include flow/flow.mk

.PHONY: help lint model bench bench-slice mutants early early-slice early-top test ci signoff clean pictures

help:
	@echo "make test        CI set: bench, slice placement, early sign-off of both levels, floorplan check"
	@echo "make lint        Verilator lint of the whole RTL"
	@echo "make model       Murphi model check of the protocol and the slice pipeline (outside CI)"
	@echo "make bench       sign-off's lock, design and bench checks on the top"
	@echo "make slice-place top-place   flow through placement"

# LINT
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/phc_top.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module phc_top $(RTL_FILES) model/sram/*.sv

# MODEL CHECK
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/run_models.sh

# FUNCTION
bench:
	rm -rf $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/phc_top.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/bench_top

bench-slice:
	rm -rf $(BUILD)/signoff/bench_slice
	$(SIGNOFF) run signoff/phc_slice.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/bench_slice

mutants:
	rm -rf $(BUILD)/signoff/mutants_top
	$(SIGNOFF) run signoff/phc_top.toml --only mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants_top

# EARLY SIGN-OFF
early-slice: slice-place
	rm -rf $(BUILD)/signoff/early_slice
	$(SIGNOFF) run signoff/phc_slice.toml --early $(SLICE_PLACED_ODB) -j $(NUM_CORES) --out $(BUILD)/signoff/early_slice

early-top: top-synth
	rm -rf $(BUILD)/signoff/early_top
	$(SIGNOFF) run signoff/phc_top.toml --early $(TOP_SYNTH_NETLIST) -j $(NUM_CORES) --out $(BUILD)/signoff/early_top

early: early-slice early-top

# CI SET
test:
	bash tests/run_ci_checks.sh

ci: test

clean:
	rm -rf $(BUILD)/*

# LAYOUT PICTURES
# The committed pictures in runs/pictures come from this target.
PICTURE_LEVELS ?= phc_slice phc_top

pictures:
	mkdir -p $(BUILD)/pictures runs/pictures
	for level in $(PICTURE_LEVELS); do \
	  PICTURE_ODB=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb PICTURE_BOXES=$(BUILD)/pictures/$$level.boxes \
	    openroad -no_splash -exit flow/scripts/dump_outlines.tcl > $(BUILD)/pictures/$$level.log; \
	  PICTURE_BOXES=$(BUILD)/pictures/$$level.boxes PICTURE_PNG=runs/pictures/$${level}_placed.png \
	    $${PYTHON_EXE:-python3} flow/scripts/layout_picture.py; \
	done
