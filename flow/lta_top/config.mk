PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR = $(PROJECT_DIR)/rtl

export PLATFORM = asap7
export DESIGN_NAME = lta_top
export DESIGN_NICKNAME = lta_top

# SOURCES
# flow/scripts/synth.sh adds the lane's port list, taken from its RTL.
export VERILOG_FILES ?= $(RTL_DIR)/lta_pkg.sv \
  $(sort $(filter-out $(RTL_DIR)/lta_pkg.sv $(RTL_DIR)/lta_lane.sv, $(wildcard $(RTL_DIR)/lta_*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/top_*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lta_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The lane is hardened on its own and placed eight times from its views.
export SYNTH_BLACKBOXES = lta_lane

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# The lane's register file is listed too, because its wrapper is among
# the common wrapper sources that the top reads.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross module boundaries. Without it the formatter's second
# arbitration group kept some 1,200 AND-OR gates with one input tied low,
# all on one tie net of 1,261 loads.
export SYNTH_OPT_HIER = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888
# The platform maps at its fast corner unless told otherwise.
export CORNER = WC
# SLVT stays out of synthesis: given all three Vts, ABC made 37% of the
# lane's cells SLVT, against a limit of 25%.
export ASAP7_USE_VT = LVT RVT
