# mee_top physical flow

# Run from the project root: make -f flow/mee_top/Makefile place
# Paths handed to the stages are relative to the root, so that a checkout elsewhere gives the same stamps.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
in_root = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
TOP := $(ROOT)/flow/mee_top
BUILD := $(ROOT)/build/mee_top
LOGS := $(BUILD)/logs
THREADS := 6
SLICE_VIEWS ?= build/mee_slice/abstract
NETLIST ?= build/mee_top/results/asap7/mee_top/base/1_2_yosys.v
SYNTH_NETLIST := $(call in_root,$(NETLIST))
SLICE_DIR := $(call in_root,$(SLICE_VIEWS))
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SHELL := /bin/bash

# Keep DFFHQx4 out of synthesis
# It has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list is passed on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R

# Slice views and layout
# The stages after placement read run-time copies of the slice's Liberty views. SLICE_CLOCK_PIN_CAP (fF) replaces the
# clk pin load of views written before the slice's own clock tree. A missing slice GDS stops the gds target unless
# ALLOW_MISSING_SLICE_GDS is 1, and the slice cell is then left empty.
SLICE_CLOCK_PIN_CAP ?=
SLICE_GDS ?= build/mee_slice/final.gds
ALLOW_MISSING_SLICE_GDS ?= 0
VIEW_DIR := build/mee_top/views
VIEWS := $(foreach corner,SS TT FF,$(ROOT)/$(VIEW_DIR)/mee_slice_$(corner).lib)

export SLICE_VIEWS NETLIST VIEW_DIR
export SDC_FUNC := flow/mee_top/mee_top.func.sdc
export SDC_SHIFT := flow/mee_top/mee_top.shift.sdc
export OUT_DIR := build/mee_top
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TOP_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_L
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLK_ROUTING_LAYER := M4

# Content stamps
STAMP_DIR := $(BUILD)/stamps
include $(ROOT)/flow/common/stamp.mk

SDCS := $(TOP)/mee_top.func.sdc $(TOP)/mee_top.interfaces.sdc
stub_INPUTS := $(ROOT)/rtl/mee_slice.sv $(TOP)/slice_ports.tcl
synth_INPUTS := $(shell $(TOP)/top_sources.sh $(ROOT)/rtl) $(TOP)/top_sources.sh $(TOP)/config.mk $(SDCS) \
                $(ROOT)/flow/mee_slice/synth_arrays.tcl
floorplan_INPUTS := $(TOP)/floorplan.tcl $(TOP)/views.tcl $(SDCS) $(SLICE_DIR)/mee_slice.lef
pdn_INPUTS := $(TOP)/pdn.tcl
spares_INPUTS := $(TOP)/spares.tcl $(ROOT)/flow/common/spare_groups.tcl
place_INPUTS := $(TOP)/place.tcl $(TOP)/views.tcl $(ROOT)/flow/common/spare_groups.tcl $(SDCS) \
                $(SLICE_DIR)/mee_slice_SS.lib
views_INPUTS := $(TOP)/slice_views.tcl $(ROOT)/flow/common/input_slew_limit.tcl $(foreach corner,SS TT FF,$(SLICE_DIR)/mee_slice_$(corner).lib)
views_SETTINGS := SLICE_CLOCK_PIN_CAP
STAGE_INPUTS := $(TOP)/stage.tcl $(SDCS) $(VIEWS)
scan_INPUTS := $(TOP)/scan.tcl $(STAGE_INPUTS)
cts_INPUTS := $(TOP)/cts.tcl $(TOP)/port_skew.tcl $(STAGE_INPUTS)
grt_INPUTS := $(TOP)/grt.tcl $(ROOT)/flow/common/vt_swap.tcl $(STAGE_INPUTS)
route_INPUTS := $(TOP)/route.tcl $(STAGE_INPUTS)
eco_route_INPUTS := $(TOP)/eco_route.tcl $(TOP)/port_skew.tcl $(TOP)/eco_extract.tcl $(ROOT)/flow/common/eco_edits.tcl $(ROOT)/flow/common/vt_swap.tcl \
                    $(PLATFORM_DIR)/rcx_patterns.rules $(STAGE_INPUTS)
eco_INPUTS := $(TOP)/eco.tcl $(TOP)/eco_extract.tcl $(ROOT)/flow/common/vt_swap.tcl $(TOP)/mee_top.shift.sdc \
              $(PLATFORM_DIR)/rcx_patterns.rules $(STAGE_INPUTS)
