export PLATFORM = asap7
export DESIGN_NAME = egress_controller

export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/egress_controller.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 914.286


# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536
