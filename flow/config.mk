# Agraffe-G2D settings for OpenROAD-flow-scripts, read by the root Makefile

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

export PLATFORM    = asap7
export DESIGN_NAME = agraffe_g2d

# Libraries
# LVT comes first, so it gives the flops, ties and clock buffers. SLVT is
# kept for the paths that need it and must stay under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Constraints
# SDC_FILE is unset by the time the CTS hook runs, so it reads FLOW_SDC.
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Synthesis
LANES ?= 2
export VERILOG_FILES = $(PROJECT_DIR)/rtl/g2d_pkg.sv \
                       $(filter-out %/g2d_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# Flat synthesis still names each flop after its register's full path (for
# example u_lane[2].v_left_q[5]), which the slice and scan scripts rely on.
export SYNTH_HIERARCHICAL = 0

# The stock adder map (FAx1, HAxp5) gives slow multipliers on ASAP7, so the
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/hooks/synth.tcl

# Floorplan
# The floorplan hook sets the real die and core, so this is only a start.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/floorplan/pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Later stages
# Placement, the clock tree, routing and finishing keep their settings in files
# of their own, so that a change there restarts the flow from that stage.
include $(PROJECT_DIR)/flow/place/settings.mk
include $(PROJECT_DIR)/flow/cts/settings.mk
include $(PROJECT_DIR)/flow/route/settings.mk
include $(PROJECT_DIR)/flow/finish/settings.mk
