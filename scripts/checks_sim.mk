OWN_CHECKS = $(BUILD)/own_checks

# scan shift through every chain of a level's stitched netlist

SCAN_SHIFT_STAGE ?= 6_final
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --flow-home $(FLOW_HOME)
REGISTER_FILE_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v

scan_shift_options_ingress_bank = --clock clk $(addprefix --model ,$(REGISTER_FILE_MODELS) tests/clock_gate_cell.v)
scan_shift_options_egress_controller = --clock clk --model tests/clock_gate_cell.v
scan_shift_partitions = $(foreach partition,$(PARTITIONS),$(OWN_CHECKS)/$(partition)/netlist.v)
scan_shift_options_fxs_switch = --clock ref_clk --clock apb_clk $(addprefix --partition ,$(scan_shift_partitions)) \
    $(addprefix --model ,$(REGISTER_FILE_MODELS) models/core_pll.v tests/clock_gate_cell.v)

$(OWN_CHECKS)/%/netlist.v: $(BUILD)/%/$(SCAN_SHIFT_STAGE).odb scripts/scan_netlist.tcl
	mkdir -p $(@D)
	LEVEL=$* INPUT=$< OUTPUT=$@.partial $(OPENROAD) 3 scripts/scan_netlist.tcl > $(@D)/netlist.log 2>&1
	mv $@.partial $@

scan-shift-fxs_switch: $(scan_shift_partitions)

scan-shift-%: $(OWN_CHECKS)/%/netlist.v
	$(SCAN_SHIFT) $< $(scan_shift_options_$*) --work $(OWN_CHECKS)/$*/scan_shift 2>&1 | tee $(OWN_CHECKS)/$*/scan_shift.txt

# each damaged copy of the bank's netlist must fail with the message of its fault
SCAN_SHIFT_FAULTS = link:without_reaching enable:bits_wrong

test-scan-shift: $(OWN_CHECKS)/ingress_bank/netlist.v
	mkdir -p $(OWN_CHECKS)/ingress_bank/faults
	for entry in $(SCAN_SHIFT_FAULTS); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; folder=$(OWN_CHECKS)/ingress_bank/faults; \
	    $(PYTHON_EXE) scripts/scan_shift_fault.py $< $$fault $$folder/$$fault.v || exit 1; \
	    if $(SCAN_SHIFT) $$folder/$$fault.v $(scan_shift_options_ingress_bank) --work $$folder/$$fault > $$folder/$$fault.txt 2>&1; then \
	        echo "scan_shift passed the $$fault fault"; exit 1; \
	    fi; \
	    grep "^FAIL.*$${expected//_/ }" $$folder/$$fault.txt || exit 1; \
	done

# four-state reset check of the top's RTL

XCHECK_SOURCES = tests/reset_xcheck_tb.v tests/clock_gate_cell.v $(wildcard models/*.v)

# the synthesis stub of the PLL gives way to its model
xcheck_run = mkdir -p $(2) && \
    iverilog -g2005 -I $(1) -s reset_xcheck_tb -o $(2)/xcheck.vvp $(XCHECK_SOURCES) $$(ls $(1)/*.v | grep -v "/core_pll\.v$$") \
        2>&1 | tee $(2)/iverilog.log && \
    timeout 1800 vvp -n $(2)/xcheck.vvp 2>&1 | tee $(2)/xcheck.txt && \
    grep -q "^PASS$$" $(2)/xcheck.txt

xcheck: FORCE
	$(call xcheck_run,$(RTL_DIR),$(OWN_CHECKS)/xcheck)

# the controller's calendar loses the reset of its counting flag, which no input sets while the bench is idle
XCHECK_FAULT = $(OWN_CHECKS)/xcheck_fault

test-xcheck: FORCE
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r $(RTL_DIR) $(XCHECK_FAULT)/rtl
	sed -i "/^ *counting <= 1'b0;$$/d" $(XCHECK_FAULT)/rtl/controller_calendar.v
	! cmp -s $(RTL_DIR)/controller_calendar.v $(XCHECK_FAULT)/rtl/controller_calendar.v
	if ( $(call xcheck_run,$(XCHECK_FAULT)/rtl,$(XCHECK_FAULT)) ); then \
	    echo "xcheck passed the controller reset fault"; exit 1; \
	fi
	grep "^UNKNOWN egress" $(XCHECK_FAULT)/xcheck.txt
