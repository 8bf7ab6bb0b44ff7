# Erding-SFP flow

DESIGN := erding_sfp
F ?= 4
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
SDC_FILE ?= constraints/$(DESIGN).flow.sdc
SDC_SOURCES := $(wildcard constraints/$(DESIGN).*.sdc)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# HOLD_CLOCK_NETS=1 routes the signal nets anew with the clock nets held as special nets in a
# session of their own, and ECO_HOLD_CLOCK_NETS does so for the ECO alone (runs/clock_freeze.rst)
HOLD_CLOCK_NETS ?= 0
ECO_HOLD_CLOCK_NETS ?= $(HOLD_CLOCK_NETS)
export DESIGN BUILD_DIR THREADS SDC_FILE RTL_FILES HOLD_CLOCK_NETS
export FOOTPRINT_COLUMNS := $(F)

SHELL := /bin/bash
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
VIEWS := $(BUILD_DIR)/views
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD_DIR))
# A whole sign-off run peaks near 43 GB at 4 jobs, so its job count is set apart from THREADS
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

.PHONY: synth floorplan scan slices global-place place check-global-place check-floorplan early clean FORCE
.PHONY: cts global-route clock-route clock-trim route eco vt-trim final views gds lef liberty netlist spef sdc

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
slices: $(BUILD_DIR)/4_slices.odb
global-place: $(BUILD_DIR)/5_1_global_place.odb
place: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.png
cts: $(BUILD_DIR)/6_cts.odb $(REPORTS)/6_cts_clocks_slow.txt $(REPORTS)/6_cts_clocks_fast.txt
global-route: $(BUILD_DIR)/7_1_global_route.odb
clock-route: $(BUILD_DIR)/7_1_clock_wires.odb
clock-trim: $(BUILD_DIR)/7_1_clock_route.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_2_eco.odb
vt-trim: $(BUILD_DIR)/7_3_vt_trim.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
views: gds lef liberty netlist spef sdc
gds: $(BUILD_DIR)/final.gds
lef: $(VIEWS)/$(DESIGN).lef
liberty: $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
netlist: $(VIEWS)/$(DESIGN).v
spef: $(VIEWS)/$(DESIGN).spef
sdc: $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc

# Rewrite a stage's checksum file only when the content of its inputs changes,
# so that make redoes a stage for new content and never for a new date alone
define checksum
	@mkdir -p $(STAMPS) $(LOGS) $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call checksum,F=$(F),flow/setup.tcl flow/synth.tcl $(RTL_FILES))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	@echo "Synthesis at FOOTPRINT_COLUMNS=$(F)"
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_stat.txt

# Floorplan, macros, pins, taps and power grid
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/synth.v FORCE
	$(call checksum,,$(BUILD_DIR)/synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@echo "Floorplan"
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# Scan flop swap
$(STAMPS)/scan.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call checksum,,$(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/scan.tcl)

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sum
	@echo "Scan flop swap"
	$(OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }

# Bank slices
$(STAMPS)/slices.sum: $(BUILD_DIR)/3_scan.odb FORCE
	$(call checksum,,$(BUILD_DIR)/3_scan.odb flow/setup.tcl flow/slices.tcl)

$(BUILD_DIR)/4_slices.odb: $(STAMPS)/slices.sum
	@echo "Bank slices"
	$(OPENROAD) flow/slices.tcl > $(LOGS)/4_slices.log 2>&1 || { tail -20 $(LOGS)/4_slices.log; exit 1; }

# Global placement and scan stitching
$(STAMPS)/global_place.sum: $(BUILD_DIR)/4_slices.odb FORCE
	$(call checksum,,$(BUILD_DIR)/4_slices.odb $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/global_place.tcl flow/spares.tcl flow/chains.tcl)

$(BUILD_DIR)/5_1_global_place.odb: $(STAMPS)/global_place.sum
	@echo "Global placement"
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/5_1_global_place.log 2>&1 || { tail -20 $(LOGS)/5_1_global_place.log; exit 1; }

# Repair and detailed placement
$(STAMPS)/place.sum: $(BUILD_DIR)/5_1_global_place.odb FORCE
	$(call checksum,,$(BUILD_DIR)/5_1_global_place.odb $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/place.tcl flow/layout_boxes.tcl)

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.sum
	@echo "Placement"
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/5_place_summary.txt

# Layout picture
$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd boxes=$(BUILD_DIR)/5_place.boxes -rd image=$@ \
	  > $(LOGS)/5_place_image.log 2>&1 || { tail -20 $(LOGS)/5_place_image.log; exit 1; }

# Clock trees, timing repair and legalization
$(STAMPS)/cts.sum: $(BUILD_DIR)/5_place.odb FORCE
	$(call checksum,,$(BUILD_DIR)/5_place.odb $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/clock.tcl flow/scan_reorder.tcl)

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.sum
	@echo "Clock trees"
	$(OPENROAD) flow/clock.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -20 $(LOGS)/6_cts.log; exit 1; }
	@cat $(REPORTS)/6_cts_summary.txt

# Clock figures, one corner a session
CLOCK_SKEW_LIMIT ?= 120
TAP_ADVANCE_RANGE ?= 10 40
$(REPORTS)/6_cts_clocks_%.txt: $(BUILD_DIR)/6_cts.odb flow/clock_report.tcl
	TIMING_CORNER=$* CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) TAP_ADVANCE_RANGE="$(TAP_ADVANCE_RANGE)" \
	  $(OPENROAD) flow/clock_report.tcl > $(LOGS)/6_cts_clocks_$*.log 2>&1; status=$$?; \
	  grep -E "insertion|ahead|FAIL|Clock report" $(LOGS)/6_cts_clocks_$*.log | tee $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# Clock figures of the final database on its extracted parasitics, one corner a session
