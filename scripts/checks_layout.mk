# own layout and flat timing checks, on the newest layout database of each level or on its sign-off run

OWN = $(BUILD)/own_checks
OWN_THREADS ?= 2
OWN_LEVELS = ingress_bank egress_controller fxs_switch
OWN_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(OWN_THREADS)
OWN_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -exit

newest_database = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[3-6]_*.odb)))
built_tree = $(if $(filter 4_% 5_% 6_%,$(notdir $(call newest_database,$(1)))),1,0)
routed = $(if $(filter 5_2_% 6_%,$(notdir $(call newest_database,$(1)))),1,0)

# a sign-off run with extracted parasitics stands in for the database's estimate
SIGNOFF_RUN_ingress_bank ?= $(BUILD)/signoff/ingress_bank
SIGNOFF_RUN_egress_controller ?= $(BUILD)/signoff/egress_controller
SIGNOFF_RUN_fxs_switch ?= $(BUILD)/signoff/fxs_switch
flat_input = $(if $(wildcard $(SIGNOFF_RUN_$(1))/parasitics/*.spef),$(SIGNOFF_RUN_$(1)),$(OWN)/views/$(1))
flat_views = $(foreach level,$(OWN_LEVELS),$(if $(filter $(OWN)/views/%,$(call flat_input,$(level))),views-$(level)))
flat_environment = BANK=$(call flat_input,ingress_bank) CONTROLLER=$(call flat_input,egress_controller) \
    TOP=$(call flat_input,fxs_switch)

.PHONY: flat-timing-slow flat-timing-fast test-flat-timing test-check-layout \
    $(foreach level,$(OWN_LEVELS),check-layout-$(level) views-$(level))

# netlist and placement parasitics of each level's newest database, written again when the database or the
# writer is newer; databases are taken as they stand, so that no check starts a layout stage

$(foreach level,$(OWN_LEVELS),views-$(level)): views-%:
	mkdir -p $(OWN)/views
	database=$(call newest_database,$*); \
	test -n "$$database" || { echo "FAIL no layout database of $* in $(BUILD)/$*"; exit 1; }; \
	if grep -qx "database $$database" $(OWN)/views/$*/source 2>/dev/null && [ ! $$database -nt $(OWN)/views/$*/source ] \
	    && [ ! scripts/write_views.tcl -nt $(OWN)/views/$*/source ]; then exit 0; fi; \
	rm -rf $(OWN)/views/$*.partial; \
	LEVEL=$* INPUT=$$database OUTPUT=$(OWN)/views/$*.partial CLOCK_TREE=$(call built_tree,$*) BUILD=$(BUILD) \
	    $(OWN_OPENROAD) scripts/write_views.tcl > $(OWN)/views/$*.log 2>&1 || { echo "FAIL views of $*: $(OWN)/views/$*.log"; exit 1; }; \
	rm -rf $(OWN)/views/$*; \
	mv $(OWN)/views/$*.partial $(OWN)/views/$*

# flat timing, one mode and corner a session, with setup and hold in each; the fast corner also times the bank alone
# for the hold inside it
FLAT_MODES = func scan_shift

flat-timing-slow flat-timing-fast: flat-timing-%: $(flat_views)
	mkdir -p $(OWN)/flat_$*
	$(if $(filter fast,$*),CORNER=fast BANK=$(call flat_input,ingress_bank) OUTPUT=$(OWN)/flat_$*/bank_alone.txt \
	    $(OWN_STA) scripts/bank_timing.tcl > $(OWN)/flat_$*/bank_alone.log 2>&1)
	status=0; \
	for mode in $(FLAT_MODES); do \
	    CORNER=$* MODE=$$mode $(flat_environment) $(if $(filter fast,$*),BANK_ALONE=$(OWN)/flat_$*/bank_alone.txt) \
	        OUTPUT=$(OWN)/flat_$*/$$mode $(OWN_STA) scripts/flat_timing.tcl 2>&1 | tee $(OWN)/flat_$*/$$mode.log | grep -v "^Warning"; \
	    grep -q "^flat_timing: all passed" $(OWN)/flat_$*/$$mode.log || status=1; \
	done; \
	exit $$status

# each fault must fail its check with its message at the place it names; FAULT names the damage in
# scripts/timing_fault.tcl, missing is a top without views and alone_section a bank-alone result without its line
TIMING_FAULTS = setup:slow:func:FAIL_setup_WNS setup:fast:scan_shift:FAIL_setup_WNS \
    hold:fast:func:FAIL_hold_WNS hold:slow:func:FAIL_hold_WNS hold:slow:scan_shift:FAIL_hold_WNS \
    bank_hold:fast:func:FAIL_hold_inside insertion:slow:func:FAIL_insertion_delay skew:fast:func:FAIL_skew \
    unmatched:fast:scan_shift:names_objects_that_do_not_exist missing:slow:func:holds_neither \
    alone_section:fast:func:gives_no_hold_of_the_bank_alone

test-flat-timing: $(flat_views)
	mkdir -p $(OWN)/faults
	CORNER=fast BANK=$(call flat_input,ingress_bank) OUTPUT=$(OWN)/faults/bank_alone.txt \
	    $(OWN_STA) scripts/bank_timing.tcl > $(OWN)/faults/bank_alone.log 2>&1
	: > $(OWN)/faults/no_alone.txt
	for entry in $(TIMING_FAULTS); do \
	    fault=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; mode=$${rest%%:*}; \
	    expected=$${rest#*:}; run=$(OWN)/faults/$$fault.$$corner.$$mode; \
	    top=$(call flat_input,fxs_switch); alone=$(OWN)/faults/bank_alone.txt; \
	    if [ $$fault = missing ]; then top=$(OWN)/faults/no_such_run; fi; \
	    if [ $$fault = alone_section ]; then alone=$(OWN)/faults/no_alone.txt; fi; \
	    if CORNER=$$corner MODE=$$mode $(flat_environment) TOP=$$top FAULT=$$fault BANK_ALONE=$$alone \
	        OUTPUT=$$run $(OWN_STA) scripts/flat_timing.tcl > $$run.timing 2>&1; then \
	        echo "flat_timing passed the $$fault fault in $$mode mode at the $$corner corner"; exit 1; \
	    fi; \
	    target=$$(sed -n 's/^FAULT .*, expected at //p' $$run.timing); \
	    grep "^FAIL" $$run.timing | grep "$${expected//_/ }" | grep -F "$$target" || \
	        { echo "flat_timing did not report the $$fault fault in $$mode mode at the $$corner corner"; exit 1; }; \
	done
	echo "test-flat-timing: every timing fault failed its check"

# static checks of the newest database: the floorplan checks again, then the layout checks

$(foreach level,$(OWN_LEVELS),check-layout-$(level)): check-layout-%:
	mkdir -p $(OWN)/$*
	test -n "$(call newest_database,$*)" || { echo "FAIL no layout database of $* in $(BUILD)/$*"; exit 1; }
	status=0; \
	LEVEL=$* INPUT=$(call newest_database,$*) $(OWN_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(OWN)/$*/check_floorplan.log || status=1; \
	LEVEL=$* INPUT=$(call newest_database,$*) ROUTED=$(call routed,$*) $(OWN_OPENROAD) scripts/check_layout.tcl 2>&1 \
	    | tee $(OWN)/$*/check_layout.log || status=1; \
	exit $$status

# each damaged copy of a placed level must fail its check with its message; FAULT names the damage in
# scripts/floorplan_fault.tcl, and unrouted is the placed bank taken for a routed one
LAYOUT_FAULTS = ingress_bank:slvt:check_layout:SLVT_share \
    ingress_bank:utilization:check_floorplan:more_than_ten_points \
    ingress_bank:signal_layer:check_floorplan:is_routed_on_M7 \
    ingress_bank:supply_layer:check_floorplan:above_the_supply_limit \
    ingress_bank:unrouted:check_layout:no_signal_wiring \
    fxs_switch:channel:check_floorplan:more_than_12_um \
    fxs_switch:ring_cell:check_floorplan:lies_in_the_PLL_ring \
    fxs_switch:ring_wire:check_layout:routed_through_the_PLL_ring \
    fxs_switch:pll_strap:check_floorplan:VDD_shape_on_M8_crosses_the_PLL_ring \
    fxs_switch:vdda_feed:check_layout:do_not_reach_the_PLL \
    fxs_switch:vdda_bumps:check_layout:VDDA_supply_pins:_0 \
    fxs_switch:pll_pins:check_layout:PLL_pin \
    fxs_switch:power_layer:check_floorplan:is_routed_on_M8

test-check-layout:
	mkdir -p $(OWN)/faults
	for level in ingress_bank fxs_switch; do \
	    test -f $(BUILD)/$$level/3_2_detail_place.odb || { echo "FAIL no placed database of $$level"; exit 1; }; \
	done
	for entry in $(LAYOUT_FAULTS); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; rest=$${rest#*:}; check=$${rest%%:*}; \
	    expected=$${rest#*:}; database=$(OWN)/faults/$$fault.odb; \
	    if [ $$fault = unrouted ]; then \
	        database=$(BUILD)/$$level/3_2_detail_place.odb; \
	    else \
	        LEVEL=$$level INPUT=$(BUILD)/$$level/3_2_detail_place.odb FAULT=$$fault OUTPUT=$$database \
	            $(OWN_OPENROAD) scripts/floorplan_fault.tcl > $(OWN)/faults/$$fault.log 2>&1 || exit 1; \
	    fi; \
	    if LEVEL=$$level INPUT=$$database ROUTED=1 $(OWN_OPENROAD) scripts/$$check.tcl > $(OWN)/faults/$$fault.check 2>&1; then \
	        echo "$$check passed the $$fault fault"; exit 1; \
	    fi; \
	    grep "^FAIL.*$${expected//_/ }" $(OWN)/faults/$$fault.check || { echo "$$check did not report the $$fault fault"; exit 1; }; \
	done
	echo "test-check-layout: every layout fault failed its check"

# M2 and M3 gaps by edge length over the whole stream of each partition, the DEF naming the supply shapes; the
# top's stream holds its partitions, whose supply shapes only their own DEFs name, so it is not measured here
GAP_LEVELS = ingress_bank egress_controller

.PHONY: test-check-gaps $(foreach level,$(GAP_LEVELS),check-gaps-$(level))

$(foreach level,$(GAP_LEVELS),check-gaps-$(level)): check-gaps-%:
	mkdir -p $(OWN)/$*
	test -f $(BUILD)/$*/6_final.gds || { echo "FAIL no stream of $* in $(BUILD)/$*"; exit 1; }
	$(PYTHON_EXE) scripts/check_metal_gaps.py $(BUILD)/$*/6_final.gds $(BUILD)/$*/6_final.def $(OWN)/$*/metal_gaps.tsv \
	    $(PLATFORM_LEFS) $($*_lefs) 2>&1 | tee $(OWN)/$*/metal_gaps.log

# the clean stream must pass, and each stream of scripts/metal_gap_faults.py must fail with the rule that it names
test-check-gaps:
	rm -rf $(OWN)/gap_faults
	$(PYTHON_EXE) scripts/metal_gap_faults.py $(OWN)/gap_faults
	$(PYTHON_EXE) scripts/check_metal_gaps.py $(OWN)/gap_faults/clean.gds $(OWN)/gap_faults/clean.def \
	    $(OWN)/gap_faults/clean.tsv $(firstword $(PLATFORM_LEFS)) > $(OWN)/gap_faults/clean.check 2>&1 \
	    || { echo "check_metal_gaps failed the clean stream"; exit 1; }
	while read -r fault expected; do \
	    run=$(OWN)/gap_faults/$$fault; \
	    if $(PYTHON_EXE) scripts/check_metal_gaps.py $$run.gds $$run.def $$run.tsv $(firstword $(PLATFORM_LEFS)) \
	        > $$run.check 2>&1; then \
	        echo "check_metal_gaps passed the $$fault fault"; exit 1; \
	    fi; \
	    grep "^FAIL.*$${expected//_/ }" $$run.check || { echo "check_metal_gaps did not report the $$fault fault"; exit 1; }; \
	done < $(OWN)/gap_faults/faults.txt
	echo "test-check-gaps: every gap fault failed its check"