eco_fix_INPUTS := $(TOP)/eco_fix.tcl $(TOP)/port_skew.tcl $(ROOT)/flow/common/eco_edits.tcl $(STAGE_INPUTS)
final_INPUTS := $(TOP)/final.tcl $(STAGE_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules
gds_INPUTS := $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(call in_root,$(SLICE_GDS)))
gds_SETTINGS := SLICE_GDS ALLOW_MISSING_SLICE_GDS
image_INPUTS := $(ROOT)/flow/common/layout_image.py

# Run an openroad stage, keep its log and report its run time and peak memory
define stage
	@mkdir -p $(LOGS)
	@echo "== $(1): openroad $(2)"
	@start=$$(date +%s); \
	cd $(ROOT) && /usr/bin/time -v -o $(LOGS)/$(1).time $(OPENROAD) $(2) 2>&1 | tee $(LOGS)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	peak=$$(awk '/Maximum resident/ { printf "%.1f", $$NF / 1048576 }' $(LOGS)/$(1).time); \
	echo "$(1) $$seconds" >> $(LOGS)/times.txt; \
	echo "== $(1): $$seconds s, peak $$peak GB, exit $$status"; \
	exit $$status
endef

.PHONY: all synth floorplan pdn spares place check check-case views scan cts grt route eco final gds image place-image \
        timing eco-route eco-fix
all: gds
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
spares: $(BUILD)/3_spares.odb
place: $(BUILD)/4_place.odb
views: $(VIEWS)
scan: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco-route: $(BUILD)/8_eco_route.odb
eco: $(BUILD)/8_eco.odb
eco-fix: $(BUILD)/8_eco_fix.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
image: $(BUILD)/mee_top_routed.png

check: $(BUILD)/2_floorplan.odb
	cd $(ROOT) && TOP_ODB=$< $(OPENROAD) scripts/check_top_floorplan.tcl

# Show the check failing on a mirrored slice and a wide channel
check-case: $(BUILD)/2_floorplan.odb
	mkdir -p $(BUILD)/cases
	cd $(ROOT) && TOP_ODB=$< BAD_ODB=$(BUILD)/cases/top_floorplan_mirrored.odb \
	  $(OPENROAD) tests/cases/top_floorplan_mirrored.tcl
	cd $(ROOT) && ! TOP_ODB=$(BUILD)/cases/top_floorplan_mirrored.odb $(OPENROAD) scripts/check_top_floorplan.tcl
	@echo "check-case: the check failed on the bad floorplan, as it should"

# Synthesis
# The slice takes part only through its port stub, which is rewritten only when the ports change. Synthesis reads
# the files that top_sources.sh finds below mee_top.
$(BUILD)/mee_slice_ports.sv: $(call stamp,stub)
	mkdir -p $(BUILD)
	tclsh $(TOP)/slice_ports.tcl $(ROOT)/rtl/mee_slice.sv $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD)/mee_slice_ports.sv $(call stamp,synth)
	@# ORFS judges its own steps by date, so clear them when the stamp changes
	rm -f $(dir $(SYNTH_NETLIST))1_* $(dir $(SYNTH_NETLIST))mem.json
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP)/config.mk \
	  WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) SLICE_VIEWS=$(SLICE_DIR) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $@

