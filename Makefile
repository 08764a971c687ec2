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
# Detailed routing is most of the run and runs alone, so it gets twelve
ROUTE_THREADS := 12
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -exit -no_init

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

SIGNOFF_CONFIG := signoff/homux.toml
# The whole run records its figures in runs/signoff.csv, and runs its checks twelve at a time
SIGNOFF_JOBS := 12

# The database that the floorplan, scan and BIST checks read, and the design description that the
# pipeline and reset checks read.
PLACED_DB := $(OUT)/5_place.odb
DESIGN := design.json

# Worst core_clk slack allowed after placement, with ideal clocks
PLACED_CORE_WNS := -0.43

.PHONY: all synth floorplan scan pdn place check-constraints check-floorplan check-floorplan-fault \
  early signoff signoff-ci check-em check-em-fault ir-map ir-map-fault check-scan-final check-bist-final test ci clean FORCE check-scan check-scan-fault check-bist check-bist-fault check-pipeline check-pipeline-fault xcheck xcheck-fault cts grt route eco final views gds images check-clocks check-trunks check-clocks-fault check-antenna-strict check-antenna-strict-fault sram-antenna-report \
  pinout check-pinout check-pinout-fault manifest port-timing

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
INPUTS_place := flow/place.tcl flow/sram_diodes.tcl flow/stitch.py flow/repair.tcl flow/settings.tcl constraints/func.sdc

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

# Clock trees, routing and GDS
INPUTS_cts := flow/cts.tcl flow/cts_shift.tcl flow/stage_report.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_grt := flow/grt.tcl flow/sram_diodes.tcl flow/trunk_stubs.tcl flow/stage_report.tcl flow/clock_slew_typ.tcl flow/settings.tcl constraints/func.sdc
INPUTS_route := flow/route.tcl flow/trunk_stubs.tcl flow/trunk_tapers.py flow/settings.tcl
INPUTS_eco := flow/extract.tcl flow/corner_spef.tcl flow/clock_slew_typ.tcl flow/eco.tcl flow/eco_route.tcl flow/trunk_stubs.tcl flow/trunk_tapers.py flow/stage_report.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_final := flow/final.tcl flow/corner_spef.tcl flow/final_timing.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_gds := flow/gds.py flow/fill.py flow/settings.tcl

DIE_SIZE := $(shell sed -n 's/^set die_size //p' flow/settings.tcl)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

# Clock trees, then setup and hold repair in both modes
cts: $(OUT)/6_cts.odb
$(OUT)/6_cts.odb: $(OUT)/5_place.odb $(STAMPS)/cts.md5
	@echo "cts: clock trees and repair"
	$(OPENROAD) -log $(LOGS)/6_1_cts.log flow/cts.tcl > /dev/null
	@echo "cts: shift-mode hold repair"
	$(OPENROAD) -log $(LOGS)/6_2_cts_shift.log flow/cts_shift.tcl > /dev/null
	@head -6 $(REPORTS)/6_1_cts_timing.txt

# Global routing and repair. The router stops on overflow, and the run stops with it.
grt: $(OUT)/7_grt.odb
$(OUT)/7_grt.odb: $(OUT)/6_cts.odb $(STAMPS)/grt.md5
	@echo "grt: global routing and repair"
	$(OPENROAD) -log $(LOGS)/7_grt.log flow/grt.tcl > /dev/null
	@grep -A9 "GRT-0096" $(LOGS)/7_grt.log | tail -10
	@head -6 $(REPORTS)/7_grt_timing.txt
	@grep -E "^(max slew|max capacitance|max fanout)|violations" $(REPORTS)/7_grt_electrical.txt || true
	@echo "grt: clock-pin slew at the typical corner and insertion, on the global routes"
	SOURCE_DB=7_grt.odb LIST=$(REPORTS)/7_grt_clock_slew.txt $(OPENROAD) -log $(LOGS)/7_grt_clock_slew.log \
	  flow/clock_slew_typ.tcl > $(LOGS)/7_grt_clock_slew.out 2>&1 || (tail -5 $(LOGS)/7_grt_clock_slew.out; false)
	@grep "^clock_slew_typ:" $(LOGS)/7_grt_clock_slew.log
	$(OPENROAD_PYTHON) scripts/clock_insertion.py $(OUT)/7_grt.odb > $(REPORTS)/7_grt_insertion.txt 2>&1 || true
	@grep -E "^(PASS|FAIL) (core|add|tx)_clk" $(REPORTS)/7_grt_insertion.txt

# Detailed routing, antennas and fill cells
route: $(OUT)/8_route.odb
$(OUT)/8_route.odb: $(OUT)/7_grt.odb $(STAMPS)/route.md5
	@echo "route: detailed routing"
	$(OPENROAD_ROUTE) -log $(LOGS)/8_route.log flow/route.tcl > /dev/null
	@grep -E "DRT-0199|ANT-0002" $(LOGS)/8_route.log | tail -3
	$(call trunk_tapers,8_route)

# The router's default-width tapers on the clock trunks, cut to trunk_taper_keep at each pin
define trunk_tapers
	@echo "$(1): clock trunk tapers"
	$(OPENROAD_PYTHON) flow/trunk_tapers.py $(OUT)/$(1).odb --threads $(THREADS) --report $(REPORTS)/$(1)_tapers.txt \
	  > $(LOGS)/$(1)_tapers.log 2>&1 || (tail -20 $(LOGS)/$(1)_tapers.log; false)
	@grep -E "^trunk_tapers: [0-9]+ segments" $(LOGS)/$(1)_tapers.log
endef

# Post-route repair on the extracted wires in each mode, then routing and antenna repair, in three
# rounds and a fourth for hold alone, so that no buffer of a setup repair speeds a path after it.
# Each round lists the clock nets whose pins slew past the target at the typical corner and
# strengthens them. With one repair round and a hold round, the first round's reroute left add
# setup failing by 1.46 ns (r23).
define eco_round
	@echo "eco $(2): extraction"
	SOURCE_DB=$(1).odb SPEF=$(1).spef $(OPENROAD) -log $(LOGS)/$(2)_extract.log flow/extract.tcl > /dev/null
	@echo "eco $(2): clock-pin slew at the typical corner"
	SOURCE_DB=$(1).odb SPEF=$(1).spef LIST=$(REPORTS)/$(2)_clock_slew.txt $(OPENROAD) -log $(LOGS)/$(2)_clock_slew.log \
	  flow/clock_slew_typ.tcl > $(LOGS)/$(2)_clock_slew.out 2>&1 || (tail -5 $(LOGS)/$(2)_clock_slew.out; false)
	@grep "^clock_slew_typ:" $(LOGS)/$(2)_clock_slew.log
	@echo "eco $(2): func repair"
	ROUND=$(3) $(4) STAGE=$(2) MODE=func SOURCE_DB=$(1).odb SPEF=$(1).spef CLOCK_LIST=$(REPORTS)/$(2)_clock_slew.txt \
	  $(OPENROAD) -log $(LOGS)/$(2)_func.log flow/eco.tcl > $(LOGS)/$(2)_func.out 2>&1 || (tail -5 $(LOGS)/$(2)_func.out; false)
	@head -6 $(REPORTS)/$(2)_func_before_timing.txt
	@echo "eco $(2): shift hold repair"
	ROUND=$(3) $(if $(4),REPAIR=hold) STAGE=$(2) MODE=shift SOURCE_DB=$(2)_func.odb SPEF=$(1).spef $(OPENROAD) -log $(LOGS)/$(2)_shift.log flow/eco.tcl > /dev/null
	@echo "eco $(2): routing and antennas"
	STAGE=$(2) $(OPENROAD_ROUTE) -log $(LOGS)/$(2)_route.log flow/eco_route.tcl > $(LOGS)/$(2)_route.out
	@grep -E "DRT-0199|ANT-0002" $(LOGS)/$(2)_route.log | tail -3
	$(call trunk_tapers,$(2))
endef

# ECO_ROUNDS=2 runs the timed rounds of r39 in place of the four default rounds: a setup round
# and a hold round, whose repairs time the nets that they make on their incremental global
# routes. On r38's detailed route they ended with every mode and corner met, but with one net
# over the fanout limit and one at its capacitance limit, so they are not yet the default.
ECO_ROUNDS ?= 4
ifeq ($(ECO_ROUNDS),2)
ECO_DB := 8_eco2.odb
eco: $(OUT)/8_eco2.odb
$(OUT)/8_eco.odb: $(OUT)/8_route.odb $(STAMPS)/eco.md5
	$(call eco_round,8_route,8_eco,1,REPAIR=setup)
$(OUT)/8_eco2.odb: $(OUT)/8_eco.odb $(STAMPS)/eco.md5
	$(call eco_round,8_eco,8_eco2,2,REPAIR=hold)
else
ECO_DB := 8_eco4.odb
eco: $(OUT)/8_eco4.odb
$(OUT)/8_eco.odb: $(OUT)/8_route.odb $(STAMPS)/eco.md5
	$(call eco_round,8_route,8_eco,1)
$(OUT)/8_eco2.odb: $(OUT)/8_eco.odb $(STAMPS)/eco.md5
	$(call eco_round,8_eco,8_eco2,2)
$(OUT)/8_eco3.odb: $(OUT)/8_eco2.odb $(STAMPS)/eco.md5
	$(call eco_round,8_eco2,8_eco3,3)
$(OUT)/8_eco4.odb: $(OUT)/8_eco3.odb $(STAMPS)/eco.md5
	$(call eco_round,8_eco3,8_eco4,4)
endif
export ECO_DB

# Final database, netlist, DEF and parasitics, then routed timing in each mode and corner
final: $(OUT)/final.odb
$(OUT)/final.odb: $(OUT)/$(ECO_DB) $(STAMPS)/final.md5
	@echo "final: views and extraction"
	$(OPENROAD) -log $(LOGS)/9_final.log flow/final.tcl > /dev/null
	@for mode in func shift; do for corner in slow fast; do \
	  echo "final: $$mode timing at $$corner"; \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(LOGS)/9_timing_$${mode}_$$corner.log flow/final_timing.tcl > /dev/null; \
	  grep -E "WNS" $(REPORTS)/final_$${mode}_$$corner.txt; \
	done; done

# Hand-off views: abstract, timing model and parasitics of each corner, netlist, and the
# constraints of each mode, with the GDS beside them
views: $(OUT)/views/homux_fast.lib
$(OUT)/views/homux_fast.lib: $(OUT)/final.odb flow/views.tcl
	@for corner in slow typ fast; do \
	  echo "views: $$corner"; \
	  CORNER=$$corner $(OPENROAD) -log $(LOGS)/11_views_$$corner.log flow/views.tcl > /dev/null; \
	done
	@echo "views: shift constraints"
	MODE=shift CORNER=slow $(OPENROAD) -log $(LOGS)/11_views_shift.log flow/views.tcl > /dev/null
	@ls $(OUT)/views

# Setup and hold margins of the add, line and SPI buses at their pads, a corner a session
port-timing: $(OUT)/final.odb
	@for corner in slow fast; do \
	  CORNER=$$corner $(OPENROAD) -log $(LOGS)/12_port_timing_$$corner.log flow/port_timing.tcl > /dev/null; \
	  cat $(REPORTS)/port_timing_$$corner.txt; \
	done

# Size and checksum of each handed-over file, for the release record
manifest: $(OUT)/final.gds $(OUT)/views/homux_fast.lib
	@cd $(OUT) && for file in final.gds views/*; do \
	  echo "$$file $$(stat -L -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done

# GDS with every cell's layout, the seal ring, and front-end and metal fill. The kit's filler script
# needs hours for Activ on a die of this size and leaves the routed rows short of metal, so
# flow/fill.py places the front-end fill, Metal1 in the plain fill cells and Metal2 to Metal5 over
# the rows, and the kit's script then fills the metals everywhere else.
gds: $(OUT)/final.gds
$(OUT)/final.gds: $(OUT)/final.odb $(STAMPS)/gds.md5
	@echo "gds: merging the cells' layouts"
	klayout -zz -r flow/gds.py -rd source=$(OUT)/final.def -rd target=$(OUT)/merged.gds \
	  > $(LOGS)/10_1_merge.log 2>&1 || (tail -20 $(LOGS)/10_1_merge.log; false)
	@echo "gds: seal ring"
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(OUT)/merged.gds -rd output=$(OUT)/sealed.gds > $(LOGS)/10_2_sealring.log 2>&1
	@echo "gds: Activ, GatPoly, Metal1 and row metal fill"
	klayout -zz -r flow/fill.py -rd source=$(OUT)/sealed.gds -rd target=$(OUT)/front_fill.gds \
	  > $(LOGS)/10_3_front_fill.log 2>&1 || (tail -20 $(LOGS)/10_3_front_fill.log; false)
	@grep -E "fill sites|after fill|% fill over" $(LOGS)/10_3_front_fill.log
	@echo "gds: metal fill"
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/filler.py -rd output_file=$@ -rd no_activ \
	  $(OUT)/front_fill.gds > $(LOGS)/10_4_metal_fill.log 2>&1

# Layout pictures
images: $(OUT)/placed.png $(OUT)/routed.png
$(OUT)/placed.def: $(OUT)/5_place.odb
	$(OPENROAD) <(echo "read_db $<; write_def $@") > /dev/null
$(OUT)/placed.gds: $(OUT)/placed.def flow/gds.py
	klayout -zz -r flow/gds.py -rd source=$< -rd target=$@ > $(LOGS)/placed_gds.log 2>&1
$(OUT)/placed.png: $(OUT)/placed.gds flow/image.py
	klayout -zz -r flow/image.py -rd source=$< -rd image=$@
$(OUT)/routed.png: $(OUT)/final.gds flow/image.py
	klayout -zz -r flow/image.py -rd source=$< -rd image=$@

# Clock insertion and trunk rule on the routed database. They are separate targets, so that a
# failing insertion check cannot stop the trunk check from running.
check-clocks: $(OUT)/final.odb
	$(OPENROAD_PYTHON) scripts/clock_insertion.py $(OUT)/final.odb

check-trunks: $(OUT)/final.odb
	$(OPENROAD_PYTHON) scripts/check_trunks.py $(OUT)/final.odb

# The same checks must fail against tighter limits
check-clocks-fault: $(OUT)/final.odb
	@if $(OPENROAD_PYTHON) scripts/clock_insertion.py $(OUT)/final.odb --limit 1.5 --tx-limit 1.5 > $(LOGS)/check_clocks_fault.log 2>&1; then \
	  echo "check-clocks-fault: a 1.5 ns insertion limit was not caught"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_clocks_fault.log; echo "check-clocks-fault: tight insertion limit caught"; \
	fi
	@if $(OPENROAD_PYTHON) scripts/check_trunks.py $(OUT)/final.odb --width-factor 3 > $(LOGS)/check_trunks_fault.log 2>&1; then \
	  echo "check-clocks-fault: a triple-width trunk rule was not caught"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_trunks_fault.log | head -3; echo "check-clocks-fault: triple-width rule caught"; \
	fi

# Pinout table for chip integration, from the pad table, the settings and the RTL top
pinout:
	python3 scripts/pinout.py

# Pinout table against the pads of the routed database
check-pinout: $(OUT)/final.odb
	$(OPENROAD_PYTHON) scripts/check_pinout.py $(OUT)/final.odb

# The same check must fail on a table with two adjacent add pads swapped, and on a line it cannot parse
check-pinout-fault: $(OUT)/final.odb
	@mkdir -p $(OUT)/fault $(LOGS)
	python3 scripts/pinout.py --swap 'add_data[0]' 'add_data[1]' --output $(OUT)/fault/pinout_swapped.rst
	@if $(OPENROAD_PYTHON) scripts/check_pinout.py $(OUT)/final.odb --table $(OUT)/fault/pinout_swapped.rst \
	  > $(LOGS)/check_pinout_swapped.log 2>&1; then \
	  echo "check-pinout-fault: the swapped pads were not caught"; exit 1; \
	else \
	  grep "^FAIL pad" $(LOGS)/check_pinout_swapped.log; \
	  [ "$$(grep -c -E '^FAIL pad [0-9]+ \(add_data\[[01]\],' $(LOGS)/check_pinout_swapped.log)" = 2 ] || \
	    { echo "check-pinout-fault: the check failed without naming both swapped pads"; exit 1; }; \
	  echo "check-pinout-fault: swapped pads caught"; \
	fi
	sed '0,/^     - ``sg13g2_IOPadIn``$$/s//     ``sg13g2_IOPadIn``/' doc/pinout.rst > $(OUT)/fault/pinout_broken.rst
	@if $(OPENROAD_PYTHON) scripts/check_pinout.py $(OUT)/final.odb --table $(OUT)/fault/pinout_broken.rst \
	  > $(LOGS)/check_pinout_broken.log 2>&1; then \
	  echo "check-pinout-fault: the broken table line was not caught"; exit 1; \
	else \
	  grep "cannot parse" $(LOGS)/check_pinout_broken.log || \
	    { echo "check-pinout-fault: the check failed without naming the broken line"; exit 1; }; \
	  echo "check-pinout-fault: broken table line caught"; \
	fi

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
check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD_PYTHON) scripts/check_floorplan.py

# The same check must fail on a macro moved off its place
check-floorplan-fault: $(OUT)/5_place.odb
	@mkdir -p $(OUT)/fault
	PLACED_DB=$(OUT)/5_place.odb FAULT_DB=$(OUT)/fault/moved_macro.odb $(OPENROAD_PYTHON) flow/move_macro.py
	@if PLACED_DB=$(OUT)/fault/moved_macro.odb $(OPENROAD_PYTHON) scripts/check_floorplan.py > $(LOGS)/check_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the moved macro was not caught"; exit 1; \
	else \
	  grep "FAIL" $(LOGS)/check_fault.log; echo "check-floorplan-fault: moved macro caught"; \
	fi

# Scan shift through every chain of the placed netlist
check-scan: $(OUT)/5_place.odb
	python3 scripts/scan_shift.py $(OUT)/5_place.odb $(REPORTS)/scan_chains.txt

# The same simulation must fail on a chain cut in a copy of the netlist
check-scan-fault: $(PLACED_DB)
	@if python3 scripts/scan_shift.py $(PLACED_DB) $(REPORTS)/scan_chains.txt --cut-chain 5 > $(LOGS)/check_scan_fault.log 2>&1; then \
	  echo "check-scan-fault: the cut chain was not caught"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_scan_fault.log; echo "check-scan-fault: cut chain caught"; \
	fi

# Memory BIST over SPI on the placed netlist
check-bist: $(OUT)/5_place.odb
	python3 scripts/netlist_bist.py $(OUT)/5_place.odb --out $(OUT)/netlist_bist

# The same run must fail on a broken SRAM
check-bist-fault: $(PLACED_DB)
	@mkdir -p $(LOGS)
	@if python3 scripts/netlist_bist.py $(PLACED_DB) --out $(OUT)/netlist_bist_fault --break-macro 5 > $(LOGS)/check_bist_fault.log 2>&1; then \
	  echo "check-bist-fault: the broken SRAM was not caught"; exit 1; \
	else \
	  grep "FAIL macro 5:" $(LOGS)/check_bist_fault.log && echo "check-bist-fault: broken SRAM caught"; \
	fi

# Read pipeline depth, five core clock cycles from read issue to the gearbox
check-pipeline:
	python3 scripts/pipeline_depth.py --design $(DESIGN) --out $(OUT)/pipeline_depth

# The same check must fail with one more register on the read address
check-pipeline-fault:
	@mkdir -p $(LOGS)
	@if python3 scripts/pipeline_depth.py --design $(DESIGN) --fault --out $(OUT)/pipeline_depth_fault > $(LOGS)/pipeline_depth_fault.log 2>&1; then \
	  echo "check-pipeline-fault: the extra address register was not caught"; exit 1; \
	else \
	  grep "^pipeline_depth: FAIL" $(LOGS)/pipeline_depth_fault.log; echo "check-pipeline-fault: extra address register caught"; \
	fi

# Four-state reset check of the RTL in Icarus
xcheck:
	python3 scripts/xcheck.py --design $(DESIGN) --out $(OUT)/xcheck

# The same check must fail when it looks before reset
xcheck-fault:
	@mkdir -p $(LOGS)
	@if python3 scripts/xcheck.py --design $(DESIGN) --out $(OUT)/xcheck_fault --check-before-reset > $(LOGS)/xcheck_fault.log 2>&1; then \
	  echo "xcheck-fault: unknown outputs before reset were not caught"; exit 1; \
	else \
	  tail -2 $(LOGS)/xcheck_fault.log; echo "xcheck-fault: unknown outputs caught"; \
	fi

# Sign-off
early: $(OUT)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_place.odb --out $(OUT)/early

# Supply electromigration and the IR map, from the current and voltage files of the whole run
SIGNOFF_IR := build/signoff/homux/ir
check-em:
	$(OPENROAD_PYTHON) scripts/em_report.py $(SIGNOFF_IR) --database $(OUT)/final.odb

ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_IR) $(REPORTS)/ir_map.png

# Both must fail on a corrupt input and on a tightened limit
# Antennas in the GDS by the kit's deck with a diode counted only from the metal that joins it,
# and every gate held to the without-diode limit, which the router's check and the sign-off cannot
# see across the SRAMs' edges
check-antenna-strict: $(OUT)/final.gds
	python3 scripts/antenna_strict.py $(OUT)/final.gds homux $(OUT)/antenna_strict --threads 3

check-antenna-strict-fault:
	@mkdir -p $(OUT)/antenna_fault $(LOGS)
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py --make-fault $(OUT)/antenna_fault/fault.gds
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py --make-fault-diode $(OUT)/antenna_fault/fault_diode.gds
	@for fault in fault fault_diode; do \
	  if python3 scripts/antenna_strict.py $(OUT)/antenna_fault/$$fault.gds antenna_fault $(OUT)/antenna_fault/$$fault --threads 1 \
	    > $(LOGS)/antenna_strict_$$fault.log 2>&1; then \
	    echo "check-antenna-strict-fault: the gate of $$fault.gds was not caught"; exit 1; \
	  fi; \
	  grep "^FAIL" $(LOGS)/antenna_strict_$$fault.log | head -1; \
	  grep -q "^FAIL Ant.b_Metal1: 1 markers" $(LOGS)/antenna_strict_$$fault.log || \
	    { echo "check-antenna-strict-fault: $$fault.gds failed without the Metal1 marker"; exit 1; }; \
	done
	@echo "check-antenna-strict-fault: a gate without a diode and a gate whose diode only Metal2 joins caught"

# Estimated strict antenna ratio of every driven SRAM input on the final database: a report of
# margins for the strict check, which alone judges
sram-antenna-report: $(OUT)/final.odb
	$(OPENROAD_PYTHON) scripts/sram_antenna_report.py $(OUT)/final.odb $(REPORTS)/sram_antenna.txt

# A copy of the database with one pad strap drawn 1 um wide must fail on that pad's strap line
EM_NARROW_PAD := g_pad_core_supply[4].u_pad_vdd
check-em-fault ir-map-fault:
	@mkdir -p $(LOGS) $(OUT)/em_fault
	@if $(OPENROAD_PYTHON) scripts/em_report.py tests/power/corrupt > $(LOGS)/em_corrupt.log 2>&1; then \
	  echo "check-em-fault: a corrupt current file was not caught"; exit 1; fi
	@if $(OPENROAD_PYTHON) scripts/em_report.py $(SIGNOFF_IR) --database $(OUT)/final.odb --limit-scale 0.001 > $(LOGS)/em_tight.log 2>&1; then \
	  echo "check-em-fault: a tightened limit was not caught"; exit 1; fi
	@$(OPENROAD_PYTHON) tests/power/narrow_strap.py $(OUT)/final.odb $(OUT)/em_fault/narrow_strap.odb '$(EM_NARROW_PAD)' 1.0 \
	  2>&1 | grep "^narrow_strap"
	@if $(OPENROAD_PYTHON) scripts/em_report.py $(SIGNOFF_IR) --database $(OUT)/em_fault/narrow_strap.odb > $(LOGS)/em_narrow.log 2>&1; then \
	  echo "check-em-fault: a pad strap drawn 1 um wide was not caught"; exit 1; fi
	@grep -F 'FAIL VDD pad strap of $(subst [,\[,$(subst ],\],$(EM_NARROW_PAD))):' $(LOGS)/em_narrow.log || \
	  { echo "check-em-fault: the report failed without a failing line for the strap of $(EM_NARROW_PAD)"; exit 1; }
	@rm -f $(OUT)/em_fault/narrow_strap.odb
	@if python3 scripts/ir_map.py tests/power/corrupt $(LOGS)/ir_map_corrupt.png > $(LOGS)/ir_corrupt.log 2>&1; then \
	  echo "ir-map-fault: a corrupt voltage file was not caught"; exit 1; fi
	@if python3 scripts/ir_map.py $(SIGNOFF_IR) $(LOGS)/ir_map_tight.png --drop-limit 0.001 > $(LOGS)/ir_tight.log 2>&1; then \
	  echo "ir-map-fault: a tightened drop limit was not caught"; exit 1; fi
	@echo "check-em-fault, ir-map-fault: corrupt inputs, tightened limits and a narrow pad strap caught"

# Scan shift and memory BIST on the final netlist
check-scan-final: $(OUT)/final.odb
	python3 scripts/scan_shift.py $(OUT)/final.odb $(REPORTS)/scan_chains.txt

check-bist-final: $(OUT)/final.odb
	python3 scripts/netlist_bist.py $(OUT)/final.odb --out $(OUT)/netlist_bist_final

# The whole sign-off from a clean checkout, and the project's own checks. The checks that read the
# layout run beside the sign-off, and those that read its supply analysis run after it. Every check
# runs, and the target fails if any of them failed.
LAYOUT_CHECKS := check-floorplan check-clocks check-trunks check-clocks-fault check-scan-final check-scan-fault \
  check-bist-final check-bist-fault check-pipeline check-pipeline-fault xcheck xcheck-fault \
  check-antenna-strict check-antenna-strict-fault
SUPPLY_CHECKS := check-em ir-map check-em-fault
signoff: $(OUT)/final.gds $(OUT)/views/homux_fast.lib
	@status=0; \
	$(MAKE) -k $(LAYOUT_CHECKS) > $(LOGS)/layout_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/layout_checks.log; \
	$(MAKE) -k $(SUPPLY_CHECKS) || status=1; \
	exit $$status

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

test:
	python3 -m pytest -q tests

# The bench and mutants run beside the flow, since neither needs the other
ci:
	$(MAKE) -j2 signoff-ci place
	$(MAKE) check-constraints early check-floorplan check-floorplan-fault check-scan check-bist check-bist-fault check-pipeline check-pipeline-fault xcheck xcheck-fault test

clean:
	rm -rf $(OUT)
