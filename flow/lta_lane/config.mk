PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR = $(PROJECT_DIR)/rtl

export PLATFORM = asap7
export DESIGN_NAME = lta_lane
export DESIGN_NICKNAME = lta_lane

# SOURCES
export VERILOG_FILES ?= $(RTL_DIR)/lta_pkg.sv \
  $(sort $(filter-out $(RTL_DIR)/lta_pkg.sv $(RTL_DIR)/lta_top.sv, $(wildcard $(RTL_DIR)/lta_*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/lane_*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lta_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Hierarchy is kept so that scan, timing reports and the Vt count can
# name the module of every cell.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888
# The platform maps at its fast corner unless told otherwise.
export CORNER = WC
# SLVT stays out of synthesis: given all three Vts, ABC made 37% of the
# lane's cells SLVT, against a limit of 25%.
export ASAP7_USE_VT = LVT RVT
