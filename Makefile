SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
# thread counts are pinned per level, and for the detailed route per level and stage, since placement and routing
# results change with them
ingress_bank_THREADS = 4
egress_controller_THREADS = 4
fxs_switch_THREADS = 8
ingress_bank_detail_route_THREADS = 7
egress_controller_detail_route_THREADS = 9
# the top's detailed route took 38 GB on 12 threads in its second pass, so it runs with nothing beside it
fxs_switch_detail_route_THREADS = 12
# the ECO stage's detailed route visits every tile again, so it gets the detailed route's threads
ingress_bank_eco_THREADS = 7
egress_controller_eco_THREADS = 7
RTL_DIR ?= rtl
BUILD = build
export BUILD
LEVELS = ingress_bank egress_controller fxs_switch
PARTITIONS = ingress_bank egress_controller

# sources of each level; the top needs every module to black-box its partitions
COMMON_RTL = $(addprefix $(RTL_DIR)/,fxs_parameters.vh clock_gate.v synchronizer.v)
ingress_bank_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/ingress_bank.v $(RTL_DIR)/bank_*.v $(RTL_DIR)/sram_*.v))
egress_controller_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/egress_controller.v $(RTL_DIR)/controller_*.v))
fxs_switch_RTL = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh))
OPENROAD = openroad -exit -no_init -threads

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it comes from the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: coverage mutants all synth place route gds routed-reports own-checks test-own-checks signoff xcheck test-xcheck test-scan-shift reports check test-check-floorplan test-flow-checks ci early clean FORCE function model-test
all: reports check

# synthesis

$(BUILD)/%/1_synth.digest: FORCE
	scripts/digest $@ flow/$*/config.mk constraints/$*.func.sdc $($*_RTL)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.digest
	rm -rf $(BUILD)/$*/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory $(abspath $(BUILD))/$*/orfs/results/asap7/$*/base/1_2_yosys.v \
	    DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(abspath $(BUILD))/$*/orfs \
	    PROJECT_DIR=$(CURDIR) RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$($*_THREADS) \
	    VERILOG_FILES="$(abspath $(filter %.v,$($*_RTL)))" \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" > $(BUILD)/$*/1_synth.log 2>&1
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/1_synth_stat.txt
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# layout stages: each reads the database of the one before and writes its own

stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
global_place_sources = flow/scan_stitch.tcl
global_route_sources = flow/port_buffers.tcl
eco_sources = flow/extract.tcl flow/eco_in_place.tcl
# the top and the controller mend hold with buffers only where hold misses; every level routes an ECO's nets in
# the block
ingress_bank_eco_sources = flow/eco_route.tcl
fxs_switch_eco_sources = flow/eco_route.tcl flow/eco_hold.tcl
egress_controller_eco_sources = flow/eco_route.tcl flow/eco_hold.tcl
# stages after placement also read the level's clock tree and routing settings
closure_stages = clock_tree clock_balance clock_repair global_route detail_route eco final
# the top's floorplan and placement read the partitions' abstracts and their timing on global routes, which exist
# long before the routed views, and the top's later stages read the routed views
# TOP_VIEWS = early builds the whole top on the early views, so that it need not wait for the partitions' detailed
# routes; sign-off then times it with the routed views all the same
TOP_VIEWS ?= routed
fxs_switch_views = views/core_pll.lef views/core_pll_ss.lib views/core_pll_ff.lib \
    $(foreach partition,$(PARTITIONS),$(if $(filter early,$(TOP_VIEWS)), \
        $(addprefix $(BUILD)/$(partition)/$(partition),.lef _early_slow.lib _early_fast.lib _early.latency), \
        $(addprefix $(BUILD)/$(partition)/$(partition),.lef _slow.lib _fast.lib) $(BUILD)/$(partition)/6_final.latency))
fxs_switch_place_views = views/core_pll.lef views/core_pll_ss.lib views/core_pll_ff.lib \
    $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD)/$(partition)/$(partition),.lef _early_slow.lib _early_fast.lib))
stage_views = $(if $(filter $(2),$(closure_stages)),$($(1)_views),$($(1)_place_views))

