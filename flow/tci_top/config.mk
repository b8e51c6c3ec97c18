PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tci_top
export DESIGN_NICKNAME = tci_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tci_top.sdc

# The partition is a black box here and comes back as its abstract at the floorplan. Its RTL is still read, so the
# grid sram view must be known to the reader.
export SYNTH_BLACKBOXES = tci_part
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis, as for the partition
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 937
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
