# Slice flow

include config.mk

THREADS   ?= 4
WORK      ?= $(PROJECT_DIR)/build/mee_slice
ORFS_OUT   = $(WORK)/results/asap7/mee_slice/base
STAGES     = $(WORK)/stages
LOGS       = $(WORK)/logs/stages
REPORTS    = $(WORK)/reports/stages

export WORK STAGES REPORTS THREADS
export SYNTH_ODB = $(ORFS_OUT)/1_synth.odb
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export COMMON_DIR = $(PROJECT_DIR)/flow/common

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_DIR)/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)"

SHELL = /bin/bash
STAMP_DIR = $(WORK)/stamps
include $(COMMON_DIR)/stamp.mk

# Stage inputs, by content
COMMON = $(COMMON_DIR)/libraries.tcl $(COMMON_DIR)/stage.tcl mee_slice.func.sdc mee_slice.ports.sdc
synth_INPUTS     = $(VERILOG_FILES) mee_slice.synth.sdc synth_arrays.tcl
synth_SETTINGS   = SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
                   ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS SLICE_DONT_USE SLICE_MACROS \
                   SYNTH_CANONICALIZE_TCL
floorplan_INPUTS = floorplan.tcl $(COMMON)
pdn_INPUTS       = pdn.tcl $(COMMON)
spares_INPUTS    = spares.tcl $(COMMON_DIR)/spare_groups.tcl $(COMMON)
scan_INPUTS      = scan.tcl $(COMMON)
gplace_INPUTS    = gplace.tcl line_region.tcl $(COMMON)
gplace_SETTINGS  = PLACE_DENSITY LINE_REGION_HEIGHT
place_INPUTS     = place.tcl $(COMMON_DIR)/ties.tcl $(COMMON)
cts_INPUTS       = cts.tcl $(COMMON)
grt_INPUTS       = grt.tcl $(COMMON)
route_INPUTS     = route.tcl $(COMMON)
eco_route_INPUTS = eco_route.tcl eco_extract.tcl $(COMMON_DIR)/eco_edits.tcl $(COMMON_DIR)/vt_swap.tcl $(COMMON)
eco_INPUTS       = eco.tcl eco_extract.tcl $(COMMON_DIR)/vt_swap.tcl $(COMMON) mee_slice.shift.sdc
eco_fix_INPUTS   = eco_fix.tcl $(COMMON_DIR)/eco_edits.tcl $(COMMON)
final_INPUTS     = final.tcl $(COMMON)
gds_INPUTS       = $(COMMON_DIR)/stream_gds.sh
views_INPUTS     = abstract.tcl cover_abstract.py timing_view.tcl $(COMMON_DIR)/input_slew_limit.tcl $(COMMON)

# Run an openroad stage and keep its log
# $(1) names the script; $(2), if given, the log, and $(3) sets variables for the run.
define stage
	@mkdir -p $(STAGES) $(LOGS) $(REPORTS)
	@echo "== $(or $(2),$(1)): openroad $(1).tcl"
	@start=$$(date +%s); \
	$(3) openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/$(1).tcl 2>&1 | tee $(LOGS)/$(or $(2),$(1)).log; \
	status=$${PIPESTATUS[0]}; \
	echo "== $(or $(2),$(1)): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.log; \
	exit $$status
endef

.PHONY: all synth floorplan pdn spares scan gplace place cts grt route eco_route eco eco_fix final gds views early-views image routed-image \
        check ci-checks ci-views clean-stages
all: gds views routed-image

synth: $(SYNTH_ODB)
$(SYNTH_ODB): $(call stamp,synth)
	@echo "== synth: ORFS synthesis at WC"
	@# ORFS judges its own steps by date, so clear them when the stamp changes
	@rm -f $(ORFS_OUT)/1_* $(ORFS_OUT)/mem.json
	@start=$$(date +%s); $(ORFS) synth; status=$$?; \
	echo "== synth: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

floorplan: $(STAGES)/floorplan.odb
$(STAGES)/floorplan.odb: $(SYNTH_ODB) $(call stamp,floorplan)
	$(call stage,floorplan)

pdn: $(STAGES)/pdn.odb
$(STAGES)/pdn.odb: $(STAGES)/floorplan.odb $(call stamp,pdn)
	$(call stage,pdn)

spares: $(STAGES)/spares.odb
$(STAGES)/spares.odb: $(STAGES)/pdn.odb $(call stamp,spares)
	$(call stage,spares)

scan: $(STAGES)/scan.odb
$(STAGES)/scan.odb: $(STAGES)/spares.odb $(call stamp,scan)
	$(call stage,scan)

gplace: $(STAGES)/gplace.odb
$(STAGES)/gplace.odb: $(STAGES)/scan.odb $(call stamp,gplace)
	$(call stage,gplace)

place: $(STAGES)/place.odb
$(STAGES)/place.odb: $(STAGES)/gplace.odb $(call stamp,place)
	$(call stage,place)

cts: $(STAGES)/cts.odb
$(STAGES)/cts.odb: $(STAGES)/place.odb $(call stamp,cts)
	$(call stage,cts)

grt: $(STAGES)/grt.odb
$(STAGES)/grt.odb: $(STAGES)/cts.odb $(call stamp,grt)
	$(call stage,grt)

route: $(STAGES)/route.odb
$(STAGES)/route.odb: $(STAGES)/grt.odb $(call stamp,route)
	$(call stage,route)

# Buffers for the slew misses and the widest select nets on setup paths, on
# the extracted routed slice, then a full detailed route from the guides
eco_route: $(STAGES)/eco_route.odb
$(STAGES)/eco_route.odb: $(STAGES)/route.odb $(call stamp,eco_route)
	$(call stage,eco_extract,route_extract,ECO_SOURCE=route)
	$(call stage,eco_route)