# a stage reads its input through the digest, by content, so the input is only ordered before it and a file
# written again with the same content reruns nothing
define stage
$(BUILD)/$(1)/$(2).digest: FORCE $(BUILD)/$(1)/$(4) $(call stage_views,$(1),$(3))
	scripts/digest $$@ $(call stage_script,$(1),$(3)) flow/load.tcl flow/checks.tcl $($(3)_sources) $($(1)_$(3)_sources) flow/$(1)/settings.tcl \
	    $(if $(filter $(3),$(closure_stages)),flow/$(1)/closure.tcl $(wildcard flow/$(1)/clock_procs.tcl)) \
	    constraints/$(1).func.sdc $(BUILD)/$(1)/$(4) $(call stage_views,$(1),$(3))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).digest | $(BUILD)/$(1)/$(4)
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) INPUT=$(BUILD)/$(1)/$(4) OUTPUT=$$@.partial VIEWS=$(BUILD)/$(1)/$(2) \
	    VIEW_SET=$(if $(filter $(3),$(closure_stages)),$(if $(filter fxs_switch,$(1)),$(TOP_VIEWS),routed),early) \
	    $(OPENROAD) $(or $($(1)_$(3)_THREADS),$($(1)_THREADS)) $(call stage_script,$(1),$(3)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log > /dev/null
	mv $$@.partial $$@
endef

define level_stages
$(call stage,$(1),2_1_floorplan,floorplan,1_synth.v)
$(call stage,$(1),2_2_macros,macros,2_1_floorplan.odb)
$(call stage,$(1),2_3_power,power,2_2_macros.odb)
$(call stage,$(1),2_4_pins,pins,2_3_power.odb)
$(call stage,$(1),2_5_taps,taps,2_4_pins.odb)
$(call stage,$(1),2_6_scan,scan,2_5_taps.odb)
$(call stage,$(1),3_1_global_place,global_place,2_6_scan.odb)
$(call stage,$(1),3_2_detail_place,detail_place,3_1_global_place.odb)
$(call stage,$(1),4_1_clock_tree,clock_tree,3_2_detail_place.odb)
$(call stage,$(1),5_1_global_route,global_route,$(clock_result_$(1)))
$(call stage,$(1),5_2_detail_route,detail_route,5_1_global_route.odb)
$(call stage,$(1),5_3_eco,eco,5_2_detail_route.odb)
$(call stage,$(1),6_final,final,5_3_eco.odb)
endef

# the top's trunk is balanced and its timing repaired in stages of their own, each in a new session, since the
# timer does not see a clock path through buffers added in the same session
clock_result_ingress_bank = 4_1_clock_tree.odb
clock_result_egress_controller = 4_1_clock_tree.odb
clock_result_fxs_switch = 4_3_clock_repair.odb
$(eval $(call stage,fxs_switch,4_2_clock_balance,clock_balance,4_1_clock_tree.odb))
$(eval $(call stage,fxs_switch,4_3_clock_repair,clock_repair,4_2_clock_balance.odb))

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_2_detail_place.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)

# layout stream: the routed DEF merged with the kit's cells and, at the top, the partitions' streams; the register
# files and the PLL have no layout here, so their cells stay empty
PLATFORM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ingress_bank_gds =
egress_controller_gds =
fxs_switch_gds = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.gds)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb $$($$*_gds)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* \
	    --lef-files $(PLATFORM_LEFS) $($*_lefs) > $(BUILD)/$*/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*|core_pll' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/6_final.def \
	    -rd in_files="$(PLATFORM_GDS) $($*_gds)" -rd seal_file="" -rd out_file=$@.partial.gds \
	    -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/logs/6_gds.log 2>&1
	mv $@.partial.gds $@

gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)

# partition views for the top: the abstract from global routing, whose pins and blocked layers detailed routing does
# not change, early timing on global-route parasitics for the top's placement, and the routed timing for the rest,
# each corner in a session of its own

$(BUILD)/%/abstract.digest: FORCE $(BUILD)/%/5_1_global_route.odb
	scripts/digest $@ flow/abstract.tcl flow/load.tcl flow/checks.tcl flow/$*/settings.tcl flow/$*/closure.tcl \
	    constraints/$*.func.sdc $(BUILD)/$*/5_1_global_route.odb

