# The final stage's timing of each revision against sign-off's on the same layout (flow reference,
# "Timing correlation"): the paths to follow are taken from the revision's sign-off run, the final
# stage times them in one layout session for each mode and corner, and scripts/correlation.py holds
# the worst slacks to 10 ps and every path that sign-off's reports list to 20 ps.
CORRELATION_CORNERS := slow typ fast
CORRELATION_FULL := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
# the worst wide butterfly path of release 3.0's run 85, followed in every session (runs/correlation.rst)
CORRELATION_EXTRA := run_85_wide_butterfly:u_radix[1].u_unit/u_wide_butterfly/odd[1][2]$$_DFF_P_/Q:u_radix[1].u_unit/u_wide_butterfly/sine_sum[3][31]$$_DFF_P_/D

.PHONY: correlation correlation-eco

# build folder, sign-off run, revision name, mode constraints prefix
define correlate
	@mkdir -p $(1)/correlation $(LOGS)
	@status=0; \
	$(CHECK_PYTHON) scripts/correlation_paths.py $(2) $(1)/correlation/pairs.tsv \
	    $(foreach extra,$(CORRELATION_EXTRA),--extra '$(extra)') || exit 1; \
	for mode in func shift; do \
	    for corner in $(CORRELATION_CORNERS); do \
	        full=$$(echo "$(CORRELATION_FULL)" | tr ' ' '\n' | sed -n "s/^$$corner=//p"); \
	        rm -f $(1)/correlation/paths_$${mode}_$$full.tsv $(1)/correlation/worst_$${mode}_$$full.tsv; \
	        BUILD_DIR=$(1)/correlation CORRELATION_MODEL=final CORRELATION_ODB=$(1)/6_final.odb \
	        CORRELATION_PAIRS=$(1)/correlation/pairs.tsv CORRELATION_CORNER=$$corner CORRELATION_MODE=$$mode \
	        CORRELATION_SDC=$(4)_$$mode.sdc CORRELATION_TABLE=$(1)/correlation/paths_$${mode}_$$full.tsv \
	        CORRELATION_WORST=$(1)/correlation/worst_$${mode}_$$full.tsv \
	        CORRELATION_ENDPOINTS=$(1)/correlation/endpoints_$${mode}_$$full.tsv \
	        $(call run_layout,correlation_$${mode}_$$corner,$(FLOW_DIR)/stages/correlation.tcl) || status=1; \
	    done; \
	done; \
	$(CHECK_PYTHON) scripts/correlation.py --signoff $(2) --sessions $(1)/correlation --name $(3) \
	    --table $(1)/correlation/correlation.rst || status=1; \
	exit $$status
endef

correlation: final
	$(call correlate,$(BUILD_DIR),build/signoff/$(DESIGN),$(DESIGN),constraints/$(DESIGN))

correlation-eco: private LOGS := $(ECO_LOGS)
correlation-eco: eco
	$(call correlate,$(ECO_DIR),build/signoff/$(DESIGN)_eco,$(DESIGN)_eco,constraints/$(DESIGN)_eco)

# Each stage's timing, of release 3.1 and as aligned, on one routed layout, taken apart against the
# final stage (runs/correlation.rst): CORRELATION_LAYOUT holds 6_final.odb, CORRELATION_SIGNOFF is
# its sign-off run. Four sessions at a time on four threads each.
CORRELATION_LAYOUT ?= $(BUILD_DIR)
CORRELATION_SIGNOFF ?= build/signoff/$(DESIGN)
CORRELATION_MODELS_DIR = $(CORRELATION_LAYOUT)/correlation_models
# name: model, cells, estimated wires (nominal, scaled as sign-off's extraction, or the flow's), extractor,
# order of parasitics and constraints, hold inputs
CORRELATION_MODEL_SET := \
    placement_3.1:place:kit:nominal:openroad:constraints_first:0 \
    tree_3.1:cts:kit:nominal:openroad:constraints_first:0 \
    global_route_3.1:global_route:kit:nominal:openroad:constraints_first:0 \
    routed_3.1:extracted:kit:scaled:layout:constraints_first:0 \
    hold_3.1:extracted:platform:scaled:layout:constraints_first:1 \
    placement_3.2:place:platform:flow:openroad:parasitics_first:0 \
    tree_3.2:cts:platform:flow:openroad:parasitics_first:0 \
    global_route_3.2:global_route:platform:flow:openroad:parasitics_first:0 \
    hold_3.2:extracted:platform:flow:openroad:parasitics_first:1 \
    tree_scaled:cts:platform:scaled:openroad:parasitics_first:0 \
    global_route_scaled:global_route:platform:scaled:openroad:parasitics_first:0 \
    kit_cells:extracted:kit:flow:openroad:parasitics_first:0 \
    kit_cells_without_ranges:extracted:kit_without_ranges:flow:openroad:parasitics_first:0 \
    layout_extractor:extracted:platform:flow:layout:parasitics_first:0 \
    constraints_first:extracted:platform:flow:openroad:constraints_first:0

