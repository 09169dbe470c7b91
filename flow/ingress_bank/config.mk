export PLATFORM = asap7
export DESIGN_NAME = ingress_bank

export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/ingress_bank.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 914.286

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536