.PHONY: check-clocks
check-clocks: $(VIEWS)/$(DESIGN).spef
	@status=0; for corner in slow fast; do \
	  CLOCK_DB=$(or $(CHECK_DB),$(BUILD_DIR)/final.odb) CLOCK_SPEF=$(VIEWS)/$(DESIGN).spef TIMING_CORNER=$$corner \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) TAP_ADVANCE_RANGE="$(TAP_ADVANCE_RANGE)" \
	    $(OPENROAD) flow/clock_report.tcl > $(LOGS)/check_clocks_$$corner.log 2>&1 || status=1; \
	  grep -E "insertion|ahead|FAIL|Clock report" $(LOGS)/check_clocks_$$corner.log; \
	  tail -1 $(LOGS)/check_clocks_$$corner.log | grep -q "^Clock report passed" || status=1; \
	done; exit $$status

# Global routing and fill
$(STAMPS)/global_route.sum: $(BUILD_DIR)/6_cts.odb FORCE
	$(call checksum,,$(BUILD_DIR)/6_cts.odb $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/global_route.tcl)

$(BUILD_DIR)/7_1_global_route.odb: $(STAMPS)/global_route.sum
	@echo "Global routing"
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/7_1_global_route.log 2>&1 || { tail -20 $(LOGS)/7_1_global_route.log; exit 1; }

# Clock routing, with the signal nets routed around the clock wires and set aside for the routing stage
$(STAMPS)/clock_route.sum: $(BUILD_DIR)/7_1_global_route.odb FORCE
	$(call checksum,,$(BUILD_DIR)/7_1_global_route.odb $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/wires.tcl flow/clock_route.tcl)

$(BUILD_DIR)/7_1_clock_wires.odb: $(STAMPS)/clock_route.sum
	@echo "Clock routing"
	$(OPENROAD) flow/clock_route.tcl > $(LOGS)/7_1_clock_route.log 2>&1 || { tail -20 $(LOGS)/7_1_clock_route.log; exit 1; }
	@grep -E "done in|Routing" $(LOGS)/7_1_clock_route.log

# Trims of macro taps and port-register clock drivers on the routed clock wires
$(STAMPS)/clock_trim.sum: $(BUILD_DIR)/7_1_clock_wires.odb FORCE
	$(call checksum,,$(BUILD_DIR)/7_1_clock_wires.odb $(BUILD_DIR)/7_1_clock_wires.spef $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/wires.tcl flow/held_route.tcl flow/clock_trim.tcl)

$(BUILD_DIR)/7_1_clock_route.odb: $(STAMPS)/clock_trim.sum
	@echo "Clock trims"
	$(OPENROAD) flow/clock_trim.tcl > $(LOGS)/7_1_clock_trim.log 2>&1 || { tail -20 $(LOGS)/7_1_clock_trim.log; exit 1; }
	@grep -E "done in|ahead|after the mean|Trimmed|left as it is" $(LOGS)/7_1_clock_trim.log

# Detailed routing
$(STAMPS)/route.sum: $(BUILD_DIR)/7_1_clock_route.odb FORCE
	$(call checksum,HOLD_CLOCK_NETS=$(HOLD_CLOCK_NETS),$(BUILD_DIR)/7_1_clock_route.odb $(BUILD_DIR)/7_1_signal_wires.odb $(BUILD_DIR)/7_1_signal_wires.guide $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/wires.tcl flow/held_route.tcl flow/detail_route.tcl)

$(BUILD_DIR)/7_route.odb: $(STAMPS)/route.sum
	@echo "Detailed routing"
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; exit 1; }