$(BUILD)/%/timing.digest: FORCE $(BUILD)/%/6_final.odb
	scripts/digest $@ flow/abstract.tcl flow/load.tcl flow/checks.tcl flow/$*/settings.tcl constraints/$*.func.sdc \
	    $(BUILD)/$*/6_final.odb

$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_early.latency): %_early.latency: %_early_slow.lib
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_early_slow.lib): %_early_slow.lib: %_early_fast.lib
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_early_fast.lib): %_early_fast.lib: %.lef
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_slow.lib): %_slow.lib: %_fast.lib
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_typical.lib): %_typical.lib: %_fast.lib
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.latency): $$(@D)/$$(notdir $$(@D))_fast.lib
$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_fast.lib): $$(@D)/timing.digest

$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef): $$(@D)/abstract.digest
	for corner in slow fast; do \
	    LEVEL=$(notdir $(@D)) INPUT=$(@D)/5_1_global_route.odb OUTPUT=$(@D)/$(notdir $(@D)) CORNERS=$$corner VIEW_SET=early \
	        $(OPENROAD) $($(notdir $(@D))_THREADS) flow/abstract.tcl > $(@D)/logs/abstract_early_$$corner.log 2>&1 || exit 1; \
	done

$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition)_fast.lib):
	for corner in slow fast typical; do \
	    LEVEL=$(notdir $(@D)) INPUT=$(@D)/6_final.odb OUTPUT=$(@D)/$(notdir $(@D)) CORNERS=$$corner VIEW_SET=routed \
	        SPEF=$(@D)/6_final.spef LATENCY=$(@D)/6_final.latency \
	        $(OPENROAD) $($(notdir $(@D))_THREADS) flow/abstract.tcl > $(@D)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

# reports and pictures of the placed levels, on the views that placement read

$(BUILD)/%/reports/placed.digest: FORCE $(BUILD)/%/3_2_detail_place.odb
	scripts/digest $@ flow/report.tcl flow/load.tcl flow/checks.tcl flow/$*/settings.tcl constraints/$*.func.sdc \
	    $(BUILD)/$*/3_2_detail_place.odb $(BUILD)/$*/logs/3_1_global_place.log

$(BUILD)/%/reports/placed.txt: $(BUILD)/%/reports/placed.digest
	LEVEL=$* INPUT=$(BUILD)/$*/3_2_detail_place.odb GLOBAL_PLACE_LOG=$(BUILD)/$*/logs/3_1_global_place.log OUTPUT=$@.partial \
	    VIEW_SET=early $(OPENROAD) $($*_THREADS) flow/report.tcl > $(BUILD)/$*/logs/report.log 2>&1
	for part in setup hold electrical def; do mv $@.partial.$$part $(BUILD)/$*/reports/placed.$$part; done
	mv $@.partial $@

PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
ingress_bank_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_128x64.lef fakeregfile_64x64.lef)
fxs_switch_lefs = $(filter %.lef,$(fxs_switch_views))

$(BUILD)/%/reports/placed.png: $(BUILD)/%/reports/placed.txt scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$*/reports/placed.def $@ $(PLATFORM_LEFS) $($*_lefs)

reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/placed.png)

$(BUILD)/%/reports/routed.png: $(BUILD)/%/6_final.odb scripts/layout_image.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$*/6_final.def $@ $(PLATFORM_LEFS) $($*_lefs)

routed-reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/routed.png)

# floorplan and scan targets

