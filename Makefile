DESIGN := terrace_dft
THREADS ?= 8
RADIX_UNITS ?=
RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc
# synthesis times the functional mode, where case analysis cuts the test paths but keeps their logic
SYNTH_SDC ?= constraints/$(DESIGN)_func.sdc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR := build/$(DESIGN)
# the placer's seed; the flow's is 1, and seed-check tries others
PLACE_SEED ?= 1
LOGS := $(BUILD_DIR)/logs
FLOW_DIR := flow
BLOCK_DIR := flow/$(DESIGN)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BANK := RM_IHPSG13_2P_512x32_c2_bm_bist
WEIGHT := RM_IHPSG13_1P_512x64_c2_bm_bist
# sign-off reads the layout with the platform's LEF, so the vias that the DEF names come from it
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(BANK).lef $(KIT)/sg13g2_sram/lef/$(WEIGHT).lef
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(KIT)/sg13g2_sram/lib/$(BANK)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(WEIGHT)_slow_1p08V_125C.lib

# synthesis; delay cells are left to hold repair, scan flops to the swap after the floorplan
SYNTH_DONT_USE := sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
SYNTH_UNITS := input_mapper bank_scheduler radix_unit twiddle_engine read_crossbar write_crossbar \
    equalizer carrier_output link_output transform_control register_file
SYNTH_EFFORT ?= medium
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
SYNTH_STAGES := $(BUILD_DIR)/synth_stages
SYNTH_REPORT_DIR := $(BUILD_DIR)/reports

export DESIGN THREADS PLACE_SEED RADIX_UNITS RTL_LIST FLOW_SDC PDK_ROOT FLOW_HOME BUILD_DIR FLOW_DIR BLOCK_DIR
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS
export SYNTH_DONT_USE SYNTH_UNITS SYNTH_EFFORT SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORT_DIR
export SYNTH_SDC
export NETLIST := $(SYNTH_NETLIST)

.DEFAULT_GOAL := final

include tools/tools.mk
include scripts/checks.mk
include tests/scan/scan.mk
include tests/unit/unit.mk
include eco/eco.mk
include flow/views.mk
include flow/seeds.mk
include flow/correlation.mk
include signoff.mk
include ci.mk

RTL_FILES := $(RTL_LIST) $(wildcard $(dir $(RTL_LIST))*.sv $(dir $(RTL_LIST))*.svh $(dir $(RTL_LIST))*.v)
FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl

.PHONY: synth floorplan place cts route hold_eco final views picture clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
hold_eco: $(BUILD_DIR)/5_hold_eco.odb
final: $(BUILD_DIR)/6_final.gds
views: $(BUILD_DIR)/views/$(DESIGN).lef
picture: $(BUILD_DIR)/place.png

# A stage reruns when the digest of its inputs changes. The digest file is rewritten only then,
# so its date moves with the content of the inputs and not with their dates.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(BUILD_DIR)/1_synth.digest: FORCE
	$(call digest,$(RTL_FILES) $(SYNTH_SDC) $(FLOW_DIR)/unit_cells.awk $(TOOL_FILES),$(RADIX_UNITS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_UNITS) $(TECH_LEF) $(SLOW_LIB))

$(BUILD_DIR)/2_floorplan.digest: $(SYNTH_NETLIST) FORCE
	$(call digest,$(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(BLOCK_DIR)/floorplan.tcl $(FLOW_DIR)/stages/floorplan.tcl $(TOOL_FILES),)

$(BUILD_DIR)/3_place.digest: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call digest,$(BUILD_DIR)/2_floorplan.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/place.tcl $(TOOL_FILES),$(PLACE_SEED))

$(BUILD_DIR)/4_cts.digest: $(BUILD_DIR)/3_place.odb FORCE
	$(call digest,$(BUILD_DIR)/3_place.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(BLOCK_DIR)/clock.tcl $(FLOW_DIR)/stages/cts.tcl $(TOOL_FILES),)

$(BUILD_DIR)/5_route.digest: $(BUILD_DIR)/4_cts.odb FORCE
	$(call digest,$(BUILD_DIR)/4_cts.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/route.tcl $(TOOL_FILES),)

$(BUILD_DIR)/5_hold_eco.digest: $(BUILD_DIR)/5_route.odb FORCE
	$(call digest,$(BUILD_DIR)/5_route.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/hold_eco.tcl $(TOOL_FILES),)

$(BUILD_DIR)/6_final.digest: $(BUILD_DIR)/5_hold_eco.odb FORCE
	$(call digest,$(BUILD_DIR)/5_hold_eco.odb $(FLOW_SDC) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/final.tcl $(TOOL_FILES),)

$(BUILD_DIR)/views.digest: $(BUILD_DIR)/6_final.odb FORCE
	$(call digest,$(BUILD_DIR)/6_final.odb $(MODE_SDCS) $(FLOW_LIB) $(BLOCK_SETUP) $(FLOW_DIR)/stages/views.tcl $(FLOW_DIR)/stages/views_setup.tcl $(TOOL_FILES),$(VIEW_CORNERS))

