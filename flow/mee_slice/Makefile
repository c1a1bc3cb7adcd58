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

COMMON = $(COMMON_DIR)/libraries.tcl $(COMMON_DIR)/stage.tcl config.mk mee_slice.func.sdc mee_slice.ports.sdc

# Run an openroad stage and keep its log
define stage
	@mkdir -p $(STAGES) $(LOGS) $(REPORTS)
	@echo "== $(1): openroad $(1).tcl"
	@start=$$(date +%s); \
	openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	echo "== $(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

SHELL = /bin/bash

.PHONY: all synth floorplan pdn spares scan gplace place image abstract check ci-checks clean-stages
all: place

synth: $(SYNTH_ODB)
$(SYNTH_ODB): $(VERILOG_FILES) config.mk mee_slice.synth.sdc
	@echo "== synth: ORFS synthesis at WC"
	@start=$$(date +%s); $(ORFS) synth; status=$$?; \
	echo "== synth: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

floorplan: $(STAGES)/floorplan.odb
$(STAGES)/floorplan.odb: $(SYNTH_ODB) floorplan.tcl $(COMMON)
	$(call stage,floorplan)

pdn: $(STAGES)/pdn.odb
$(STAGES)/pdn.odb: $(STAGES)/floorplan.odb pdn.tcl $(COMMON)
	$(call stage,pdn)

spares: $(STAGES)/spares.odb
$(STAGES)/spares.odb: $(STAGES)/pdn.odb spares.tcl $(COMMON)
	$(call stage,spares)

scan: $(STAGES)/scan.odb
$(STAGES)/scan.odb: $(STAGES)/spares.odb scan.tcl $(COMMON)
	$(call stage,scan)

gplace: $(STAGES)/gplace.odb
$(STAGES)/gplace.odb: $(STAGES)/scan.odb gplace.tcl $(COMMON)
	$(call stage,gplace)

place: $(STAGES)/place.odb
$(STAGES)/place.odb: $(STAGES)/gplace.odb place.tcl $(COMMON)
	$(call stage,place)

image: $(WORK)/mee_slice_placed.png
$(WORK)/mee_slice_placed.png: $(STAGES)/place.odb $(COMMON_DIR)/placement_image.py
	@echo "== image: DEF from openroad, picture from klayout"
	echo 'read_db $(STAGES)/place.odb; write_def $(WORK)/place.def' | openroad -threads $(THREADS) -exit -no_init -no_splash
	$(PYTHON_EXE) $(COMMON_DIR)/placement_image.py $(WORK)/place.def $@ 2400 1600 \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(subst VT,,$(ASAP7_USE_VT) $(REPAIR_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

abstract: $(STAGES)/place.odb abstract.tcl timing_view.tcl
	$(call stage,abstract)
	@for corner in SS TT FF; do \
	  echo "== timing view $$corner"; \
	  SLICE_VIEW_CORNER=$$corner VIEW_STAGE=$${VIEW_STAGE:-place} openroad -threads $(THREADS) -exit -no_init -no_splash \
	    $(SLICE_DIR)/timing_view.tcl > $(LOGS)/timing_view_$$corner.log 2>&1 || exit 1; \
	  tail -n 1 $(LOGS)/timing_view_$$corner.log; \
	done

# Views of the globally placed slice, so that CI can synthesize the top
ci-views: $(STAGES)/gplace.odb abstract.tcl timing_view.tcl
	@mkdir -p $(LOGS)
	ABSTRACT_STAGE=gplace openroad -threads $(THREADS) -exit -no_init -no_splash $(SLICE_DIR)/abstract.tcl > $(LOGS)/ci_abstract.log 2>&1
	SLICE_VIEW_CORNER=SS VIEW_STAGE=gplace openroad -threads $(THREADS) -exit -no_init -no_splash \
	  $(SLICE_DIR)/timing_view.tcl > $(LOGS)/ci_timing_view.log 2>&1
	tail -n 1 $(LOGS)/ci_abstract.log $(LOGS)/ci_timing_view.log

ci-checks: $(STAGES)/gplace.odb
	$(call stage,ci_checks)

check: $(STAGES)/place.odb
	openroad -threads $(THREADS) -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; exit $${PIPESTATUS[0]}

clean-stages:
	rm -rf $(STAGES) $(LOGS) $(REPORTS)
