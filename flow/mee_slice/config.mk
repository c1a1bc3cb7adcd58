# Slice flow settings

export DESIGN_NAME     = mee_slice
export DESIGN_NICKNAME = mee_slice
export PLATFORM        = asap7

export SLICE_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(realpath $(SLICE_DIR)/../..)

# Sources and constraints
# The slice's own sources, as the sign-off design file lists them
SLICE_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/mee_slice.json'))['files']))")
export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(SLICE_SOURCES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(SLICE_DIR)/mee_slice.synth.sdc
export FUNC_SDC_FILE       = $(SLICE_DIR)/mee_slice.func.sdc
export SHIFT_SDC_FILE      = $(SLICE_DIR)/mee_slice.shift.sdc

# Macros
export SLICE_MACROS    = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis. SLVT is left out of mapping and offered to setup repair only,
# which keeps its share far below the 25% limit; its LEF rides along above.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 892
export SYNTH_CANONICALIZE_TCL  = $(SLICE_DIR)/synth_arrays.tcl

# The platform file overwrites DONT_USE_CELLS, so the slice's list is passed on
# make's command line. DFFHQx4 goes because it has no scan twin.
export SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# 3:2 with the north edge on the M4 track grid (a height of a multiple of
# 2.16 um), sized so that the placed slice sits near 47.2 % and the routed
# one near 48.6 %, both inside 48 +- 1. The routed slice has grown 1.4
# points since placement.
export CORE_WIDTH      ?= 265.68
export CORE_HEIGHT     ?= 177.12
export CORE_MARGIN      = 2.16
export MACRO_CHANNEL    = 20.0
export MACRO_HALO_X     = 1.08
export MACRO_HALO_Y     = 0.54
# Gap between stacked macros (um), clear of wide-metal M4 spacing at their pins
export MACRO_STACK_GAP  = 0.192
export TAP_DISTANCE     = 25

# Clock tree: give the four tag data SRAMs a branch of their own (cts.tcl)
export SLICE_DATA_CLOCK_BRANCH ?= 0

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export RESERVED_TRACK_LAYER  = M6
export RESERVED_TRACK_PERIOD = 3

# Spares and scan
export SPARE_AREA_PERCENT = 3
export SPARE_CELL_GROWTH  = 1.42
export SCAN_CHAINS        = 4

# Placement
export PLACE_DENSITY = 0.50
# Height of the band above the cipher pins that holds the verify unit's line register (um)
export LINE_REGION_HEIGHT = 24
export REPAIR_VT     = SLVT
# The flow's own repair limits: fanout and wire length (um)
export REPAIR_MAX_FANOUT = 32
export REPAIR_MAX_WIRE   = 160
