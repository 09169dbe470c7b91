# bump plan of the top as sign-off's power sources, from the newest top database that has the grid

BUMPS = $(BUILD)/bumps
BUMP_DATABASE ?= $(lastword $(sort $(wildcard $(BUILD)/fxs_switch/2_[3-6]_*.odb $(BUILD)/fxs_switch/[3-6]_*.odb)))
BUMP_PLAN ?= signoff/fxs_switch.power.toml
BUMP_GENERATOR = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/bump_plan.py

# plan file, work folder and database
compare_plan = test -n "$(3)" || { echo "FAIL no top database with the power grid in $(BUILD)/fxs_switch"; exit 1; }; \
    mkdir -p $(2); rm -f $(2)/generated.toml; \
    $(BUMP_GENERATOR) $(3) $(2)/generated.toml || exit 1; \
    diff $(1) $(2)/generated.toml > $(2)/plan.diff || { echo "FAIL $(1) differs from the plan of $(3): $(2)/plan.diff"; exit 1; }

.PHONY: bump-plan check-bump-plan test-bump-plan

bump-plan:
	test -n "$(BUMP_DATABASE)" || { echo "FAIL no top database with the power grid in $(BUILD)/fxs_switch"; exit 1; }
	$(BUMP_GENERATOR) $(BUMP_DATABASE) $(BUMP_PLAN)

check-bump-plan:
	$(call compare_plan,$(BUMP_PLAN),$(BUMPS),$(BUMP_DATABASE))
	echo "check-bump-plan: $(BUMP_PLAN) is the plan of $(BUMP_DATABASE)"

# a plan with one VDD point moved must fail the check on that line alone, and a missing database must fail it too
test-bump-plan:
	test -n "$(BUMP_DATABASE)" || { echo "FAIL no top database with the power grid in $(BUILD)/fxs_switch"; exit 1; }
	mkdir -p $(BUMPS)/faults
	$(BUMP_GENERATOR) $(BUMP_DATABASE) $(BUMPS)/faults/plan.toml
	sed '/^sources.VDD = /{n;s/\["M9", \([0-9.]*\), /["M9", 1\1, /}' $(BUMPS)/faults/plan.toml > $(BUMPS)/faults/moved.toml
	! cmp -s $(BUMPS)/faults/plan.toml $(BUMPS)/faults/moved.toml || { echo "FAIL no point was moved"; exit 1; }
	if ( $(call compare_plan,$(BUMPS)/faults/moved.toml,$(BUMPS)/faults/moved,$(BUMP_DATABASE)) ) \
	    > $(BUMPS)/faults/moved.log 2>&1; then echo "check-bump-plan passed a moved point"; exit 1; fi
	grep "^FAIL .*moved.toml differs" $(BUMPS)/faults/moved.log
	test $$(grep -c "^<" $(BUMPS)/faults/moved/plan.diff) -eq 1 || { echo "FAIL the moved point is not the only difference"; exit 1; }
	if ( $(call compare_plan,$(BUMP_PLAN),$(BUMPS)/faults/missing,$(BUMPS)/faults/no_such.odb) ) \
	    > $(BUMPS)/faults/missing.log 2>&1; then echo "check-bump-plan passed a missing database"; exit 1; fi
	grep "^FAIL scripts/bump_facts.tcl" $(BUMPS)/faults/missing.log
	echo "test-bump-plan: the moved point and the missing database failed the check"
