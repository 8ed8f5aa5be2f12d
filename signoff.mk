SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_ECO_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_ECO_CONFIG)
SIGNOFF_CORES ?= 6
ECO_BUILD := build/$(DESIGN)_eco

.PHONY: signoff signoff-record own-checks own-checks-eco power-sources check-power-sources
.PHONY: frozen-exceptions check-frozen-exceptions

# The sign-off configurations feed the supply at the ends of the TopMetal2 straps. The tables are
# written from the final DEF by power-sources and committed, and check-power-sources fails when a
# table no longer matches the straps.
power-sources: final
	$(CHECK_PYTHON) scripts/power_sources.py $(BUILD_DIR)/6_final.def $(SIGNOFF_CONFIGS)

check-power-sources: final
	$(CHECK_PYTHON) scripts/power_sources.py --check $(BUILD_DIR)/6_final.def $(SIGNOFF_CONFIGS)

# own checks that the sign-off command does not make, on the base and on the ECO revision
# The ECO's [frozen] exceptions are the cells that the ECO stage removed, resized or moved, written
# from its list and committed; check-frozen-exceptions fails when the list no longer matches.
frozen-exceptions: eco
	$(CHECK_PYTHON) scripts/frozen_exceptions.py $(ECO_BUILD)/reports/eco_cells.rpt $(SIGNOFF_ECO_CONFIG)

check-frozen-exceptions: eco
	$(CHECK_PYTHON) scripts/frozen_exceptions.py --check $(ECO_BUILD)/reports/eco_cells.rpt $(SIGNOFF_ECO_CONFIG)

# The views' comparison runs the port slack check first and reads the sign-off run's report, so
# the own checks follow the sign-off runs. Each check runs also after another has failed, and the
# failed ones are named at the end.
own_check = echo "make $(1)"; $(MAKE) --no-print-directory $(1) || failed="$$failed $(firstword $(1))";
own_checks_verdict = if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; echo "$(1): all passed"

own-checks: final views
	@failed=""; \
	$(call own_check,check-power-sources) \
	$(call own_check,check-floorplan FLOORPLAN_DEF=$(BUILD_DIR)/6_final.def) \
	$(call own_check,check-spares SPARES_DEF=$(BUILD_DIR)/6_final.def) \
	$(call own_check,check-tm2) \
	$(call own_check,check-clock-tree) \
	$(call own_check,views-compare) \
	$(call own_check,views-readback) \
	$(call own_check,correlation) \
	$(call own_check,gate-enables) \
	$(call own_check,scan-sim SCAN_DEF=$(BUILD_DIR)/6_final.def) \
	$(call own_check,x-check SCAN_DEF=$(BUILD_DIR)/6_final.def) \
	$(call own_checks_verdict,own checks)

own-checks-eco: eco eco-views
	@failed=""; \
	$(call own_check,check-frozen-exceptions) \
	$(call own_check,check-pin-table) \
	$(call own_check,check-floorplan CHECK_REPORTS=$(ECO_BUILD)/reports FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def \
	    FLOORPLAN_OPTIONS="--carrier-edge south") \
	$(call own_check,check-spares CHECK_REPORTS=$(ECO_BUILD)/reports SPARES_DEF=$(ECO_BUILD)/6_final.def) \
	$(call own_check,check-tm2 CHECK_REPORTS=$(ECO_BUILD)/reports TM2_LAYOUT=$(ECO_BUILD)/6_final.def) \
	$(call own_check,check-clock-tree CHECK_REPORTS=$(ECO_BUILD)/reports CLOCK_DEF=$(ECO_BUILD)/6_final.def \
	    CLOCK_SPEF_SLOW=$(ECO_BUILD)/views/$(DESIGN)_slow_1p08V_125C.spef \
	    CLOCK_SPEF_FAST=$(ECO_BUILD)/views/$(DESIGN)_fast_1p32V_m40C.spef) \
	$(call own_check,eco-views-compare) \
	$(call own_check,eco-views-readback) \
	$(call own_check,correlation-eco) \
	$(call own_check,gate-enables CHECK_REPORTS=$(ECO_BUILD)/reports GATE_ENABLES_DEF=$(ECO_BUILD)/6_final.def \
	    GATE_ENABLES_TIMING=build/signoff/$(DESIGN)_eco/timing/func/slow_1p08V_125C/sta.tsv) \
	$(call own_check,scan-sim SCAN_DEF=$(ECO_BUILD)/6_final.def SCAN_WORK=build/scan-eco) \
	$(call own_check,x-check SCAN_DEF=$(ECO_BUILD)/6_final.def SCAN_WORK=build/scan-eco) \
	$(call own_checks_verdict,own checks of the ECO revision)

# Both revisions from the RTL, the whole sign-off of each at the release bars side by side, then
# the own checks; every step runs even after a failure.
SIGNOFF_RELEASE = signoff run $(1) --release -j $(SIGNOFF_CORES) --out build/signoff/$(basename $(notdir $(1)))

signoff: final views eco eco-views
	@status=0; \
	$(call SIGNOFF_RELEASE,$(SIGNOFF_CONFIG)) & first=$$!; \
	$(call SIGNOFF_RELEASE,$(SIGNOFF_ECO_CONFIG)) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# renews runs/signoff.csv from full runs of both revisions, to be committed; the two runs lock the
# file while they write it
signoff-record: final views eco eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record & first=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) --record & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	exit $$status
