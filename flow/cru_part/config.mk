# cru_part synthesis in ORFS, with sources and cell choices from the root Makefile

export PLATFORM = asap7
export DESIGN_NAME = cru_part
export DESIGN_NICKNAME = cru_part
export SDC_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../constraints/cru_part.flow.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Front end. Arrays stay registers: the tables are macros, and the small arrays are written through
# their own clock gates, which Yosys's memory mapping can't take.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Keep every module, so that instance names and reports follow the RTL. Constants are still
# carried across the module boundaries (a wrapper that ties an adder to subtract, for example).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# Map at the slow corner for speed. The stock adder map (FAx1, HAxp5) is too slow at 1.0 GHz,
# so adders are left to ABC.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Table macros as black boxes
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
