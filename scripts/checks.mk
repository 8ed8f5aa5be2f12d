CHECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad
CHECK_REPORTS ?= build/$(DESIGN)/reports
CHECK_SETTINGS ?= flow/$(DESIGN)/setup.tcl

FLOORPLAN_DEF ?= build/$(DESIGN)/3_place.def
FLOORPLAN_START_DEF ?= build/$(DESIGN)/2_floorplan.def
# region utilization is held after placement, whichever stage the other rules read
FLOORPLAN_PLACED_DEF ?= build/$(DESIGN)/3_place.def
FLOORPLAN_OPTIONS ?=
SPARES_DEF ?= build/$(DESIGN)/3_place.def
# --allow-used for a metal-only change, whose used spares are counted instead of failed
SPARES_OPTIONS ?=
TM2_LAYOUT ?= build/$(DESIGN)/6_final.def
# the final layout with its extracted parasitics, as sign-off times it
CLOCK_DEF ?= build/$(DESIGN)/6_final.def
CLOCK_SDC ?= constraints/$(DESIGN)_func.sdc
CLOCK_SPEF_SLOW ?= build/$(DESIGN)/views/$(DESIGN)_slow_1p08V_125C.spef
CLOCK_SPEF_FAST ?= build/$(DESIGN)/views/$(DESIGN)_fast_1p32V_m40C.spef
SELFTEST_DEF ?= build/$(DESIGN)/3_place.def

.PHONY: check-floorplan check-spares check-tm2 check-clock-tree check-selftest

# the full log stays in the reports folder, the rule lines are shown
define run_check
	@mkdir -p $(CHECK_REPORTS)
	@$(2) > $(CHECK_REPORTS)/$(1).log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL|WAIVED)$$|\(open: [a-z_]+\)$$|: [0-9]+ passed, [0-9]+ failed$$' $(CHECK_REPORTS)/$(1).log \
	    || tail -20 $(CHECK_REPORTS)/$(1).log; \
	exit $$status
endef

check-floorplan:
	$(call run_check,check_floorplan,$(CHECK_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DEF) \
	    --settings $(CHECK_SETTINGS) --start-def $(FLOORPLAN_START_DEF) \
	    --placed-def $(FLOORPLAN_PLACED_DEF) $(FLOORPLAN_OPTIONS))

check-spares:
	$(call run_check,check_spares,$(CHECK_PYTHON) scripts/check_spares.py $(SPARES_DEF) \
	    --settings $(CHECK_SETTINGS) $(SPARES_OPTIONS))

check-tm2:
	$(call run_check,check_tm2_spacing,$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(TM2_LAYOUT))

check-clock-tree:
	$(call run_check,check_clock_tree,CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(CLOCK_SDC) \
	    CHECK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CHECK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	    $(CHECK_OPENROAD) -exit -no_splash -threads 4 scripts/check_clock_tree.tcl)

check-selftest:
	$(call run_check,check_selftest,$(CHECK_PYTHON) scripts/selftest.py $(SELFTEST_DEF) \
	    --settings $(CHECK_SETTINGS) --work build/checks/selftest)

# port slacks per interface on the final layout; the ECO revision takes
# PORTS_BUILD=build/$(DESIGN)_eco PORTS_SDC=constraints/$(DESIGN)_eco_func.sdc PORTS_CARRIER_EDGE=south
PORTS_BUILD ?= build/$(DESIGN)
PORTS_DEF ?= $(PORTS_BUILD)/6_final.def
PORTS_SDC ?= constraints/$(DESIGN)_func.sdc
PORTS_SPEF_SLOW ?= $(PORTS_BUILD)/views/$(DESIGN)_slow_1p08V_125C.spef
PORTS_SPEF_FAST ?= $(PORTS_BUILD)/views/$(DESIGN)_fast_1p32V_m40C.spef
PORTS_CARRIER_EDGE ?= east
# each port's paths for the views' comparison, when named
PORTS_TABLE ?=

.PHONY: port-slacks
port-slacks: CHECK_REPORTS = $(PORTS_BUILD)/reports
port-slacks:
	$(call run_check,port_slacks,CHECK_DEF=$(PORTS_DEF) CHECK_SDC=$(PORTS_SDC) \
	    CHECK_SPEF_SLOW=$(PORTS_SPEF_SLOW) CHECK_SPEF_FAST=$(PORTS_SPEF_FAST) \
	    CHECK_CARRIER_EDGE=$(PORTS_CARRIER_EDGE) CHECK_PORT_TABLE=$(PORTS_TABLE) \
	    $(CHECK_OPENROAD) -exit -no_splash -threads 4 scripts/port_slacks.tcl)

# distance of each clock gate from the cell that drives its enable, on the final layout
GATE_ENABLES_DEF ?= build/$(DESIGN)/6_final.def
# with the setup slack at each enable, from the sign-off run of the same layout
GATE_ENABLES_TIMING ?= build/signoff/$(DESIGN)/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: gate-enables
gate-enables:
	@mkdir -p $(CHECK_REPORTS)
	@$(CHECK_PYTHON) scripts/gate_enables.py $(GATE_ENABLES_DEF) --all --timing $(GATE_ENABLES_TIMING) > $(CHECK_REPORTS)/gate_enables.log 2>&1; \
	status=$$?; tail -n 5 $(CHECK_REPORTS)/gate_enables.log; exit $$status
