PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
BUILD_DIR   := $(PROJECT_DIR)/build/flow

# DESIGN
export DESIGN_NAME     = knot_msr
export DESIGN_NICKNAME = knot_msr
export PLATFORM        = asap7
export WORK_HOME       = $(BUILD_DIR)
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Synthesis maps at the slow corner, and the placer and the resizer see both corners. The SRAM
# has only a typical view, which the fast corner reads again under another library name.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BUILD_DIR)/lib/fakeram_256x128_fast.lib

# SYNTHESIS
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE      :=
export ABC_AREA           ?= 0
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/register_names.tcl

# FLOORPLAN
# The outline stays at its figures from the RTL freeze, so that synthesis or repair moves the
# utilization a little and the outline not at all.
export DIE_AREA            = 0 0 363.852 228.96
export CORE_AREA           = 2.16 2.16 361.692 226.8
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/power.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export PLACE_DENSITY       ?= 0.62
export DONT_BUFFER_PORTS   = 0

# Scan chains are stitched after global placement, so that the resizer buffers the new scan nets
# and detailed placement legalizes the scan output buffers.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# LATER STAGES
# Each stage from the clock tree on keeps its settings in a file of its own, so that a change
# there reruns the flow from that stage and not from synthesis.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/grt.mk
include $(FLOW_DIR)/final.mk
