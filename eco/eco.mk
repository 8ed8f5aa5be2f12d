# the carrier pin move, run on the routed base in a build folder of its own
ECO_DIR := build/$(DESIGN)_eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_FLOW_SDC := constraints/$(DESIGN)_eco_flow.sdc
ECO_MODE_SDCS := constraints/$(DESIGN)_eco_func.sdc constraints/$(DESIGN)_eco_shift.sdc
# the port slack check of the revision, carrier pins on the south edge
ECO_PORT_SLACKS := PORTS_BUILD=$(ECO_DIR) PORTS_SDC=constraints/$(DESIGN)_eco_func.sdc PORTS_CARRIER_EDGE=south

.PHONY: eco eco-views eco-views-compare eco-views-readback
eco: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN)_pins.txt $(ECO_DIR)/views/$(DESIGN).gds \
    $(ECO_DIR)/views/$(DESIGN).odb

# private, so that a base stage rebuilt on the way keeps its own logs
$(ECO_DIR)/6_final.odb: private LOGS := $(ECO_LOGS)
# redone when the content of its inputs changes, as the base stages are
$(ECO_DIR)/eco.digest: $(BUILD_DIR)/6_final.odb FORCE
	$(call digest,$(BUILD_DIR)/6_final.odb $(FLOW_DIR)/stages/eco.tcl $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/setup.tcl \
	    $(wildcard $(FLOW_DIR)/lib/*.tcl) $(ECO_FLOW_SDC) $(ECO_MODE_SDCS) $(TOOL_FILES),)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco.digest
	@mkdir -p $(ECO_LOGS)
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_FLOW_SDC) $(call run_layout,eco,$(FLOW_DIR)/stages/eco.tcl)
	cat $(ECO_DIR)/reports/eco.rpt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/stages/gds.py
	$(GDS_PYTHON) $(FLOW_DIR)/stages/gds.py --def $(ECO_DIR)/6_final.def --top $(DESIGN) \
	    --map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) $@ > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail $(ECO_LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(ECO_LOGS)/6_final_gds.log

$(ECO_DIR)/views/$(DESIGN).lef: private LOGS := $(ECO_LOGS)
$(ECO_DIR)/views/$(DESIGN).lef: $(ECO_DIR)/6_final.odb $(ECO_MODE_SDCS) $(FLOW_DIR)/stages/views.tcl \
    $(FLOW_DIR)/stages/views_setup.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner BUILD_DIR=$(ECO_DIR) MODE_SDCS="$(ECO_MODE_SDCS)" $(call run_layout,views_$$corner,$(FLOW_DIR)/stages/views.tcl) || exit 1; \
	done

# the revision's views held to its own timing and read back as a chip top would (flow/views.mk)
eco-views-compare eco-views-readback: private LOGS := $(ECO_LOGS)
eco-views-compare: eco-views
	$(call compare_views,$(ECO_DIR),$(DESIGN)_eco,ECO,$(ECO_PORT_SLACKS))

eco-views-readback: eco-views
	$(call readback_views,$(ECO_DIR))
