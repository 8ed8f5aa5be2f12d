# The routing margin under other placer seeds: each seed is placed from the flow's floorplan, its
# tree built and its nets routed globally in a folder of its own, side by side.
SEEDS ?= 1 2 3
SEED_DIR := build/seeds
SEED_THREADS ?= 4
# gcell edges over the adjusted capacity after global route, and region utilization after placement
SEED_EDGE_LIMIT := 17
SEED_REGION_LIMIT := 68.0

.PHONY: global-route seed-check

global-route: $(BUILD_DIR)/5_global_route.guide

$(BUILD_DIR)/5_global_route.digest: $(BUILD_DIR)/4_cts.odb FORCE
	$(call digest,$(BUILD_DIR)/4_cts.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/route.tcl $(TOOL_FILES),)

$(BUILD_DIR)/5_global_route.guide: $(BUILD_DIR)/5_global_route.digest
	ROUTE_STOP=global $(call run_layout,5_global_route,$(FLOW_DIR)/stages/route.tcl)

seed-check: $(BUILD_DIR)/2_floorplan.odb
	@status=0; pids=""; \
	for seed in $(SEEDS); do \
	    dir=$(SEED_DIR)/$$seed/$(DESIGN); mkdir -p $$dir; \
	    for file in 1_synth.v 1_synth.digest 2_floorplan.odb 2_floorplan.def 2_floorplan.digest; do \
	        cmp -s $(BUILD_DIR)/$$file $$dir/$$file || cp $(BUILD_DIR)/$$file $$dir/$$file; \
	    done; \
	    $(MAKE) --no-print-directory global-route BUILD_DIR=$$dir PLACE_SEED=$$seed THREADS=$(SEED_THREADS) \
	        > $(SEED_DIR)/$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(CHECK_PYTHON) scripts/seed_table.py $(foreach seed,$(SEEDS),--seed $(seed)=$(SEED_DIR)/$(seed)/$(DESIGN)) \
	    --edge-limit $(SEED_EDGE_LIMIT) --region-limit $(SEED_REGION_LIMIT) --output $(SEED_DIR)/seeds.txt || status=1; \
	exit $$status