$(SYNTH_NETLIST): $(BUILD_DIR)/1_synth.digest
	@mkdir -p $(LOGS) $(SYNTH_REPORT_DIR)
	$(run_synthesis)
	awk -f $(FLOW_DIR)/unit_cells.awk $(SYNTH_NETLIST) > $(SYNTH_REPORT_DIR)/synth_units.rpt
	cat $(SYNTH_REPORT_DIR)/synth_units.rpt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.digest
	@mkdir -p $(LOGS)
	$(call run_layout,2_floorplan,$(FLOW_DIR)/stages/floorplan.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.digest
	@mkdir -p $(LOGS)
	$(call run_layout,3_place,$(FLOW_DIR)/stages/place.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.digest
	$(call run_layout,4_cts,$(FLOW_DIR)/stages/cts.tcl)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.digest
	$(call run_layout,5_route,$(FLOW_DIR)/stages/route.tcl)

$(BUILD_DIR)/5_hold_eco.odb: $(BUILD_DIR)/5_hold_eco.digest
	$(call run_layout,5_hold_eco,$(FLOW_DIR)/stages/hold_eco.tcl)
	tail -3 $(BUILD_DIR)/reports/5_hold_eco.rpt

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.digest
	$(call run_layout,6_final,$(FLOW_DIR)/stages/final.tcl)
	cat $(BUILD_DIR)/reports/6_final_layout.rpt

# the layout of every cell and SRAM comes from the kit's GDS, the LEF only places them
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(BANK).gds $(KIT)/sg13g2_sram/gds/$(WEIGHT).gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/stages/gds.py
	$(GDS_PYTHON) $(FLOW_DIR)/stages/gds.py --def $(BUILD_DIR)/6_final.def --top $(DESIGN) \
	    --map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) $@ > $(LOGS)/6_final_gds.log 2>&1 || { tail $(LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(LOGS)/6_final_gds.log

# hand-off views, one layout session for each corner
MODE_SDCS := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export MODE_SDCS
$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/views.digest
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(call run_layout,views_$$corner,$(FLOW_DIR)/stages/views.tcl) || exit 1; \
	done

# Hold at the fast corner in each mode of a routed revision, one session each with the fast corner
# alone: build folder, constraints prefix, fast-corner parasitics.
HOLD_MODES := func shift
define hold_fast_rules
.PRECIOUS: $(1)/hold_fast_%.digest
$(1)/hold_fast_%.digest: $(1)/6_final.odb FORCE
	$$(call digest,$(1)/6_final.odb $(3) $(2)_$$*.sdc $$(FLOW_LIB) $$(BLOCK_SETUP) $$(FLOW_DIR)/stages/hold_fast.tcl $$(TOOL_FILES),)

$(1)/reports/6_final_hold_fast_%.rpt: private LOGS := $(1)/logs
$(1)/reports/6_final_hold_fast_%.rpt: $(1)/hold_fast_%.digest
	@mkdir -p $$(@D) $(1)/logs
	HOLD_DB=$(1)/6_final.odb HOLD_SDC=$(2)_$$*.sdc HOLD_SPEF=$(3) HOLD_REPORT=$$@ \
	    $$(call run_layout_threads,hold_fast_$$*,$$(FLOW_DIR)/stages/hold_fast.tcl,$$(HOLD_THREADS))
	@grep -m 1 '^worst slack' $$@
endef
HOLD_THREADS ?= 4
$(eval $(call hold_fast_rules,$(BUILD_DIR),constraints/$(DESIGN),$(BUILD_DIR)/final_timing_fast.spef))
$(eval $(call hold_fast_rules,$(ECO_DIR),constraints/$(DESIGN)_eco,$(ECO_DIR)/extracted_fast.spef))
HOLD_FAST_REPORTS := $(foreach dir,$(BUILD_DIR) $(ECO_DIR),$(foreach mode,$(HOLD_MODES),$(dir)/reports/6_final_hold_fast_$(mode).rpt))
.PHONY: hold-fast
hold-fast: $(HOLD_FAST_REPORTS)

# the README's pictures of both revisions, committed with these rules as their generator
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
doc/layout.png: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/stages/picture.py
	$(PICTURE_PYTHON) $(FLOW_DIR)/stages/picture.py $(BUILD_DIR)/6_final.def $@ --width 640

doc/layout_eco.png: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/stages/picture.py
	$(PICTURE_PYTHON) $(FLOW_DIR)/stages/picture.py $(ECO_DIR)/6_final.def $@ --width 640

$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/stages/picture.py
	$(PICTURE_PYTHON) $(FLOW_DIR)/stages/picture.py $(BUILD_DIR)/3_place.def $@ --width 1600

clean:
	rm -rf $(BUILD_DIR)

FORCE:
