# HOMUX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OUT := build/flow
LOGS := $(OUT)/logs
STAMPS := $(OUT)/stamps
REPORTS := $(OUT)/reports
export OUT

# Every tool run is held to four threads, because the machine is shared
THREADS := 4
OPENROAD := openroad -threads $(THREADS) -exit -no_init
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

SIGNOFF_CONFIG := signoff/homux.toml

# Worst core_clk slack allowed after placement, with ideal clocks
PLACED_CORE_WNS := -0.43

.PHONY: all synth floorplan scan pdn place check-constraints check-floorplan check-floorplan-fault \
  early signoff-ci test ci clean FORCE

all: place

# Content stamps. A stage reruns when the text of one of its inputs changes, not when a
# checkout merely touches the file.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

INPUTS_synth := $(RTL_FILES) flow/synth.tcl flow/settings.tcl
INPUTS_floorplan := flow/floorplan.tcl flow/pads.py flow/macros.py flow/pad_ring.tsv flow/settings.tcl
INPUTS_scan := flow/scan.tcl flow/settings.tcl
INPUTS_pdn := flow/pdn.tcl flow/settings.tcl
INPUTS_place := flow/place.tcl flow/stitch.py flow/repair.tcl flow/settings.tcl constraints/func.sdc

# Synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(STAMPS)/synth.md5
	@echo "synth: yosys on $(words $(RTL_FILES)) files"
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@python3 flow/count_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# Floorplan, pad ring and macros
floorplan: $(OUT)/2_floorplan.odb
$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(STAMPS)/floorplan.md5
	@echo "floorplan: die, rows and tracks"
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl > /dev/null
	@echo "floorplan: pad ring"
	$(OPENROAD_PYTHON) flow/pads.py > $(LOGS)/2_2_pads.log 2>&1 || (tail -20 $(LOGS)/2_2_pads.log; false)
	@echo "floorplan: macros"
	$(OPENROAD_PYTHON) flow/macros.py > $(LOGS)/2_3_macros.log 2>&1 || (tail -20 $(LOGS)/2_3_macros.log; false)
	cp $(OUT)/2_3_macros.odb $@

# Scan flops
scan: $(OUT)/3_scan.odb
$(OUT)/3_scan.odb: $(OUT)/2_floorplan.odb $(STAMPS)/scan.md5
	@echo "scan: flop replacement"
	$(OPENROAD) -log $(LOGS)/3_scan.log flow/scan.tcl > /dev/null

# Power grid
pdn: $(OUT)/4_pdn.odb
$(OUT)/4_pdn.odb: $(OUT)/3_scan.odb $(STAMPS)/pdn.md5
	@echo "pdn: ring, straps and SRAM grids"
	$(OPENROAD) -log $(LOGS)/4_pdn.log flow/pdn.tcl > /dev/null
	@! grep -E "^\[(ERROR|WARNING) PSM" $(LOGS)/4_pdn.log

# Placement, scan stitching and repair
place: $(OUT)/5_place.odb
$(OUT)/5_place.odb: $(OUT)/4_pdn.odb $(STAMPS)/place.md5
	@echo "place: global placement"
	$(OPENROAD) -log $(LOGS)/5_1_global.log flow/place.tcl > /dev/null
	@echo "place: scan stitching"
	$(OPENROAD_PYTHON) flow/stitch.py > $(LOGS)/5_2_stitch.log 2>&1 || (tail -20 $(LOGS)/5_2_stitch.log; false)
	@echo "place: repair and legalization"
	$(OPENROAD) -log $(LOGS)/5_3_repair.log flow/repair.tcl > /dev/null
	@head -4 $(REPORTS)/5_place_timing.txt
	@awk '$$1 == "core_clk" && $$3 < $(PLACED_CORE_WNS) { print "place: core_clk WNS " $$3 " ns misses the placed target of $(PLACED_CORE_WNS) ns"; exit 1 }' \
	  $(REPORTS)/5_place_timing.txt

# Constraints on the placed design, in both modes
check-constraints: $(OUT)/5_place.odb
	@for mode in func shift; do \
	  echo "check-constraints: $$mode"; \
	  MODE=$$mode $(OPENROAD) -log $(LOGS)/check_$$mode.log flow/check_constraints.tcl > /dev/null \
	    || (grep -E "FAIL|problems" $(LOGS)/check_$$mode.log; false); \
	  if grep -E "\[(WARNING|ERROR) STA-[0-9]+\]" $(LOGS)/check_$$mode.log; then \
	    echo "check-constraints: $$mode constraints name objects that do not exist"; exit 1; \
	  fi; \
	  grep -E "^(accepted|crossing|open supply|$$mode:)" $(LOGS)/check_$$mode.log; \
	done

# Floorplan and scan targets
check-floorplan: $(OUT)/5_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py

# The same check must fail on a macro moved off its place
check-floorplan-fault: $(OUT)/5_place.odb
	@mkdir -p $(OUT)/fault
	PLACED_DB=$(OUT)/5_place.odb FAULT_DB=$(OUT)/fault/moved_macro.odb $(OPENROAD_PYTHON) flow/move_macro.py
	@if PLACED_DB=$(OUT)/fault/moved_macro.odb $(OPENROAD_PYTHON) scripts/check_floorplan.py > $(LOGS)/check_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the moved macro was not caught"; exit 1; \
	else \
	  grep "FAIL" $(LOGS)/check_fault.log; echo "check-floorplan-fault: moved macro caught"; \
	fi

# Sign-off
early: $(OUT)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_place.odb --out $(OUT)/early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

test:
	python3 -m pytest -q tests

# The bench and mutants run beside the flow, since neither needs the other
ci:
	$(MAKE) -j2 signoff-ci place
	$(MAKE) check-constraints early check-floorplan check-floorplan-fault test

clean:
	rm -rf $(OUT)