check-floorplan-%: $(BUILD)/%/3_2_detail_place.odb
	LEVEL=$* INPUT=$< $(OPENROAD) $($*_THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/logs/check_floorplan.log

check: $(foreach level,$(LEVELS),check-floorplan-$(level))

# each damaged copy of the placed bank must fail the check with the message of its fault
FAULTS = orientation:planned pin_side:edge_between chain:without_reaching unscanned:no_scan_flop

test-check-floorplan: $(BUILD)/ingress_bank/3_2_detail_place.odb
	mkdir -p $(BUILD)/ingress_bank/faults
	for entry in $(FAULTS); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; \
	    LEVEL=ingress_bank INPUT=$< FAULT=$$fault OUTPUT=$(BUILD)/ingress_bank/faults/$$fault.odb \
	        $(OPENROAD) 4 scripts/floorplan_fault.tcl > $(BUILD)/ingress_bank/faults/$$fault.log 2>&1 || exit 1; \
	    if LEVEL=ingress_bank INPUT=$(BUILD)/ingress_bank/faults/$$fault.odb $(OPENROAD) 4 scripts/check_floorplan.tcl \
	        > $(BUILD)/ingress_bank/faults/$$fault.check 2>&1; then \
	        echo "check_floorplan passed the $$fault fault"; exit 1; \
	    fi; \
	    grep "^FAIL.*$${expected//_/ }" $(BUILD)/ingress_bank/faults/$$fault.check || exit 1; \
	done

# each fault planted in the placed bank must stop the flow's own checks with its message
FLOW_FAULTS = constraint:FLW-0101 unconstrained:FLW-0102 macro:FLW-0105 supply:FLW-0107

test-flow-checks: $(BUILD)/ingress_bank/3_2_detail_place.odb
	mkdir -p $(BUILD)/ingress_bank/faults
	for entry in $(FLOW_FAULTS); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; \
	    if LEVEL=ingress_bank INPUT=$< FAULT=$$fault OUTPUT=$(BUILD)/ingress_bank/faults/$$fault \
	        $(OPENROAD) 4 scripts/flow_fault.tcl > $(BUILD)/ingress_bank/faults/$$fault.flow 2>&1; then \
	        echo "the flow's checks passed the $$fault fault"; exit 1; \
	    fi; \
	    grep "ERROR $$expected" $(BUILD)/ingress_bank/faults/$$fault.flow || exit 1; \
	done

# continuous integration: the bank through detailed placement, whose stages stop on an unmatched constraint,
# an illegal macro, an unconnected supply or an unconstrained endpoint, the floorplan and scan targets on the
# placed bank, the early sign-off of every level, and the fault tests of the floorplan, flow and gap checks

ci: function coverage mutants model-test $(BUILD)/ingress_bank/3_1_global_place.odb early check-floorplan-ingress_bank \
    test-check-floorplan test-flow-checks test-check-gaps

# sign-off's lock, design and bench checks of the top; misses listed in signoff/pending leave it open
function: FORCE
	signoff run signoff/fxs_switch.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/fxs_switch.function

# the benches' coverage of the RTL and the mutants they catch, each in a folder of its own
coverage mutants: FORCE
	signoff run signoff/fxs_switch.toml -D build=$(BUILD) --only $@ --out $(BUILD)/signoff/fxs_switch.$@

model-test: FORCE
	python3 -m pytest -q model/test_model.py

early_input_ingress_bank = $(BUILD)/ingress_bank/3_1_global_place.odb
early_input_egress_controller = $(BUILD)/egress_controller/3_1_global_place.odb
early_input_fxs_switch = $(BUILD)/fxs_switch/1_synth.v

early: $(foreach level,$(LEVELS),early-$(level))

early-%: FORCE
	$(MAKE) --no-print-directory $(early_input_$*)
	signoff run signoff/$*.toml -D build=$(BUILD) --early $(early_input_$*) --out $(BUILD)/signoff/$*.early

# the project's own checks of what sign-off does not measure
include scripts/checks_sim.mk
include scripts/checks_layout.mk
include scripts/bumps.mk

own-checks: $(foreach level,$(LEVELS),scan-shift-$(level) check-layout-$(level)) $(foreach level,$(GAP_LEVELS),check-gaps-$(level)) \
    xcheck flat-timing-slow flat-timing-fast \
    check-bump-plan
test-own-checks: test-scan-shift test-xcheck test-check-layout test-check-gaps test-flat-timing test-bump-plan test-check-floorplan

# sign-off of every level, partitions first, each whole and in a folder of its own, then the project's own checks
SIGNOFF_LEVELS = $(foreach level,$(LEVELS),signoff-$(level))
$(SIGNOFF_LEVELS): signoff-%: $(BUILD)/%/6_final.gds
	signoff run signoff/$*.toml -D build=$(BUILD) --out $(BUILD)/signoff/$*
signoff-fxs_switch: signoff-ingress_bank signoff-egress_controller
.PHONY: $(SIGNOFF_LEVELS)
signoff: $(SIGNOFF_LEVELS)
	$(MAKE) --no-print-directory own-checks

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