.PHONY: correlation-models
correlation-models: private LOGS = $(CORRELATION_MODELS_DIR)/logs
correlation-models:
	@mkdir -p $(CORRELATION_MODELS_DIR) $(LOGS)
	$(CHECK_PYTHON) scripts/correlation_paths.py $(CORRELATION_SIGNOFF) $(CORRELATION_MODELS_DIR)/pairs.tsv \
	    $(foreach extra,$(CORRELATION_EXTRA),--extra '$(extra)')
	@status=0; count=0; rm -f $(CORRELATION_MODELS_DIR)/*.tsv.failed $(CORRELATION_MODELS_DIR)/paths_*.tsv \
	    $(foreach entry,$(CORRELATION_MODEL_SET),$(CORRELATION_MODELS_DIR)/$(word 1,$(subst :, ,$(entry))).tsv); \
	for mode in func shift; do for corner in slow fast; do \
	    full=$$(echo "$(CORRELATION_FULL)" | tr ' ' '\n' | sed -n "s/^$$corner=//p"); \
	    mkdir -p $(CORRELATION_MODELS_DIR)/final_$${mode}_$$corner; \
	    ( BUILD_DIR=$(CORRELATION_MODELS_DIR)/final_$${mode}_$$corner THREADS=4 CORRELATION_MODEL=final \
	      CORRELATION_ODB=$(CORRELATION_LAYOUT)/6_final.odb CORRELATION_PAIRS=$(CORRELATION_MODELS_DIR)/pairs.tsv \
	      CORRELATION_CORNER=$$corner CORRELATION_MODE=$$mode CORRELATION_SDC=constraints/$(DESIGN)_$$mode.sdc \
	      CORRELATION_TABLE=$(CORRELATION_MODELS_DIR)/paths_$${mode}_$$full.tsv \
	      $(call run_layout_threads,correlation_final_$${mode}_$$corner,$(FLOW_DIR)/stages/correlation.tcl,4) \
	      || touch $(CORRELATION_MODELS_DIR)/final_$${mode}_$$corner.tsv.failed ) & \
	done; done; wait; \
	for entry in $(CORRELATION_MODEL_SET); do \
	    set -- $$(echo "$$entry" | tr ':' ' '); name=$$1; model=$$2; cells=$$3; wires=$$4; extractor=$$5; order=$$6; inputs=$$7; \
	    mkdir -p $(CORRELATION_MODELS_DIR)/$$name; \
	    ( BUILD_DIR=$(CORRELATION_MODELS_DIR)/$$name THREADS=4 CORRELATION_MODEL=$$model CORRELATION_CELLS=$$cells \
	      CORRELATION_WIRES=$$wires CORRELATION_EXTRACTOR=$$extractor CORRELATION_ORDER=$$order \
	      CORRELATION_HOLD_INPUTS=$$inputs CORRELATION_ODB=$(CORRELATION_LAYOUT)/6_final.odb \
	      CORRELATION_PAIRS=$(CORRELATION_MODELS_DIR)/pairs.tsv CORRELATION_TABLE=$(CORRELATION_MODELS_DIR)/$$name.tsv \
	      CORRELATION_ENDPOINTS=$(CORRELATION_MODELS_DIR)/$$name.endpoints.tsv \
	      $(call run_layout_threads,correlation_$$name,$(FLOW_DIR)/stages/correlation.tcl,4) \
	      || touch $(CORRELATION_MODELS_DIR)/$$name.tsv.failed ) & \
	    count=$$((count + 1)); if [ $$((count % 4)) -eq 0 ]; then wait; fi; \
	done; wait; \
	if ls $(CORRELATION_MODELS_DIR)/*.failed > /dev/null 2>&1; then echo "correlation models: failed sessions:" \
	    $(CORRELATION_MODELS_DIR)/*.failed; status=1; fi; \
	$(CHECK_PYTHON) scripts/correlation_models.py --reference $(CORRELATION_MODELS_DIR) --signoff $(CORRELATION_SIGNOFF) \
	    $(foreach entry,$(CORRELATION_MODEL_SET),--model "$(subst _, ,$(word 1,$(subst :, ,$(entry))))=$(CORRELATION_MODELS_DIR)/$(word 1,$(subst :, ,$(entry))).tsv") \
	    --output $(CORRELATION_MODELS_DIR)/models.rst || status=1; \
	exit $$status
