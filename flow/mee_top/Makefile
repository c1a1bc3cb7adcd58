# mee_top physical flow

# Run from the project root: make -f flow/mee_top/Makefile place
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/mee_top
THREADS := 4
SLICE_VIEWS ?= $(ROOT)/build/mee_slice/abstract
NETLIST ?= $(BUILD)/results/asap7/mee_top/base/1_2_yosys.v
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Keep DFFHQx4 out of synthesis
# It has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list is passed on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R

export SLICE_VIEWS NETLIST
export SDC_FUNC := flow/mee_top/mee_top.func.sdc
export OUT_DIR := $(BUILD)

.PHONY: synth floorplan pdn place check check-case
synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
check: $(BUILD)/2_floorplan.odb
	cd $(ROOT) && TOP_ODB=$< $(OPENROAD) scripts/check_top_floorplan.tcl

# Show the check failing on a mirrored slice and a wide channel
check-case: $(BUILD)/2_floorplan.odb
	mkdir -p $(BUILD)/cases
	cd $(ROOT) && TOP_ODB=$< BAD_ODB=$(BUILD)/cases/top_floorplan_mirrored.odb \
	  $(OPENROAD) tests/cases/top_floorplan_mirrored.tcl
	cd $(ROOT) && ! TOP_ODB=$(BUILD)/cases/top_floorplan_mirrored.odb $(OPENROAD) scripts/check_top_floorplan.tcl
	@echo "check-case: the check failed on the bad floorplan, as it should"

$(BUILD)/mee_slice_ports.sv: $(ROOT)/rtl/mee_slice.sv $(ROOT)/flow/mee_top/slice_ports.tcl
	mkdir -p $(BUILD)
	tclsh $(ROOT)/flow/mee_top/slice_ports.tcl $< $@

$(NETLIST): $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/flow/mee_top/config.mk $(BUILD)/mee_slice_ports.sv
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/mee_top/config.mk \
	  WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $@

$(BUILD)/2_floorplan.odb: $(NETLIST) $(ROOT)/flow/mee_top/floorplan.tcl $(ROOT)/flow/mee_top/views.tcl
	mkdir -p $(BUILD)/logs
	cd $(ROOT) && $(OPENROAD) flow/mee_top/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log
	test -f $@

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(ROOT)/flow/mee_top/pdn.tcl
	cd $(ROOT) && $(OPENROAD) flow/mee_top/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log
	test -f $@

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(ROOT)/flow/mee_top/place.tcl
	cd $(ROOT) && $(OPENROAD) flow/mee_top/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log
	test -f $@

# Picture of the placed top
image: $(BUILD)/4_place.odb
	echo 'read_db $(BUILD)/4_place.odb; write_def $(BUILD)/4_place.def' | $(OPENROAD)
	$(PYTHON_EXE) $(ROOT)/flow/common/placement_image.py $(BUILD)/4_place.def $(BUILD)/mee_top_placed.png 2400 520 \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/mee_slice.lef
