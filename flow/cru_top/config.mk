# cru_top synthesis in ORFS. The Makefile gives VERILOG_FILES, DONT_USE_CELLS, ASAP7_USE_VT and
# PART_VIEWS, and the later stages are the scripts beside this file.

export PLATFORM = asap7
export DESIGN_NAME = cru_top
export DESIGN_NICKNAME = cru_top
export SDC_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../constraints/cru_top.flow.sdc)

# Front end
export SYNTH_HDL_FRONTEND = slang

# Keep every module, so that instance names and reports follow the RTL
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map at the slow corner for speed, adders left to ABC
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Partitions and top memories as black boxes
export ADDITIONAL_LEFS = $(PART_VIEWS)/cru_part.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/cru_part_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
