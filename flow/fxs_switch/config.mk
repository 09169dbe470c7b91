export PLATFORM = asap7
export DESIGN_NAME = fxs_switch

export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/fxs_switch.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 914.286

# the partitions are synthesized on their own and stand here as black boxes; the register files inside them
# are named only so that the hierarchy resolves before the black boxes are made
export SYNTH_BLACKBOXES = ingress_bank egress_controller
export ADDITIONAL_LEFS = $(PROJECT_DIR)/views/core_pll.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/views/core_pll_ss.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536
