# the CSI change of release 1.1: a patched copy of the sources, its synthesis, and the metal-only
# fix on the routed base and on the routed carrier pin ECO
CSI_DIR := build/$(DESIGN)_csi
CSI_SRC := $(CSI_DIR)/src
CSI_PATCHES := eco/csi_rtl.patch eco/csi_bench.patch
CSI_SOURCES := rtl tb model tests/cases design.json doc/plan.rst
ECO_CSI_DIR := build/$(DESIGN)_eco_csi

.PHONY: csi-source csi-synth

csi-source: $(CSI_SRC)/design.json
csi-synth: $(CSI_DIR)/1_synth.v

$(CSI_DIR)/source.digest: FORCE
	$(call digest,$(CSI_PATCHES) scripts/relocate_sources.py $(shell find $(filter-out design.json doc/plan.rst,$(CSI_SOURCES)) -type f | sort) design.json doc/plan.rst,)

# The copy holds the sources that the patches touch or that the bench reads, and its test cases are
# generated again by the patched model.
$(CSI_SRC)/design.json: $(CSI_DIR)/source.digest
	rm -rf $(CSI_SRC)
	mkdir -p $(CSI_SRC)/tests $(CSI_SRC)/doc
	cp -r rtl tb model $(CSI_SRC)/
	cp -r tests/cases $(CSI_SRC)/tests/
	cp design.json $(CSI_SRC)/
	cp doc/plan.rst $(CSI_SRC)/doc/
	for patch in $(CSI_PATCHES); do patch -p1 -s -d $(CSI_SRC) < $$patch || exit 1; done
	cd $(CSI_SRC) && $(CHECK_PYTHON) model/generate_cases.py > ../source_cases.log 2>&1 || { tail ../source_cases.log; exit 1; }
	$(CHECK_PYTHON) scripts/relocate_sources.py $(CSI_SRC)

$(CSI_DIR)/1_synth.digest: $(CSI_SRC)/design.json
	$(call digest,$(CSI_SRC)/design.json $(shell find $(CSI_SRC)/rtl -type f 2>/dev/null | sort) $(SYNTH_SDC) $(FLOW_DIR)/unit_cells.awk $(TOOL_FILES),$(RADIX_UNITS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_UNITS) $(TECH_LEF) $(SLOW_LIB))

$(CSI_DIR)/1_synth.v: private LOGS := $(CSI_DIR)/logs
$(CSI_DIR)/1_synth.v: $(CSI_DIR)/1_synth.digest
	@mkdir -p $(CSI_DIR)/logs $(CSI_DIR)/reports
	RTL_LIST=$(CSI_SRC)/rtl/files.f SYNTH_NETLIST=$@ SYNTH_STAGES=$(CSI_DIR)/synth_stages \
	    SYNTH_REPORT_DIR=$(CSI_DIR)/reports $(run_synthesis)

# the metal-only fix, on the routed base and on the routed carrier pin ECO
.PHONY: csi eco-csi csi-views eco-csi-views csi-views-compare csi-views-readback eco-csi-views-compare eco-csi-views-readback
csi: $(CSI_DIR)/6_final.gds
eco-csi: $(ECO_CSI_DIR)/6_final.gds

