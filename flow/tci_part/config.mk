PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tci_part
export DESIGN_NICKNAME = tci_part
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/tci_part/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, $(PART_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tci_part.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 937

# the stock adder map (FAx1, HAxp5) and the extra abc pass left the multipliers short of 1 GHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