# Threshold-voltage swaps on the extracted routed slice, which keep every wire
eco: $(STAGES)/eco.odb
$(STAGES)/eco.odb: $(STAGES)/eco_route.odb $(call stamp,eco)
	$(call stage,eco_extract,eco_extract,ECO_SOURCE=eco_route)
	$(call stage,eco)

# Later clocks for the flops that still miss setup after the swaps, with
# only the new cells' nets routed again. Not part of all: on slice-final-9
# its route ended with 51 markers (runs/slice-eco-fix-1.rst).
eco_fix: $(STAGES)/eco_fix.odb
$(STAGES)/eco_fix.odb: $(STAGES)/eco.odb $(call stamp,eco_fix)
	$(call stage,eco_fix)

# Fill, final database, netlist, DEF and parasitics
final: $(WORK)/final.odb
$(WORK)/final.odb: $(STAGES)/eco.odb $(call stamp,final)
	$(call stage,final)

gds: $(WORK)/final.gds
$(WORK)/final.gds: $(WORK)/final.odb $(call stamp,gds)
	@echo "== gds: DEF streamed with the cell GDS by klayout"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' bash $(COMMON_DIR)/stream_gds.sh mee_slice $(WORK)/final.def $@ $(WORK)/gds \
	  "$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(subst VT,,$(ASAP7_USE_VT) $(REPAIR_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  "$(foreach vt,$(subst VT,,$(ASAP7_USE_VT) $(REPAIR_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  2>&1 | tee $(LOGS)/gds.log; status=$${PIPESTATUS[0]}; \
	echo "== gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.log; exit $$status

# Views for the top: abstract LEF, then one Liberty view a session for each
# corner, from the routed slice and its extracted parasitics
views: $(WORK)/abstract/mee_slice_FF.lib
$(WORK)/abstract/mee_slice_FF.lib: $(WORK)/final.odb $(call stamp,views)
	@mkdir -p $(LOGS)
	ABSTRACT_STAGE=final openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { tail $(LOGS)/abstract.log; exit 1; }
	@tail -n 1 $(LOGS)/abstract.log
	@for corner in SS TT FF; do \
	  echo "== timing view $$corner"; \
	  SLICE_VIEW_CORNER=$$corner VIEW_STAGE=final openroad -threads $(THREADS) -exit -no_init -no_splash \
	    $(SLICE_DIR)/timing_view.tcl > $(LOGS)/timing_view_$$corner.log 2>&1 || { tail $(LOGS)/timing_view_$$corner.log; exit 1; }; \
	  tail -n 1 $(LOGS)/timing_view_$$corner.log; \
	done
	echo final > $(WORK)/abstract/STAGE

# Early views from the clock-tree stage, so that the top can be placed and
# routed while the slice routes. The abstract is already final in shape.
early-views: $(STAGES)/cts.odb abstract.tcl cover_abstract.py timing_view.tcl
	@mkdir -p $(LOGS)
	ABSTRACT_STAGE=cts openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/abstract.tcl > $(LOGS)/early_abstract.log 2>&1 || { tail $(LOGS)/early_abstract.log; exit 1; }
	for corner in SS TT FF; do \
	  SLICE_VIEW_CORNER=$$corner VIEW_STAGE=cts openroad -threads $(THREADS) -exit -no_init -no_splash \
	    $(SLICE_DIR)/timing_view.tcl > $(LOGS)/early_timing_view_$$corner.log 2>&1 || exit 1; \
	  tail -n 1 $(LOGS)/early_timing_view_$$corner.log; \
	done
	echo cts > $(WORK)/abstract/STAGE

# Pictures of the placed and the routed slice
routed-image: $(WORK)/mee_slice_routed.png
$(WORK)/mee_slice_routed.png: $(WORK)/final.gds $(COMMON_DIR)/layout_image.py
	$(PYTHON_EXE) $(COMMON_DIR)/layout_image.py $(WORK)/final.gds $@ 2400 1600

image: $(WORK)/mee_slice_placed.png
$(WORK)/mee_slice_placed.png: $(STAGES)/place.odb $(COMMON_DIR)/placement_image.py
	@echo "== image: DEF from openroad, picture from klayout"
	echo 'read_db $(STAGES)/place.odb; write_def $(WORK)/place.def' | openroad -threads $(THREADS) -exit -no_init -no_splash
	$(PYTHON_EXE) $(COMMON_DIR)/placement_image.py $(WORK)/place.def $@ 2400 1600 \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(subst VT,,$(ASAP7_USE_VT) $(REPAIR_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Views of the globally placed slice, so that CI can synthesize the top
ci-views: $(STAGES)/gplace.odb abstract.tcl cover_abstract.py timing_view.tcl
	@mkdir -p $(LOGS)
	ABSTRACT_STAGE=gplace openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/abstract.tcl > $(LOGS)/ci_abstract.log 2>&1
	for corner in SS TT FF; do \
	  SLICE_VIEW_CORNER=$$corner VIEW_STAGE=gplace openroad -threads $(THREADS) -exit -no_init -no_splash \
	    $(SLICE_DIR)/timing_view.tcl > $(LOGS)/ci_timing_view_$$corner.log 2>&1 || exit 1; \
	  tail -n 1 $(LOGS)/ci_timing_view_$$corner.log; \
	done
	tail -n 1 $(LOGS)/ci_abstract.log
	echo gplace > $(WORK)/abstract/STAGE

ci-checks: $(STAGES)/gplace.odb
	$(call stage,ci_checks)

check: $(STAGES)/place.odb
	openroad -threads $(THREADS) -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; exit $${PIPESTATUS[0]}

clean-stages:
	rm -rf $(STAGES) $(LOGS) $(REPORTS)
