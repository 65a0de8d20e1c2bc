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
	$(SIGNOFF) run signoff/phc_top.toml --only lock,design,bench,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/bench_top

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

# The routed pictures are drawn from each level's GDS.
pictures-routed:
	mkdir -p runs/pictures
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} flow/scripts/gds_picture.py \
	  --gds $(BUILD)/phc_slice/results/asap7/phc_slice/base/6_final.gds --top phc_slice \
	  --png runs/pictures/phc_slice_routed.png
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} flow/scripts/gds_picture.py \
	  --gds $(BUILD)/phc_top/results/asap7/phc_top/base/6_final.gds --top phc_top \
	  --png runs/pictures/phc_top_routed.png

# SCAN AND RESET CHECKS
# The scan check reads each level's latest database (6_final first) and its chain report.
.PHONY: scan-check scan-check-fault reset-check reset-check-fault

scan-check:
	python3 checks/scan/scan_shift.py phc_slice
	python3 checks/scan/scan_shift.py phc_top

scan-check-fault:
	mkdir -p $(BUILD)/checks_scan
	! python3 checks/scan/scan_shift.py phc_slice --fault cut --work $(BUILD)/checks_scan/phc_slice_cut > $(BUILD)/checks_scan/fault_cut.log
	grep '^chain .*FAIL, scan_out does not repeat scan_in$$' $(BUILD)/checks_scan/fault_cut.log
	! python3 checks/scan/scan_shift.py phc_slice --fault length --work $(BUILD)/checks_scan/phc_slice_length > $(BUILD)/checks_scan/fault_length.log
	grep '^chain  0 .*FAIL$$' $(BUILD)/checks_scan/fault_length.log

reset-check:
	python3 checks/reset/reset_x.py phc_slice
	python3 checks/reset/reset_x.py phc_top
	python3 checks/reset/reset_x.py phc_slice --netlist $(SLICE_FINAL_ODB)
	python3 checks/reset/reset_x.py phc_top --netlist $(TOP_FINAL_ODB) --slice-netlist $(SLICE_FINAL_ODB)

reset-check-fault:
	mkdir -p $(BUILD)/checks_scan/reset
	! python3 checks/reset/reset_x.py phc_slice --fault --work $(BUILD)/checks_scan/reset/phc_slice_fault > $(BUILD)/checks_scan/reset/fault_slice.log
	grep -m 1 '^X req_ready' $(BUILD)/checks_scan/reset/fault_slice.log
	! python3 checks/reset/reset_x.py phc_top --fault --work $(BUILD)/checks_scan/reset/phc_top_fault > $(BUILD)/checks_scan/reset/fault_top.log
	grep -m 1 '^X eng_rsp_valid' $(BUILD)/checks_scan/reset/fault_top.log

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the project's own checks.
.PHONY: signoff
signoff:
	bash tests/run_signoff.sh

# OWN TIMING CHECKS
# Targets that signoff does not measure, on the signoff runs' netlists and SPEF
# (build/signoff/phc_slice, build/signoff/phc_top) and on the routed databases. Every case of a
# target runs, and the target fails if any of them failed.
TIMING_CHECK = checks/timing/check
timing_cases = status=0; for args in $(1); do $(TIMING_CHECK) $$args || status=1; done; exit $$status

.PHONY: flat-timing port-skew hold-buffers slvt-share hold-buffers-b0 slvt-share-b0 b0-fit channel-check timing-checks-fault

flat-timing:
	$(call timing_cases,"flat_timing corner=slow" "flat_timing corner=fast")

port-skew:
	$(call timing_cases,"port_register_skew corner=slow" "port_register_skew corner=fast" "port_register_skew corner=typical")

hold-buffers:
	$(call timing_cases,"hold_buffers level=phc_slice" "hold_buffers level=phc_top")

slvt-share:
	$(call timing_cases,"slvt_share level=phc_slice" "slvt_share level=phc_top")

# The B0 revision of each level, against the same targets.
hold-buffers-b0:
	$(call timing_cases,"hold_buffers level=phc_slice variant=b0" "hold_buffers level=phc_top variant=b0")

slvt-share-b0:
	$(call timing_cases,"slvt_share level=phc_slice variant=b0" "slvt_share level=phc_top variant=b0")

b0-fit:
	$(call timing_cases,"b0_fit level=phc_slice" "b0_fit level=phc_top")

channel-check:
	$(TIMING_CHECK) channels odb=$(TOP_FINAL_ODB)

# Each check must fail on its bad input, and on the rule that the input breaks. The placed
# databases are read as they stand, so the target builds nothing.
PLACED_ESTIMATE = $(BUILD)/checks_timing/placed
PLACED_INPUTS = top_netlist=$(PLACED_ESTIMATE)/top.v slice_netlist=$(PLACED_ESTIMATE)/slice.v \
  top_spef=$(PLACED_ESTIMATE)/top.spef slice_spef=$(PLACED_ESTIMATE)/slice.spef

timing-checks-fault:
	mkdir -p $(BUILD)/checks_timing
	$(TIMING_CHECK) estimate_parasitics odb=$(SLICE_PLACED_ODB) out=$(PLACED_ESTIMATE)/slice
	$(TIMING_CHECK) estimate_parasitics odb=$(TOP_PLACED_ODB) out=$(PLACED_ESTIMATE)/top slice_views=$(SLICE_VIEWS)
	for case in \
	  "flat_timing $(PLACED_INPUTS) slices=3|FAIL flat_timing slow slices" \
	  "port_register_skew $(PLACED_INPUTS)|FAIL port_register_skew slow insertion delay" \
	  "hold_buffers level=phc_top odb=$(TOP_PLACED_ODB)|hold_buffers phc_top: FAIL (no clock tree" \
	  "slvt_share level=phc_top odb=$(TOP_PLACED_ODB) flavor=L|FAIL slvt_share phc_top share" \
	  "b0_fit level=phc_slice odb=$(SLICE_PLACED_ODB) spef=estimate|FAIL b0_fit phc_slice fast hold" \
	  "channels odb=$(SLICE_PLACED_ODB)|channels: FAIL (0 partitions"; do \
	  args=$${case%%|*}; expected=$${case#*|}; \
	  if $(TIMING_CHECK) $$args | tee $(BUILD)/checks_timing/fault.out; then \
	    echo "fault case passed: $$args"; exit 1; \
	  fi; \
	  grep -q -F -- "$$expected" $(BUILD)/checks_timing/fault.out || { echo "fault case failed elsewhere: $$args"; exit 1; }; \
	  echo "fault case failed as expected: $$args"; \
	done
