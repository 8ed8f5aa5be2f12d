SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_ECO_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_CORES ?= 6
ECO_BUILD := build/$(DESIGN)_eco

.PHONY: signoff signoff-record own-checks own-checks-eco

# own checks that the sign-off command does not make, on the base and on the ECO revision
own-checks: final views
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD_DIR)/6_final.def
	$(MAKE) check-tm2
	$(MAKE) check-clock-tree
	$(MAKE) scan-sim SCAN_DEF=$(BUILD_DIR)/6_final.def
	$(MAKE) x-check SCAN_DEF=$(BUILD_DIR)/6_final.def

own-checks-eco: eco eco-views
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def FLOORPLAN_OPTIONS="--carrier-edge south"
	$(MAKE) check-tm2 TM2_LAYOUT=$(ECO_BUILD)/6_final.def
	$(MAKE) check-clock-tree CLOCK_DEF=$(ECO_BUILD)/6_final.def \
	    CLOCK_SPEF_SLOW=$(ECO_BUILD)/views/$(DESIGN)_slow_1p08V_125C.spef \
	    CLOCK_SPEF_FAST=$(ECO_BUILD)/views/$(DESIGN)_fast_1p32V_m40C.spef
	$(MAKE) scan-sim SCAN_DEF=$(ECO_BUILD)/6_final.def
	$(MAKE) x-check SCAN_DEF=$(ECO_BUILD)/6_final.def

# both revisions from the RTL, the whole sign-off of each, then the own checks; every step runs even after a failure
signoff: final views eco eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# renews runs/signoff.csv from full runs, to be committed
signoff-record: final views eco eco-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) --record
