# Cooma-EEPP build

SHELL := /bin/bash

include tools/tools.mk

BUILD ?= build

# Main clock period of the layout in ps, the 1.5 GHz grade's. The 1.41 GHz grade is signed off on the same layout at 709.
export CLK_PERIOD_PS ?= 666
FILE_LIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES := $(shell grep -v '^\#' $(FILE_LIST))
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/cooma_eepp.v
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOW_DIR := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/asap7/cooma_eepp/base
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Keep repair buffers and inverters LVT, because placement had made nearly all of its 11,000 new buffers SLVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL

# Mark both synthesis results old with -o, or the flow synthesizes again. Run the flow serially, since its own rules break under make -j.
FLOW = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(DONT_USE)' -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth plan floorplan place place-repair cts groute route final gds handoff check-flow signoff signoff-checks own-checks sram-hold clean-flow ir-probe spare-picture FORCE

synth: $(NETLIST)

$(NETLIST): $(FILE_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(FILE_LIST) $(SYNTH_DIR) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	cat $(SYNTH_DIR)/unit_counts.txt

plan: $(FLOORPLAN_DIR)/plan.tcl

$(FLOORPLAN_DIR)/plan.tcl: $(NETLIST) flow/floorplan.py doc/notch_pins.rst
	python3 flow/floorplan.py $(NETLIST) $(FLOORPLAN_DIR) --lef $(CELL_LEFS) --notch-pins doc/notch_pins.rst

# Layout stages. Each stage is redone when the content of its own inputs, or an earlier stage, changes.
STAMPS := $(BUILD)/stamps
STAGES := floorplan place cts groute route final
INPUTS_floorplan := $(NETLIST) $(FLOORPLAN_DIR)/plan.tcl constraints/func.sdc \
  $(addprefix flow/,config.mk pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
INPUTS_place := $(addprefix flow/,scan_stitch.tcl place_prepare.tcl spares.tcl place_release.tcl place_repair.tcl)
INPUTS_cts := $(addprefix flow/,clock_prepare.tcl post_cts.tcl)
INPUTS_groute := flow/groute_prepare.tcl
INPUTS_route := flow/route_hold.tcl
INPUTS_final := constraints/scan_shift.sdc $(addprefix flow/,final_report.tcl final_timing.tcl)

# Build generated inputs first, without letting their dates count
$(STAMPS)/floorplan.hash: | $(NETLIST) $(FLOORPLAN_DIR)/plan.tcl

# Rewrite a stage's hash only when the content of its inputs differs, so that make sees the change and nothing else.
# Generated inputs are named without the build folder, so that a build moved or renamed is not redone.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*) /dev/null | sed 's| $(BUILD)/| BUILD/|'; echo '$(DONT_USE) $(CLK_PERIOD_PS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Remove a stage's results and all later ones, so that the flow starts again there
clear_from = rm -f $(foreach stage,$(wordlist $(1),6,2 3 4 5 6),$(RESULTS)/$(stage)_* $(FLOW_DIR)/logs/asap7/cooma_eepp/base/$(stage)_*) $(RESULTS)/route.guide

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(FLOW_DIR) $(STAMPS)/*.done
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(call clear_from,2)
	$(FLOW) place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(call clear_from,3)
	$(FLOW) cts
	touch $@

$(STAMPS)/groute.done: $(STAMPS)/cts.done $(STAMPS)/groute.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(FLOW) $(RESULTS)/5_1_grt.odb
	touch $@

$(STAMPS)/route.done: $(STAMPS)/groute.done $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(FLOW) route
	touch $@

# Time both modes at both corners on the extracted layout
FINAL_REPORTS := $(BUILD)/reports/final
$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.hash
	rm -f $(RESULTS)/6_*
	$(FLOW) finish
	mkdir -p $(FINAL_REPORTS)
	for mode in func scan_shift; do \
	  LAYOUT_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(RESULTS)/6_final.spef TIMING_MODE=$$mode \
	    REPORT_DIR=$(CURDIR)/$(FINAL_REPORTS)/$$mode $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl \
	    > $(FINAL_REPORTS)-$$mode.log 2>&1 || { tail -20 $(FINAL_REPORTS)-$$mode.log; exit 1; }; \
	  cat $(FINAL_REPORTS)/$$mode/summary.txt; \
	done
	touch $@

floorplan place cts groute route final: %: $(STAMPS)/%.done
gds: final

# Repair the placed timing with ideal clocks to judge the placement. The clock tree still starts from the unrepaired placement.
place-repair: place
	$(FLOW) $(RESULTS)/3_6_place_repair_timing.odb

# Hand-off views, from the released layout. Each corner's Liberty is written in a session of its own, from constraints without the driving cell,
# because a session with both corners gives the fast view the slow clock-to-output.
HANDOFF := $(BUILD)/handoff
HANDOFF_RESULTS = $(RESULTS)
HANDOFF_REPORTS := $(BUILD)/reports/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func scan_shift
COMPARE_PORTS := det_data[0] det_valid dec_in_data[0] dec_out_ready ring_in[0] det_ready dec_in_ready dec_out_data[0] dec_out_valid ring_out[0]

# Write constraints for each grade that sign-off names, as name:period
HANDOFF_GRADES = $(GRADES)

# SHA-256 of release 1.3's LEF abstract, written from its base rebuilt at commit e7d59e4. The abstract must stay the same,
# so that both grades drop into release 1.3's slot, and a difference stops the hand-off until it is explained.
RELEASE_1_3_LEF := 1d7d69229648fa51b7b394b727f4d3313d8e9363cd084355ba11eb87cddaa90b

# Run every hand-off session on four threads
HANDOFF_FLOW = $(FLOW) NUM_CORES=4
HANDOFF_ENV = HANDOFF_DIR=$(CURDIR)/$(HANDOFF) REPORT_DIR=$(CURDIR)/$(HANDOFF_REPORTS) COMPARE_PORTS='$(COMPARE_PORTS)'

# Read the netlist and SPEF back in OpenROAD itself, which cannot read the router's database
READ_BACK = $(HANDOFF_FLOW) OPENROAD_EXE=$(shell command -v openroad)

# Run one hand-off script with its log in the reports: flow, script, log name
handoff_run = $(1) run RUN_SCRIPT=$(CURDIR)/flow/$(2).tcl > $(HANDOFF_REPORTS)/$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_REPORTS)/$(3).log; exit 1; }

# Write the Liberty models and the LEF abstract once, at the layout's period, because they do not depend on it.
# Write the constraints at each grade's period, and read them back without CLK_PERIOD_PS to fail a file that still needs it.
handoff: final
	rm -rf $(HANDOFF) $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF) $(HANDOFF_REPORTS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/cooma_eepp.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/cooma_eepp.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/cooma_eepp.spef
	python3 scripts/scan_chains.py $(HANDOFF)/cooma_eepp.v --out $(HANDOFF)/cooma_eepp_scan_chains.txt
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_REPORTS)/abstract.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  echo "Liberty model at the $$corner corner"; \
	  LAYOUT_ODB=$(HANDOFF_RESULTS)/6_final.odb LAYOUT_SPEF=$(HANDOFF_RESULTS)/6_final.spef ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SDC=$(CURDIR)/$(HANDOFF_REPORTS)/abstract.sdc $(HANDOFF_ENV) \
	    $(call handoff_run,$(HANDOFF_FLOW),abstract,abstract_$$corner); \
	done
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; period=$${grade##*:}; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    echo "Constraints of $$name at $$period ps, $$mode, $$corner corner"; \
	    CLK_PERIOD_PS=$$period HANDOFF_GRADE=$$name HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	      LAYOUT_NETLIST=$(CURDIR)/$(HANDOFF)/cooma_eepp.v LAYOUT_SPEF=$(CURDIR)/$(HANDOFF)/cooma_eepp.spef \
	      $(call handoff_run,$(READ_BACK),handoff_sdc,sdc_$${name}_$${mode}_$$corner); \
	  done; done; \
	done
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; period=$${grade##*:}; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    echo "Read back $${name}_$${mode}_$$corner.sdc"; \
	    env -u CLK_PERIOD_PS CHECK_SDC=$(CURDIR)/$(HANDOFF)/$${name}_$${mode}_$$corner.sdc CHECK_PERIOD_PS=$$period \
	      CHECK_NETLIST=$(CURDIR)/$(HANDOFF)/cooma_eepp.v CHECK_SPEF=$(CURDIR)/$(HANDOFF)/cooma_eepp.spef \
	      HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	      $(call handoff_run,$(READ_BACK),handoff_check,check_$${name}_$${mode}_$$corner); \
	    grep -E '^(Grade period|Every register)' $(HANDOFF_REPORTS)/check_$${name}_$${mode}_$$corner.log; \
	  done; done; \
	done
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    env -u CLK_PERIOD_PS HANDOFF_GRADE=$$name HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	      $(call handoff_run,$(READ_BACK),handoff_model,model_$${name}_$$corner); \
	    grep -E '^Model' $(HANDOFF_REPORTS)/model_$${name}_$$corner.log; \
	  done; \
	done
	$(HANDOFF_ENV) $(call handoff_run,$(READ_BACK),handoff_lef,lef)
	grep -E 'read-back' $(HANDOFF_REPORTS)/lef.log
	python3 scripts/handoff_gds.py $(HANDOFF)/cooma_eepp.gds --lef $(HANDOFF)/cooma_eepp.lef
	echo "$(RELEASE_1_3_LEF)  $(HANDOFF)/cooma_eepp.lef" | sha256sum --check
	ls -l $(HANDOFF)

# Flow checks for CI, against the rows of tb/pending
check-flow: final
	python3 scripts/check_flow.py --results $(RESULTS) --reports $(FINAL_REPORTS) --pending tb/pending \
	  --lef $(filter $(PLATFORM_DIR)/lef/fakeram%,$(LAYOUT_LEFS))

# Sign-off from a clean checkout: the layout, the sign-off command, then the project's own checks
CHECKOUT ?= $(BUILD)/checkout
signoff:
	rm -rf $(CHECKOUT)
	git clone --quiet $(CURDIR) $(CHECKOUT)
	$(MAKE) -C $(CHECKOUT) final signoff-checks

# Sign off both grades on the one layout, each under its own configuration, whose modes set the period.
# CLK_PERIOD_PS is taken out of sign-off's environment, so that only the configuration gives it.
SIGNOFF_RESULTS ?= $(RESULTS)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
GRADES := cooma_eepp:709 cooma_eepp_1g5:666
OWN_CHECKS := $(BUILD)/reports/own
signoff-checks:
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  env -u CLK_PERIOD_PS signoff run signoff/$$name.toml -D results=$(SIGNOFF_RESULTS) --out $(BUILD)/signoff/$$name \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || exit 1; \
	done
	$(MAKE) own-checks

# The project's own checks on the layout: floorplan, pins, Vt, spares, read stages, read timing at each grade, scan shift and reset
own-checks:
	python3 scripts/check_floorplan.py $(SIGNOFF_RESULTS)/6_final.def --lef $(LAYOUT_LEFS)
	python3 scripts/check_pin_order.py $(SIGNOFF_RESULTS)/6_final.def
	python3 scripts/check_vt.py $(SIGNOFF_RESULTS)/6_final.def
	python3 scripts/spare_reach.py $(SIGNOFF_RESULTS)/6_final.def --lef $(LAYOUT_LEFS)
	python3 scripts/count_read_stages.py $(SIGNOFF_RESULTS)/6_final.v --lanes 4
	mkdir -p $(OWN_CHECKS)
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  echo "Read timing of $$name at $$period ps"; \
	  CLK_PERIOD_PS=$$period LAYOUT_DEF=$(SIGNOFF_RESULTS)/6_final.def LAYOUT_SPEF=$(SIGNOFF_RESULTS)/6_final.spef \
	    openroad -no_init -exit scripts/read_timing.tcl > $(OWN_CHECKS)/read_timing_$$name.log 2>&1 \
	    || { tail -20 $(OWN_CHECKS)/read_timing_$$name.log; exit 1; }; \
	  grep -E '^(lane|[0-9]+ +[0-9]+ |worst|PASS|FAIL)' $(OWN_CHECKS)/read_timing_$$name.log; \
	done
	$(MAKE) sram-hold
	bash scripts/check_sram_gates.sh
	bash scripts/run_bench.sh --lanes 8
	$(SCAN_SHIFT_CMD) --work $(BUILD)/checks/scan_shift $(SIGNOFF_RESULTS)/6_final.odb
	$(RESET_X_CMD) -f rtl/files.f --work $(BUILD)/checks/xcheck --netlist $(SIGNOFF_RESULTS)/6_final.v
	$(EQUIV_CMD) $(SIGNOFF_RESULTS)

# Least hold into each SRAM and its clock's skew to the launching register, at the fast corner with sign-off's
# parasitics where a sign-off run has left them, else with the flow's
SRAM_HOLD_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/cooma_eepp/parasitics/FF.spef) $(SIGNOFF_RESULTS)/6_final.spef)
sram-hold:
	mkdir -p $(OWN_CHECKS)
	CLK_PERIOD_PS=666 LAYOUT_DEF=$(SIGNOFF_RESULTS)/6_final.def LAYOUT_SPEF=$(SRAM_HOLD_SPEF) \
	  openroad -threads 4 -no_init -exit scripts/sram_hold.tcl > $(OWN_CHECKS)/sram_hold.log 2>&1 \
	  || { tail -20 $(OWN_CHECKS)/sram_hold.log; exit 1; }
	sed -n '/^type /,$$p' $(OWN_CHECKS)/sram_hold.log

clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)

picture-%:
	mkdir -p $(BUILD)/reports/$*
	LAYOUT_ODB=$(RESULTS)/$*.odb LAYOUT_DEF=$(CURDIR)/$(BUILD)/reports/$*/$*.def $(PNR_EXE) -exit flow/write_def.tcl
	LAYOUT_DEF=$(CURDIR)/$(BUILD)/reports/$*/$*.def LAYOUT_PNG=$(CURDIR)/$(BUILD)/reports/$*/$*.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Small picture of the final layout for the README
layout-picture: picture-6_final
	convert $(BUILD)/reports/6_final/6_final.png -resize 720x -colors 128 doc/layout.png

# Picture of the final layout with the spare clusters ringed
spare-picture: final
	mkdir -p $(BUILD)/reports/spares
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PNG=$(CURDIR)/$(BUILD)/reports/spares/base.png LAYOUT_WIDTH=1440 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	python3 scripts/mark_spares.py $(RESULTS)/6_final.def $(BUILD)/reports/spares/base.png --out runs/24-spare-cells.png

report-%:
	LAYOUT_ODB=$(RESULTS)/$*.odb REPORT_DIR=$(BUILD)/reports/$* $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl

# Worst path of each endpoint near or below zero slack at a stage, sorted into classes
paths-%:
	LAYOUT_ODB=$(RESULTS)/$*.odb REPORT_DIR=$(CURDIR)/$(BUILD)/reports/paths/$* $(if $(filter 6_final,$*),LAYOUT_SPEF=$(RESULTS)/6_final.spef) \
	  $(FLOW) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/path_dump.tcl > $(BUILD)/reports/paths-$*.log 2>&1 \
	  || { tail -20 $(BUILD)/reports/paths-$*.log; exit 1; }
	python3 scripts/path_classes.py $(BUILD)/reports/paths/$*/paths.tsv

# Static drop of a grid variant on the final placement, fed at the M9 straps, with a sign-off run's workload power.
# PROBE_HALO redraws the planned rows cut at that halo (x and y) before the grid is built.
PROBE_PDN ?= flow/pdn.tcl
PROBE_POWER ?= $(BUILD)/signoff/cooma_eepp/power/instances.tsv
PROBE_NAME ?= grid
PROBE_DIR = $(BUILD)/reports/ir_probe/$(PROBE_NAME)
ir-probe:
	mkdir -p $(PROBE_DIR)
	LAYOUT_ODB=$(RESULTS)/6_final.odb PROBE_PDN=$(CURDIR)/$(PROBE_PDN) PROBE_DEF=$(CURDIR)/$(PROBE_DIR)/grid.def \
	  $(if $(PROBE_HALO),PROBE_HALO='$(PROBE_HALO)') $(FLOW) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/grid_probe.tcl \
	  > $(PROBE_DIR)/grid.log 2>&1 || { tail -20 $(PROBE_DIR)/grid.log; exit 1; }
	PROBE_DEF=$(PROBE_DIR)/grid.def PROBE_DIR=$(PROBE_DIR) PROBE_POWER=$(PROBE_POWER) LAYOUT_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)' \
	  openroad -threads 4 -no_init -exit scripts/ir_probe.tcl > $(PROBE_DIR)/probe.log 2>&1 \
	  || { grep -v 'PSM-0038' $(PROBE_DIR)/probe.log | tail -20; exit 1; }
	python3 scripts/ir_spots.py $(PROBE_DIR)

# Continuous integration
CI_FLOW_STAGE ?= final
CI_DEF := $(BUILD)/reports/ci/placed.def
LAYOUT_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

.PHONY: ci ci-model ci-function ci-netlist ci-layout bench-lanes-8 latency-scan

# Run four parts at a time, so that the function checks go on while the flow runs
ci:
	$(MAKE) -j 4 --output-sync=target ci-layout ci-function ci-model ci-netlist
	@echo "CI PASS"

ci-model:
	python3 model/check_model.py
	rm -rf $(BUILD)/ci/cases
	python3 model/make_cases.py --out $(BUILD)/ci/cases
	diff -r -x checks -x README.rst $(BUILD)/ci/cases tests/cases

# Bench at eight lanes, on the runs generated for that lane count
bench-lanes-8:
	bash scripts/run_bench.sh --lanes 8

# Longest latency, over back-to-back runs of the pools with the longest searches at both lane counts
latency-scan:
	bash scripts/latency_scan.sh

ci-function:
	bash scripts/check_lane_range.sh
	bash scripts/check_sram_gates.sh
	bash scripts/run_bench.sh --lanes 8
	signoff run signoff/cooma_eepp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j 4

ci-netlist: synth
	python3 scripts/check_vt.py $(NETLIST)
	python3 scripts/count_read_stages.py $(NETLIST) --lanes 4
	$(RESET_X_CMD) --netlist $(NETLIST)

ci-layout: $(CI_FLOW_STAGE)
	mkdir -p $(dir $(CI_DEF))
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(CURDIR)/$(CI_DEF) $(PNR_EXE) -exit flow/write_def.tcl
	python3 scripts/check_floorplan.py $(CI_DEF) --lef $(LAYOUT_LEFS)
	python3 scripts/check_pin_order.py $(CI_DEF)
	$(MAKE) check-flow
	$(SCAN_SHIFT_CMD) $(RESULTS)
	$(EQUIV_CMD) $(RESULTS)
	signoff run signoff/cooma_eepp.toml --early $(CI_DEF) --out $(BUILD)/signoff/ci-early
	signoff run signoff/cooma_eepp_1g5.toml --early $(CI_DEF) --out $(BUILD)/signoff/ci-early-1g5