$(CSI_DIR)/csi.digest: $(BUILD_DIR)/6_final.odb FORCE
	$(call digest,$(BUILD_DIR)/6_final.odb $(FLOW_DIR)/stages/csi.tcl $(BLOCK_DIR)/csi.tcl $(BLOCK_DIR)/setup.tcl \
	    $(wildcard $(FLOW_DIR)/lib/*.tcl) $(FLOW_SDC) $(TOOL_FILES),)

$(ECO_CSI_DIR)/csi.digest: $(ECO_DIR)/6_final.odb FORCE
	$(call digest,$(ECO_DIR)/6_final.odb $(FLOW_DIR)/stages/csi.tcl $(BLOCK_DIR)/csi.tcl $(BLOCK_DIR)/setup.tcl \
	    $(wildcard $(FLOW_DIR)/lib/*.tcl) $(ECO_FLOW_SDC) $(TOOL_FILES),)

$(CSI_DIR)/6_final.odb: private LOGS := $(CSI_DIR)/logs
$(CSI_DIR)/6_final.odb: $(CSI_DIR)/csi.digest
	@mkdir -p $(CSI_DIR)/logs
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(CSI_DIR) $(call run_layout,csi,$(FLOW_DIR)/stages/csi.tcl)
	cat $(CSI_DIR)/reports/csi.rpt

$(ECO_CSI_DIR)/6_final.odb: private LOGS := $(ECO_CSI_DIR)/logs
$(ECO_CSI_DIR)/6_final.odb: $(ECO_CSI_DIR)/csi.digest
	@mkdir -p $(ECO_CSI_DIR)/logs
	BASE_DIR=$(ECO_DIR) BUILD_DIR=$(ECO_CSI_DIR) FLOW_SDC=$(ECO_FLOW_SDC) $(call run_layout,csi,$(FLOW_DIR)/stages/csi.tcl)
	cat $(ECO_CSI_DIR)/reports/csi.rpt

$(CSI_DIR)/6_final.gds $(ECO_CSI_DIR)/6_final.gds: %/6_final.gds: %/6_final.odb $(FLOW_DIR)/stages/gds.py
	$(GDS_PYTHON) $(FLOW_DIR)/stages/gds.py --def $*/6_final.def --top $(DESIGN) \
	    --map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) $@ > $*/logs/6_final_gds.log 2>&1 || { tail $*/logs/6_final_gds.log; exit 1; }
	tail -1 $*/logs/6_final_gds.log

# hand-off views of both revisions, from the constraints of the revision underneath
csi-views: $(CSI_DIR)/views/$(DESIGN).lef $(CSI_DIR)/views/$(DESIGN)_pins.txt $(CSI_DIR)/views/$(DESIGN).gds \
    $(CSI_DIR)/views/$(DESIGN).odb
eco-csi-views: $(ECO_CSI_DIR)/views/$(DESIGN).lef $(ECO_CSI_DIR)/views/$(DESIGN)_pins.txt \
    $(ECO_CSI_DIR)/views/$(DESIGN).gds $(ECO_CSI_DIR)/views/$(DESIGN).odb

$(CSI_DIR)/views/$(DESIGN).lef: private LOGS := $(CSI_DIR)/logs
$(CSI_DIR)/views/$(DESIGN).lef: $(CSI_DIR)/6_final.odb $(MODE_SDCS) $(FLOW_DIR)/stages/views.tcl
	@mkdir -p $(@D) $(CSI_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner BUILD_DIR=$(CSI_DIR) $(call run_layout,views_$$corner,$(FLOW_DIR)/stages/views.tcl) || exit 1; \
	done

$(ECO_CSI_DIR)/views/$(DESIGN).lef: private LOGS := $(ECO_CSI_DIR)/logs
$(ECO_CSI_DIR)/views/$(DESIGN).lef: $(ECO_CSI_DIR)/6_final.odb $(ECO_MODE_SDCS) $(FLOW_DIR)/stages/views.tcl
	@mkdir -p $(@D) $(ECO_CSI_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner BUILD_DIR=$(ECO_CSI_DIR) MODE_SDCS="$(ECO_MODE_SDCS)" $(call run_layout,views_$$corner,$(FLOW_DIR)/stages/views.tcl) || exit 1; \
	done

csi-views-compare csi-views-readback: private LOGS := $(CSI_DIR)/logs
csi-views-compare: csi-views
	$(call compare_views,$(CSI_DIR))

csi-views-readback: csi-views
	$(call readback_views,$(CSI_DIR))

eco-csi-views-compare eco-csi-views-readback: private LOGS := $(ECO_CSI_DIR)/logs
eco-csi-views-compare: eco-csi-views
	$(call compare_views,$(ECO_CSI_DIR))

eco-csi-views-readback: eco-csi-views
	$(call readback_views,$(ECO_CSI_DIR))

# the README's picture of the fixed base, with the clusters that the fix used in red
doc/layout_csi.png: $(CSI_DIR)/6_final.odb $(FLOW_DIR)/stages/picture.py
	$(PICTURE_PYTHON) $(FLOW_DIR)/stages/picture.py $(CSI_DIR)/6_final.def $@ --width 640
