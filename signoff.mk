SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 6

.PHONY: signoff signoff-record own-checks

# own checks that the sign-off command does not make
own-checks: final views
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD_DIR)/6_final.def
	$(MAKE) check-tm2
	$(MAKE) check-clock-tree
	$(MAKE) scan-sim SCAN_DEF=$(BUILD_DIR)/6_final.def
	$(MAKE) x-check SCAN_DEF=$(BUILD_DIR)/6_final.def

# the whole sign-off of the final layout, then the own checks; every step runs even after a failure
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# renews runs/signoff.csv from a full run, to be committed
signoff-record: final views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record