# Timing ECO on the routed database
$(STAMPS)/eco.sum: $(BUILD_DIR)/7_route.odb FORCE
	$(call checksum,HOLD_CLOCK_NETS=$(ECO_HOLD_CLOCK_NETS),$(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/wires.tcl flow/held_route.tcl flow/eco.tcl)

$(BUILD_DIR)/7_2_eco.odb: $(STAMPS)/eco.sum
	@echo "Timing ECO"
	HOLD_CLOCK_NETS=$(ECO_HOLD_CLOCK_NETS) ECO_LOG=$(LOGS)/7_2_eco.log $(OPENROAD) flow/eco.tcl > $(LOGS)/7_2_eco.log 2>&1 || { tail -20 $(LOGS)/7_2_eco.log; exit 1; }
	@cat $(REPORTS)/7_2_eco_summary.txt

# Setup trim by Vt swaps on the routed ECO
$(STAMPS)/vt_trim.sum: $(BUILD_DIR)/7_2_eco.odb FORCE
	$(call checksum,,$(BUILD_DIR)/7_2_eco.odb $(BUILD_DIR)/7_2_eco.spef $(SDC_SOURCES) flow/setup.tcl flow/wire_rc.tcl flow/vt_trim.tcl)

$(BUILD_DIR)/7_3_vt_trim.odb: $(STAMPS)/vt_trim.sum
	@echo "Vt trim"
	$(OPENROAD) flow/vt_trim.tcl > $(LOGS)/7_3_vt_trim.log 2>&1 || { tail -20 $(LOGS)/7_3_vt_trim.log; exit 1; }
	@cat $(REPORTS)/7_3_vt_trim_summary.txt

# Bad input for the Vt trim: the ECO database without the wires of the cells that the last trim
# swapped. The trim must stop on it, since it would write those nets open.
VT_TRIM_BAD_DIR := $(BUILD_DIR)/vt_trim_bad
.PHONY: check-vt-trim-test
check-vt-trim-test:
	@test -f $(BUILD_DIR)/7_2_eco.odb -a -f $(BUILD_DIR)/7_3_vt_trim.odb || { echo "FAIL check-vt-trim-test: run make vt-trim first"; exit 1; }
	@mkdir -p $(VT_TRIM_BAD_DIR)/logs
	@ECO_DB=$(BUILD_DIR)/7_2_eco.odb TRIM_DB=$(BUILD_DIR)/7_3_vt_trim.odb BAD_DB=$(VT_TRIM_BAD_DIR)/7_2_eco.odb \
	  $(OPENROAD) tests/vt_trim/drop_wires.tcl > $(VT_TRIM_BAD_DIR)/logs/drop_wires.log 2>&1 \
	  || { tail -5 $(VT_TRIM_BAD_DIR)/logs/drop_wires.log; echo "FAIL check-vt-trim-test: no bad input"; exit 1; }
	@tail -1 $(VT_TRIM_BAD_DIR)/logs/drop_wires.log
	@ln -sf $(abspath $(BUILD_DIR)/7_2_eco.spef) $(VT_TRIM_BAD_DIR)/7_2_eco.spef
	@if BUILD_DIR=$(VT_TRIM_BAD_DIR) $(OPENROAD) flow/vt_trim.tcl > $(VT_TRIM_BAD_DIR)/logs/vt_trim.log 2>&1; then \
	  echo "FAIL check-vt-trim-test: the Vt trim passed a database with open nets"; exit 1; fi
	@if grep -q "lost its wire" $(VT_TRIM_BAD_DIR)/logs/vt_trim.log; then \
	  grep -m1 "lost its wire" $(VT_TRIM_BAD_DIR)/logs/vt_trim.log; echo "PASS check-vt-trim-test: the Vt trim stopped on the open net"; \
	else tail -3 $(VT_TRIM_BAD_DIR)/logs/vt_trim.log; echo "FAIL check-vt-trim-test: the Vt trim stopped for another reason"; exit 1; fi

# Clock wires held from the trim: each clock net's shapes in the trim database against a later one
CLOCK_FREEZE_DB ?= $(BUILD_DIR)/final.odb
.PHONY: check-clock-freeze
check-clock-freeze:
	@mkdir -p $(LOGS)
	@TRIM_DB=$(BUILD_DIR)/7_1_clock_route.odb CHECK_DB=$(CLOCK_FREEZE_DB) \
	  $(OPENROAD) flow/compare_clock_wires.tcl > $(LOGS)/check_clock_freeze.log 2>&1; status=$$?; \
	grep -E "^(Changed|Missing|Clock nets compared)" $(LOGS)/check_clock_freeze.log | head -12; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS" $(LOGS)/check_clock_freeze.log; then \
	  tail -3 $(LOGS)/check_clock_freeze.log; echo "FAIL check-clock-freeze: $(CLOCK_FREEZE_DB)"; exit 1; fi; \
	echo "PASS check-clock-freeze: $(CLOCK_FREEZE_DB)"

# Bad input for the clock wire comparison: the trim database with one clock net's wire moved
CLOCK_FREEZE_BAD_DIR := $(BUILD_DIR)/clock_freeze_bad
.PHONY: check-clock-freeze-test
check-clock-freeze-test:
	@test -f $(BUILD_DIR)/7_1_clock_route.odb || { echo "FAIL check-clock-freeze-test: run make clock-trim first"; exit 1; }
	@mkdir -p $(CLOCK_FREEZE_BAD_DIR)/logs
	@TRIM_DB=$(BUILD_DIR)/7_1_clock_route.odb BAD_DB=$(CLOCK_FREEZE_BAD_DIR)/moved.odb \
	  $(OPENROAD) tests/clock_freeze/shift_clock_wire.tcl > $(CLOCK_FREEZE_BAD_DIR)/logs/shift_clock_wire.log 2>&1 \
	  || { tail -5 $(CLOCK_FREEZE_BAD_DIR)/logs/shift_clock_wire.log; echo "FAIL check-clock-freeze-test: no bad input"; exit 1; }
	@tail -1 $(CLOCK_FREEZE_BAD_DIR)/logs/shift_clock_wire.log
	@if $(MAKE) --no-print-directory check-clock-freeze CLOCK_FREEZE_DB=$(CLOCK_FREEZE_BAD_DIR)/moved.odb \
	    LOGS=$(CLOCK_FREEZE_BAD_DIR)/logs > $(CLOCK_FREEZE_BAD_DIR)/logs/check.log 2>&1; then \
	  cat $(CLOCK_FREEZE_BAD_DIR)/logs/check.log; echo "FAIL check-clock-freeze-test: the moved wire passed"; exit 1; fi
	@if grep -q "changed: 1, missing: 0" $(CLOCK_FREEZE_BAD_DIR)/logs/check.log; then \
	  grep -m1 "^Changed" $(CLOCK_FREEZE_BAD_DIR)/logs/check.log; grep -m1 "^Clock nets compared" $(CLOCK_FREEZE_BAD_DIR)/logs/check.log; \
	  echo "PASS check-clock-freeze-test: the comparison failed on the moved wire"; \
	else cat $(CLOCK_FREEZE_BAD_DIR)/logs/check.log; echo "FAIL check-clock-freeze-test: the comparison failed for another reason"; exit 1; fi

# Final database and DEF
$(STAMPS)/final.sum: $(BUILD_DIR)/7_3_vt_trim.odb FORCE
	$(call checksum,,$(BUILD_DIR)/7_3_vt_trim.odb flow/setup.tcl flow/final.tcl flow/layout_boxes.tcl)

$(BUILD_DIR)/final.odb: $(STAMPS)/final.sum
	@echo "Final database"
	$(OPENROAD) flow/final.tcl > $(LOGS)/8_final.log 2>&1 || { tail -20 $(LOGS)/8_final.log; exit 1; }

# GDS, merged with the kit's cells; the bank macro has no layout and stays a black box
# KLayout only warns when a via or a cell of the DEF is missing from the LEFs, and leaves it out
# of the GDS. Fail the stream on those warnings.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/stream.py
	@echo "GDS"
	klayout -zz -r flow/stream.py -rd design=$(DESIGN) -rd def_file=$(BUILD_DIR)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="fakeregfile_128x64" \
	  -rd gds_file=$@ > $(LOGS)/8_stream.log 2>&1 || { tail -20 $(LOGS)/8_stream.log; exit 1; }
	@if grep -E "Invalid via name|Macro not found in LEF" $(LOGS)/8_stream.log | head -5 | grep .; then \
	  rm -f $@; echo "FAIL stream: vias or cells missing from the LEFs"; exit 1; fi

# Routed layout picture
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd boxes=$(BUILD_DIR)/final.boxes -rd image=$@ \
	  > $(LOGS)/8_final_image.log 2>&1 || { tail -20 $(LOGS)/8_final_image.log; exit 1; }

# Hand-off views
# Sessions that write no timing model load the slow corner alone. With both corners, the macro's
# derates appear twice in the written SDC, once for each copy of its Liberty.
$(STAMPS)/views.sum: $(BUILD_DIR)/final.odb FORCE
	$(call checksum,,$(BUILD_DIR)/final.odb $(SDC_SOURCES) flow/setup.tcl flow/views.tcl)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	VIEW=lef TIMING_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/9_lef.log 2>&1 || { tail -20 $(LOGS)/9_lef.log; exit 1; }

$(VIEWS)/$(DESIGN).v: $(STAMPS)/views.sum
	VIEW=netlist TIMING_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/9_netlist.log 2>&1 || { tail -20 $(LOGS)/9_netlist.log; exit 1; }

$(VIEWS)/$(DESIGN).spef: $(STAMPS)/views.sum
	VIEW=spef TIMING_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/9_spef.log 2>&1 || { tail -20 $(LOGS)/9_spef.log; exit 1; }

# Write each timing model in a session with its corner alone, then add to its input checks the
# slack that the block's ports lose to the derates. A model that fails either step is removed,
# so that make writes it again.
$(VIEWS)/$(DESIGN)_ss.lib: $(VIEWS)/$(DESIGN).spef flow/liberty_ocv.py
	VIEW=liberty TIMING_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/9_liberty_ss.log 2>&1 || { tail -20 $(LOGS)/9_liberty_ss.log; rm -f $@; exit 1; }
	python3 flow/liberty_ocv.py $@ $(VIEWS)/$(DESIGN)_ss_ocv.txt || { rm -f $@; exit 1; }

$(VIEWS)/$(DESIGN)_ff.lib: $(VIEWS)/$(DESIGN).spef flow/liberty_ocv.py
	VIEW=liberty TIMING_CORNER=fast $(OPENROAD) flow/views.tcl > $(LOGS)/9_liberty_ff.log 2>&1 || { tail -20 $(LOGS)/9_liberty_ff.log; rm -f $@; exit 1; }
	python3 flow/liberty_ocv.py $@ $(VIEWS)/$(DESIGN)_ff_ocv.txt || { rm -f $@; exit 1; }

$(VIEWS)/$(DESIGN).%.sdc: $(STAMPS)/views.sum
	VIEW=sdc MODE=$* TIMING_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/9_sdc_$*.log 2>&1 || { tail -20 $(LOGS)/9_sdc_$*.log; exit 1; }

# View check: the LEF against the final database, and each timing model against the block's own
# timing on the SPEF view, with the block and the model in sessions of their own at each corner
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/check_views
VIEWS_LEF ?= $(VIEWS)/$(DESIGN).lef
VIEWS_LIBERTY_slow ?= $(VIEWS)/$(DESIGN)_ss.lib
VIEWS_LIBERTY_fast ?= $(VIEWS)/$(DESIGN)_ff.lib
VIEWS_STEPS ?= lef block model
VIEWS_CORNERS ?= slow fast
LEF_PINS ?= tests/cases/lef_pins/release_1_1.txt
.PHONY: check-views
check-views:
	@mkdir -p $(LOGS) $(VIEWS_CHECK_DIR)
	@export CHECK_DB=$(CHECK_DB) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_LEF=$(VIEWS_LEF) VIEWS_CORNERS="$(VIEWS_CORNERS)"; \
	status=0; \
	session() { \
	  log=$(LOGS)/check_views_$$1.log; echo "View check $$1, log in $$log"; \
	  VIEWS_CHECK=$$2 TIMING_CORNER=$$3 VIEWS_LIBERTY=$$4 $(OPENROAD) flow/check_views.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(miss|FAIL|PASS|Port|LEF size|Signal pins|Supply pin|Obstructions|No port|Error|\[ERROR)|: (-?[0-9.]+ ps|no path)| (SS|FF) " $$log; \
	  tail -1 $$log | grep -q "^\(PASS\|Wrote\)" || status=1; \
	}; \
	if [[ " $(VIEWS_STEPS) " == *" lef "* ]]; then \
	  session lef lef slow; \
	  echo "LEF pins against release 1.1's list $(LEF_PINS)"; \
	  if python3 flow/lef_pins.py $(VIEWS_LEF) > $(VIEWS_CHECK_DIR)/lef_pins.txt \
	    && diff <(grep -v "^#" $(LEF_PINS)) $(VIEWS_CHECK_DIR)/lef_pins.txt > $(VIEWS_CHECK_DIR)/lef_pins.diff; then \
	    echo "PASS LEF pins equal release 1.1's ($$(wc -l < $(VIEWS_CHECK_DIR)/lef_pins.txt) lines)"; \
	  else \
	    status=1; echo "FAIL LEF pins differ from release 1.1's"; head -5 $(VIEWS_CHECK_DIR)/lef_pins.diff; \
	  fi; \
	fi; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow) liberty=$(VIEWS_LIBERTY_slow);; fast) liberty=$(VIEWS_LIBERTY_fast);; esac; \
	  if [[ " $(VIEWS_STEPS) " == *" block "* ]]; then session block_$$corner block $$corner; fi; \
	  if [[ " $(VIEWS_STEPS) " == *" model "* ]]; then session model_$$corner model $$corner $$liberty; fi; \
	done; \
	if [[ " $(VIEWS_STEPS) " == *" model "* ]]; then session compare compare slow; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL check-views"; exit 1; fi; \
	echo "PASS check-views"

# Bad views, each of which must fail the view check: a signal pin moved to the south edge, a
# supply rail on M8, a SIZE that can't be parsed, and the FF model timed at SS against the block
# figures of the last check
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
.PHONY: check-views-test
check-views-test:
	@mkdir -p $(VIEWS_BAD_DIR)/ff_at_ss
	@lef=$(VIEWS)/$(DESIGN).lef; bad=$(VIEWS_BAD_DIR); \
	test -f $$lef -a -f $(VIEWS_CHECK_DIR)/block_slow.txt || { echo "FAIL check-views-test: run make views check-views first"; exit 1; }; \
	awk '/^  PIN vout_tdata\[0\]$$/ {pin = 1} pin && /^ *RECT / {$$3 = 0; $$5 = 0.2; pin = 0} {print}' $$lef > $$bad/south_pin.lef; \
	sed '/^  PIN VDD$$/,/^  END VDD$$/ s/^      LAYER M7 ;/      LAYER M8 ;\n        RECT  0 5.256 395.28 5.544 ;\n      LAYER M7 ;/' $$lef > $$bad/m8_rail.lef; \
	sed 's/^  SIZE \(.*\) BY \(.*\) ;/  SIZE \1 \2 ;/' $$lef > $$bad/size_syntax.lef; \
	cp $(VIEWS_CHECK_DIR)/block_slow.txt $(VIEWS_CHECK_DIR)/$(DESIGN)_wrapper.v $$bad/ff_at_ss/; \
	failed=0; cases=0; \
	for case in south_pin m8_rail size_syntax ff_at_ss; do \
	  cases=$$((cases + 1)); \
	  if [ $$case = ff_at_ss ]; then \
	    options="VIEWS_STEPS=model VIEWS_CORNERS=slow VIEWS_CHECK_DIR=$$bad/ff_at_ss VIEWS_LIBERTY_slow=$(VIEWS)/$(DESIGN)_ff.lib"; \
	  else \
	    options="VIEWS_STEPS=lef VIEWS_LEF=$$bad/$$case.lef"; \
	  fi; \
	  echo "Bad view $$case"; \
	  if $(MAKE) --no-print-directory check-views $$options LOGS=$$bad/logs_$$case > $$bad/$$case.log 2>&1; then \
	    echo "miss: the check passed $$case"; \
	  else \
	    failed=$$((failed + 1)); grep -E "^(miss|FAIL views)" $$bad/$$case.log | head -5; \
	  fi; \
	done; \
	if [ $$failed -ne $$cases ]; then echo "FAIL check-views-test: $$failed of $$cases bad views failed the check"; exit 1; fi; \
	echo "PASS check-views-test: $$cases of $$cases bad views failed the check"

# Correlation of the wire estimates with extraction on one routed run: the worst paths of the
# extraction are timed again on placement and global-route estimates from RC_FILE
CORRELATE_DIR ?= $(BUILD_DIR)/correlate_rc
CTS_DB ?= $(BUILD_DIR)/6_cts.odb
GRT_DB ?= $(BUILD_DIR)/7_1_global_route.odb
ROUTED_DB ?= $(BUILD_DIR)/7_route.odb
ROUTED_SPEF ?= $(BUILD_DIR)/7_route.spef
RC_FILE ?= flow/wire_rc.tcl
CORRELATE_STAGES ?= extracted placement global_route compare
.PHONY: correlate-rc
correlate-rc:
	@mkdir -p $(LOGS) $(CORRELATE_DIR)
	@for stage in $(CORRELATE_STAGES); do \
	  echo "Correlation stage $$stage, log in $(LOGS)/correlate_rc_$$stage.log"; \
	  CORRELATE_STAGE=$$stage CORRELATE_DIR=$(CORRELATE_DIR) CTS_DB=$(CTS_DB) GRT_DB=$(GRT_DB) \
	    ROUTED_DB=$(ROUTED_DB) ROUTED_SPEF=$(ROUTED_SPEF) RC_FILE=$(RC_FILE) \
	    $(OPENROAD) flow/correlate_rc.tcl > $(LOGS)/correlate_rc_$$stage.log 2>&1 \
	    || { tail -20 $(LOGS)/correlate_rc_$$stage.log; exit 1; }; \
	  grep -E "^(Read|Wire|[0-9]+ |No path)|done in" $(LOGS)/correlate_rc_$$stage.log || true; \
	done
	$(if $(filter compare,$(CORRELATE_STAGES)),@cat $(CORRELATE_DIR)/correlation.txt)

# Hold margins per class: each stage estimate and the routed extraction timed at FF and SS,
# one openroad session a database and corner, then compared by endpoint
HOLD_CORRELATE_DIR ?= $(BUILD_DIR)/correlate_hold
HOLD_CORRELATE_STAGES ?= placement:$(CTS_DB) global_route:$(GRT_DB)
.PHONY: correlate-hold
correlate-hold:
	@mkdir -p $(LOGS) $(HOLD_CORRELATE_DIR)
	@for corner in fast slow; do \
	  for job in routed: $(HOLD_CORRELATE_STAGES); do \
	    label=$${job%%:*}; database=$${job#*:}; side=$$([ $$label = routed ] && echo routed || echo stage); \
	    log=$(LOGS)/correlate_hold_$${label}_$$corner.log; \
	    echo "Hold correlation, $$label at $$corner, log in $$log"; \
	    CORRELATE_SIDE=$$side CORRELATE_DIR=$(HOLD_CORRELATE_DIR) TIMING_CORNER=$$corner \
	      STAGE_PARASITICS=$$label STAGE_DB=$$database ROUTED_DB=$(ROUTED_DB) ROUTED_SPEF=$(ROUTED_SPEF) \
	      $(OPENROAD) flow/correlate_hold.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -E "^(Read|Wrote|[0-9]+ )|done in" $$log || true; \
	  done; \
	done
	@CORRELATE_SIDE=compare CORRELATE_DIR=$(HOLD_CORRELATE_DIR) $(OPENROAD) flow/correlate_hold.tcl

# Setup paths that lost time from global to detailed routing, at SS: each database is timed in
# a session of its own, so that estimates and extraction never mix
TRACE_DIR ?= $(BUILD_DIR)/route_trace
TRACE_PATHS ?= 20
CLOCK_DB ?= $(BUILD_DIR)/7_1_clock_route.odb
CLOCK_SPEF ?= $(BUILD_DIR)/7_1_clock_wires.spef
TRACE_STAGES ?= global_route_slack routed routing_guides global_route clock_route compare
.PHONY: route-trace
route-trace:
	@mkdir -p $(LOGS) $(TRACE_DIR)
	@for stage in $(TRACE_STAGES); do \
	  log=$(LOGS)/route_trace_$$stage.log; \
	  echo "Route trace stage $$stage, log in $$log"; \
	  TRACE_STAGE=$$stage TRACE_DIR=$(TRACE_DIR) TRACE_PATHS=$(TRACE_PATHS) TIMING_CORNER=slow \
	    GRT_DB=$(GRT_DB) RC_FILE=$(RC_FILE) ROUTED_DB=$(ROUTED_DB) ROUTED_SPEF=$(ROUTED_SPEF) \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(OPENROAD) flow/route_trace.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E "^(SS setup|FAIL|[0-9]+ endpoints)|done in" $$log || true; \
	done
	$(if $(filter compare,$(TRACE_STAGES)),@cat $(TRACE_DIR)/route_trace.txt)

# Floorplan and scan check on the placed database
check-floorplan: $(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/5_place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"; exit $${PIPESTATUS[0]}

# Bad inputs for the floorplan check, made from a database with spare cells by
# tests/floorplan/spare_faults.tcl. The check must fail on each with the miss that was planted,
# and that miss must be absent from its run on the database itself.
FLOORPLAN_TEST_DB ?= $(BUILD_DIR)/5_1_global_place.odb
FLOORPLAN_BAD_DIR := $(BUILD_DIR)/check_floorplan_bad
SPARE_FAULTS := "slice_column:spare cells on the slices' flop columns" "chain_end:spare flops first or last on a chain" \
  "gate_output:spare gate outputs connected to a load" "no_spares:no spare cells"
.PHONY: check-floorplan-test
check-floorplan-test:
	@test -f $(FLOORPLAN_TEST_DB) || { echo "FAIL check-floorplan-test: $(FLOORPLAN_TEST_DB) does not exist"; exit 1; }
	@bad=$(FLOORPLAN_BAD_DIR); rm -rf $$bad; mkdir -p $$bad; \
	echo "Floorplan check on $(FLOORPLAN_TEST_DB)"; \
	CHECK_DB=$(FLOORPLAN_TEST_DB) CHECK_STAGE=global $(OPENROAD) flow/check_floorplan.tcl > $$bad/good.log 2>&1; \
	echo "On the database itself: $$(tail -1 $$bad/good.log)"; \
	failed=0; cases=0; \
	for fault in $(SPARE_FAULTS); do \
	  case=$${fault%%:*}; miss=$${fault#*:}; cases=$$((cases + 1)); \
	  echo "Bad input $$case"; \
	  if ! SPARE_FAULT=$$case GOOD_DB=$(FLOORPLAN_TEST_DB) BAD_DB=$$bad/$$case.odb \
	    $(OPENROAD) tests/floorplan/spare_faults.tcl > $$bad/$$case.fault.log 2>&1; then \
	    tail -3 $$bad/$$case.fault.log; echo "miss: no bad input $$case"; continue; \
	  fi; \
	  grep "^Planted" $$bad/$$case.fault.log; \
	  CHECK_DB=$$bad/$$case.odb CHECK_STAGE=global $(OPENROAD) flow/check_floorplan.tcl > $$bad/$$case.log 2>&1; \
	  status=$$?; \
	  if grep -q "^FAIL: .*$$miss" $$bad/good.log; then \
	    echo "miss: \"$$miss\" fails on $(FLOORPLAN_TEST_DB) as well"; \
	  elif [ $$status -ne 0 ] && grep "^FAIL: .*$$miss" $$bad/$$case.log; then \
	    failed=$$((failed + 1)); \
	  else \
	    echo "miss: the check did not fail $$case on \"$$miss\""; tail -1 $$bad/$$case.log; \
	  fi; \
	done; \
	if [ $$failed -ne $$cases ]; then echo "FAIL check-floorplan-test: $$failed of $$cases bad inputs failed the check"; exit 1; fi; \
	echo "PASS check-floorplan-test: $$cases of $$cases bad inputs failed the check"

# Gate after global placement: unmatched names, unconstrained endpoints, macros and supplies
check-global-place: $(BUILD_DIR)/5_1_global_place.odb
	@echo "Global placement gate"
	@$(OPENROAD) flow/check_global_place.tcl > $(LOGS)/check_global_place.log 2>&1; status=$$?; \
	grep -E "^FAIL|gate:" $(LOGS)/check_global_place.log; \
	if grep -iE "STA-0(349|36[3-9]|37[0-5])|not found|unconstrained|no clock" $(LOGS)/check_global_place.log; then \
	  echo "FAIL constraints: the lines above name nothing or leave endpoints unconstrained"; exit 1; fi; \
	exit $$status

# Constraints and taps by sign-off on the globally placed database
early: $(BUILD_DIR)/5_1_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/5_1_global_place.odb --out $(SIGNOFF_OUT).early -j $(THREADS)

# Model self-check
.PHONY: model-check cases-check check-function
model-check:
	python3 model/erding_model.py --check

# Cases regenerated from the model and compared with the committed ones
cases-check:
	rm -rf $(BUILD_DIR)/cases
	python3 model/generate_cases.py --output $(BUILD_DIR)/cases
	diff -r -x README.rst -x lef_pins tests/cases $(BUILD_DIR)/cases

# Lock, design, bench, coverage and mutants by sign-off
check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT).function -j $(THREADS)

# Continuous integration
# Steps that share no input run side by side, and a step whose input failed counts as failed.
# The checks of the placed database take it as it is (-o), because sub-makes that checked the
# stage sums at the same time would race on the same checksum files.
CI_DIR = $(LOGS)/ci
CI_STEPS := model cases function four-state global-place gate floorplan floorplan-test slvt scan-shift early
CI_PLACED = -o $(BUILD_DIR)/5_1_global_place.odb
CHECK_PLACED = CHECK_DB=$(BUILD_DIR)/5_1_global_place.odb

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "CI of $(BUILD_DIR) with $(THREADS) threads, logs in $(CI_DIR)"
	@+start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); \
	passed=0; failed=""; \
	echo "Step          Result   Seconds"; \
	for step in $(CI_STEPS); do \
	  result="not run"; seconds=""; \
	  if [ -f $(CI_DIR)/$$step.result ]; then read result name seconds < $(CI_DIR)/$$step.result; fi; \
	  printf "%-13s %-8s %7s\n" $$step "$$result" "$$seconds"; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "Failed or not run:$$failed"; fi; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# Run one CI step as a sub-make, show its lines under its name, and keep its log, result and time
define ci_step
	+@start=$$(date +%s); echo "$(1): start"; \
	$(MAKE) --no-print-directory $(2) 2>&1 | tee $(CI_DIR)/$(1).log | sed -u "s/^/$(1): /"; \
	status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $$seconds" > $(CI_DIR)/$(1).result; \
	echo "$(1): $$result in $$seconds s"; \
	exit $$status
endef

ci-model:
	$(call ci_step,model,model-check)

ci-cases:
	$(call ci_step,cases,cases-check)

ci-function:
	$(call ci_step,function,check-function)

ci-four-state:
	$(call ci_step,four-state,four-state)

ci-global-place:
	$(call ci_step,global-place,global-place)

ci-gate ci-floorplan ci-floorplan-test ci-slvt ci-scan-shift ci-early: ci-global-place

ci-gate:
	$(call ci_step,gate,$(CI_PLACED) check-global-place)

ci-floorplan:
	$(call ci_step,floorplan,$(CI_PLACED) check-floorplan $(CHECK_PLACED) CHECK_STAGE=global)

ci-floorplan-test:
	$(call ci_step,floorplan-test,$(CI_PLACED) check-floorplan-test FLOORPLAN_TEST_DB=$(BUILD_DIR)/5_1_global_place.odb)

ci-slvt:
	$(call ci_step,slvt,check-slvt $(CHECK_PLACED))

ci-scan-shift:
	$(call ci_step,scan-shift,scan-shift $(CHECK_PLACED))

ci-early:
	$(call ci_step,early,$(CI_PLACED) early)

clean:
	rm -rf $(BUILD_DIR)

# Four-state reset check in Icarus, with the ready inputs held low and then high
FOUR_STATE_DIR := $(BUILD_DIR)/four_state
.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "Four-state reset check: compiling with Icarus"
	@iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_DIR)/four_state_tb.vvp tests/four_state/four_state_tb.sv \
	  $(RTL_FILES) tests/models/fakeregfile_128x64.sv tb/cells/icg_cell_model.sv > $(FOUR_STATE_DIR)/compile.log 2>&1 \
	  || { grep -v sorry $(FOUR_STATE_DIR)/compile.log | tail -20; echo "FAIL four-state: compile"; exit 1; }
	@for ready in 0 1; do \
	  vvp -n $(FOUR_STATE_DIR)/four_state_tb.vvp +ready=$$ready > $(FOUR_STATE_DIR)/ready_$$ready.log 2>&1; \
	  grep -v "finish called" $(FOUR_STATE_DIR)/ready_$$ready.log; \
	  grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/ready_$$ready.log || failed=1; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL four-state"; exit 1; fi; echo "PASS four-state"

# SLVT share of the standard cells, by default on the placed database
SLVT_LIMIT ?= 25
.PHONY: check-slvt
check-slvt:
	@mkdir -p $(LOGS)
	@echo "SLVT share check on $(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/5_place.odb)"
	@CHECK_DB=$(CHECK_DB) SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD) flow/check_slvt.tcl > $(LOGS)/check_slvt.log 2>&1; status=$$?; \
	grep -E "^(LVT|RVT|SLVT|other|Standard|PASS|FAIL|Error|\[ERROR)" $(LOGS)/check_slvt.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS SLVT" $(LOGS)/check_slvt.log; then echo "FAIL check-slvt"; exit 1; fi; \
	echo "PASS check-slvt"

# Run a layout check script with the given environment, show its progress and misses,
# and fail unless it ends in a PASS line
define layout_check
	@mkdir -p $(LOGS)
	@$(1) $(OPENROAD) flow/$(2).tcl > $(LOGS)/$(2).log 2>&1; status=$$?; \
	grep -v "^\[INFO\|^\[WARNING STA-1140" $(LOGS)/$(2).log; \
	if [ $$status -ne 0 ] || ! tail -1 $(LOGS)/$(2).log | grep -q "^PASS"; then echo "FAIL $(2)"; exit 1; fi
endef

# Slice registers beside their macros, by default on the final database
# BLOCK_PREFIX selects one instance of the block in a chip database (u_slice0/).
.PHONY: check-slices
check-slices:
	@echo "Slice check on $(or $(CHECK_DB),$(BUILD_DIR)/final.odb)$(if $(BLOCK_PREFIX), under $(BLOCK_PREFIX))"
	$(call layout_check,CHECK_DB=$(CHECK_DB) SLICES_LOG=$(SLICES_LOG) BLOCK_PREFIX='$(BLOCK_PREFIX)',check_slices)

# Bank slices of one block instance in a chip database, before its global placement
.PHONY: chip-slices
chip-slices:
	@test -n "$(SLICES_INPUT)" -a -n "$(SLICES_OUTPUT)" || { echo "FAIL chip-slices: give SLICES_INPUT and SLICES_OUTPUT"; exit 1; }
	@mkdir -p $(LOGS)
	@echo "Bank slices of $(or $(BLOCK_PREFIX),every block) in $(SLICES_INPUT), log in $(LOGS)/chip_slices.log"
	@SLICES_INPUT=$(SLICES_INPUT) SLICES_OUTPUT=$(SLICES_OUTPUT) BLOCK_PREFIX='$(BLOCK_PREFIX)' \
	  $(OPENROAD) flow/slices.tcl > $(LOGS)/chip_slices.log 2>&1 || { tail -20 $(LOGS)/chip_slices.log; exit 1; }
	@grep -E "^(Reading|Fixed|[0-9]+ instances)" $(LOGS)/chip_slices.log

# Feed points where the assumed M8 rails cross the M7 straps: written for sign-off's IR
# analysis by feeds, judged against the database by check-feeds
.PHONY: feeds check-feeds
feeds:
	@echo "Feed points from $(or $(CHECK_DB),$(BUILD_DIR)/final.odb)"
	$(call layout_check,CHECK_DB=$(CHECK_DB) FEEDS_FILE=$(FEEDS_FILE) WRITE_FEEDS=1,check_feeds)

check-feeds:
	@echo "Feed point check on $(or $(CHECK_DB),$(BUILD_DIR)/final.odb)"
	$(call layout_check,CHECK_DB=$(CHECK_DB) FEEDS_FILE=$(FEEDS_FILE),check_feeds)

# Scan shift simulation of the stitched netlist, by default the placed one
# SCAN_NETLIST simulates another netlist against the chain lengths of CHECK_DB.
.PHONY: scan-shift
scan-shift:
	@CHECK_DB=$(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/5_place.odb) SCAN_DIR=$(BUILD_DIR)/scan_shift \
	  SCAN_NETLIST=$(SCAN_NETLIST) bash tests/scan/run_scan_shift.sh

# Sign-off: the flow through the views, the sign-off command and the project's own checks
# Every check runs and prints a PASS or FAIL line, and the target fails at the end if any failed.
# A missing check target fails, and only the verdict SIGNOFF PASS passes. The checks take the
# final database and the views as built (-o), so that none of them starts a stage again.
SIGNOFF_CHECKS := four-state check-slvt scan-shift check-floorplan check-slices check-feeds check-clocks check-clock-freeze

.PHONY: signoff
signoff: final views
	@summary=$(LOGS)/signoff_summary.txt; mkdir -p $(LOGS); rm -f $$summary; \
	echo "Sign-off command on $(BUILD_DIR), log in $(LOGS)/signoff_run.log"; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_run.log 2>&1; \
	status=$$?; verdict=$$(grep "^SIGNOFF " $(LOGS)/signoff_run.log | tail -1); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]; then result=PASS; else result=FAIL; fi; \
	echo "$$result signoff: $${verdict:-no verdict, exit $$status}" | tee -a $$summary; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(LOGS)/signoff_$${check##*/}.log; \
	  echo "Check $$check, log in $$log"; \
	  if $(MAKE) --no-print-directory -o $(BUILD_DIR)/final.odb -o $(VIEWS)/$(DESIGN).spef $$check \
	    CHECK_DB=$(BUILD_DIR)/final.odb SCAN_NETLIST=$(VIEWS)/$(DESIGN).v > $$log 2>&1; then \
	    result=PASS; else result=FAIL; fi; \
	  echo "$$result $$check" | tee -a $$summary; \
	done; \
	echo "Sign-off summary in $$summary"; \
	! grep -q "^FAIL" $$summary

# Hold cells by role on the final database, against the clock tree and routing stages
.PHONY: hold-cells power-breakdown clock-branches
hold-cells:
	@mkdir -p $(LOGS)
	CHECK_DB=$(or $(CHECK_DB),$(BUILD_DIR)/final.odb) CTS_DB=$(BUILD_DIR)/6_cts.odb ROUTE_DB=$(BUILD_DIR)/7_route.odb \
	  $(OPENROAD) flow/count_hold_cells.tcl > $(LOGS)/hold_cells.log 2>&1 || { tail -20 $(LOGS)/hold_cells.log; exit 1; }
	@sed -n '/^Hold cells by role/,/^PASS/p' $(LOGS)/hold_cells.log

# Power at SS by group on the bench workload's activity, from a finished sign-off run
power-breakdown:
	@mkdir -p $(LOGS)
	TIMING_CORNER=slow CHECK_DB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef SIGNOFF_DIR=$(SIGNOFF_OUT) \
	  $(OPENROAD) flow/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 || { tail -20 $(LOGS)/power_breakdown.log; exit 1; }
	@grep -vE "^\[(INFO|WARNING)" $(LOGS)/power_breakdown.log | tail -30

# Spare cells by kind and group, their area, reach and tie loads, by default on the final
# database, with their power from the power breakdown of the same database
.PHONY: spares
spares:
	@mkdir -p $(LOGS)
	CHECK_DB=$(or $(CHECK_DB),$(BUILD_DIR)/final.odb) POWER_LOG=$(LOGS)/power_breakdown.log \
	  $(OPENROAD) flow/spares_report.tcl > $(LOGS)/spares.log 2>&1 || { tail -20 $(LOGS)/spares.log; exit 1; }
	@cat $(REPORTS)/spares.txt

# core_clk insertion by branch kind at SS and FF, one corner a session
clock-branches:
	@mkdir -p $(LOGS)
	@for corner in slow fast; do \
	  TIMING_CORNER=$$corner CHECK_DB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef \
	    $(OPENROAD) flow/clock_branches.tcl > $(LOGS)/clock_branches_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/clock_branches_$$corner.log; exit 1; }; \
	  grep -vE "^\[(INFO|WARNING)" $(LOGS)/clock_branches_$$corner.log | tail -25; \
	done

# Bank loop endpoints at SS on the final database and its SPEF view
.PHONY: bank-report
bank-report:
	@mkdir -p $(REPORTS)
	CHECK_DB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef BANK_REPORT=$(REPORTS)/banks_final.txt TIMING_CORNER=slow \
	  $(OPENROAD) flow/bank_report.tcl > $(LOGS)/bank_report.log 2>&1 || { tail -5 $(LOGS)/bank_report.log; exit 1; }
	@cat $(REPORTS)/banks_final.txt