# Floorplan, power grid and placement
$(BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(call stamp,floorplan)
	$(call stage,2_floorplan,flow/mee_top/floorplan.tcl)
	test -f $@

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(call stamp,pdn)
	$(call stage,3_pdn,flow/mee_top/pdn.tcl)
	test -f $@

$(BUILD)/3_spares.odb: $(BUILD)/3_pdn.odb $(call stamp,spares)
	$(call stage,3_spares,flow/mee_top/spares.tcl)
	test -f $@

$(BUILD)/4_place.odb: $(BUILD)/3_spares.odb $(call stamp,place)
	$(call stage,4_place,flow/mee_top/place.tcl)
	test -f $@

# Run-time slice views
$(VIEWS) &: $(call stamp,views)
	tclsh $(TOP)/slice_views.tcl $(SLICE_DIR) $(ROOT)/$(VIEW_DIR) $(SLICE_CLOCK_PIN_CAP)

# Scan, clock tree and routing
$(BUILD)/5_scan.odb: $(BUILD)/4_place.odb $(VIEWS) $(call stamp,scan)
	$(call stage,5_scan,flow/mee_top/scan.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/5_scan.odb $(VIEWS) $(call stamp,cts)
	$(call stage,6_cts,flow/mee_top/cts.tcl)

$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb $(VIEWS) $(call stamp,grt)
	$(call stage,7_grt,flow/mee_top/grt.tcl)

$(BUILD)/8_route.odb: $(BUILD)/7_grt.odb $(VIEWS) $(call stamp,route)
	$(call stage,8_route,flow/mee_top/route.tcl)

# Slew, capacitance and hold repaired on the extracted routed top, then a full detailed route
$(BUILD)/8_eco_route.odb: export ECO_SOURCE := 8_route
$(BUILD)/8_eco_route.odb: $(BUILD)/8_route.odb $(VIEWS) $(call stamp,eco_route)
	$(call stage,8_route_extract,flow/mee_top/eco_extract.tcl)
	$(call stage,8_eco_route,flow/mee_top/eco_route.tcl)
	test -f $@

# Threshold-voltage swaps on the extracted repaired top, which keep every wire
$(BUILD)/8_eco.odb: export ECO_SOURCE := 8_eco_route
$(BUILD)/8_eco.odb: $(BUILD)/8_eco_route.odb $(VIEWS) $(call stamp,eco)
	$(call stage,8_eco_extract,flow/mee_top/eco_extract.tcl)
	$(call stage,8_eco,flow/mee_top/eco.tcl)

# A port buffer for scan_en and faster clock buffers on the swapped top, with only the buffer's nets routed again
$(BUILD)/8_eco_fix.odb: $(BUILD)/8_eco.odb $(VIEWS) $(call stamp,eco_fix)
	$(call stage,8_eco_fix,flow/mee_top/eco_fix.tcl)
	test -f $@

# Final database, netlist, DEF and parasitics
$(BUILD)/final.odb: $(BUILD)/8_eco_fix.odb $(VIEWS) $(call stamp,final)
	$(call stage,9_final,flow/mee_top/final.tcl)

$(BUILD)/final.v $(BUILD)/final.def $(BUILD)/final_SS.spef $(BUILD)/final_FF.spef: $(BUILD)/final.odb

# Time the final database again with the current slice views
# This rebuilds nothing, so new views can be judged on the layout that was balanced to the old ones.
timing: $(VIEWS)
	@test -f $(BUILD)/final.odb || { echo "== timing: $(BUILD)/final.odb is missing"; exit 1; }
	$(call stage,11_timing,flow/mee_top/timing.tcl)

# GDS, merged with the cells, the slice and the SRAM outline as ORFS does
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written for that folder.
ifeq ($(ALLOW_MISSING_SLICE_GDS),1)
GDS_ALLOW_EMPTY := fake.*|mee_slice
else
GDS_ALLOW_EMPTY := fake.*
endif
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
            $(SLICE_DIR)/mee_slice.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_GDS_FILE := $(call in_root,$(SLICE_GDS))
$(BUILD)/final.gds: $(BUILD)/final.def $(call stamp,gds)
	@if [ ! -f $(SLICE_GDS_FILE) ]; then \
	  if [ "$(ALLOW_MISSING_SLICE_GDS)" = 1 ]; then \
	    echo "== gds: WARNING $(SLICE_GDS_FILE) is missing, mee_slice stays an empty cell (ALLOW_MISSING_SLICE_GDS=1)"; \
	  else \
	    echo "== gds: $(SLICE_GDS_FILE) is missing; set ALLOW_MISSING_SLICE_GDS=1 to stream without it"; exit 1; \
	  fi; \
	fi
	mkdir -p $(BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/objects/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) --map-files
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=mee_top -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS) $(wildcard $(SLICE_GDS_FILE))" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/10_gds.log; \
	status=$${PIPESTATUS[0]}; \
	echo "10_gds $$(( $$(date +%s) - start ))" >> $(LOGS)/times.txt; exit $$status

# Pictures
$(BUILD)/mee_top_routed.png: $(BUILD)/final.gds $(call stamp,image)
	$(PYTHON_EXE) $(ROOT)/flow/common/layout_image.py $(BUILD)/final.gds $@ 2400 1000

place-image: $(BUILD)/4_place.odb
	echo 'read_db $(BUILD)/4_place.odb; write_def $(BUILD)/4_place.def' | $(OPENROAD)
	$(PYTHON_EXE) $(ROOT)/flow/common/placement_image.py $(BUILD)/4_place.def $(BUILD)/mee_top_placed.png 2400 520 \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_DIR)/mee_slice.lef
