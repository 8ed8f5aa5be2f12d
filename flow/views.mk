# hand-off views: pin list, links to the layout, and the views held to the block
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# test ports take their clock and budget from the shift mode
VIEW_MODE_OF := scan_*=shift test_mode=shift
# port groups of the comparison; a group whose name ends in ? may have no arcs
VIEW_GROUPS := link=sync_in_*,sync_out_* carrier=carrier_* bus=s_axi_* reset?=rst_n,reg_rst_n test?=scan_*,test_mode
VIEW_CHECK_CORNERS = $(VIEW_CORNERS)
# largest difference between the model and the block's own timing, and against sign-off, the port
# slack check and the stated clock window, in ns (integration notes, "Views")
VIEW_TOLERANCE := 0.010
VIEW_SIGNOFF_TOLERANCE := 0.020
# the clock window of the integration notes: reg_clk's edge at its pin against clk's
VIEW_WINDOW_CLOCKS := clk,reg_clk

.PHONY: views-compare views-readback

views: $(BUILD_DIR)/views/$(DESIGN)_pins.txt $(BUILD_DIR)/views/$(DESIGN).gds $(BUILD_DIR)/views/$(DESIGN).odb

# the modes, named as the views stage names them, the functional mode first
view_modes = $(foreach file,$(MODE_SDCS),$(lastword $(subst _, ,$(basename $(notdir $(file))))))

# one rule for every build folder: the base and the ECO revision
%/views/$(DESIGN)_pins.txt: %/views/$(DESIGN).lef scripts/pin_list.py scripts/port_constraints.py
	$(VIEWS_PYTHON) scripts/pin_list.py $*/views_work/$(DESIGN)_pin_shapes.txt \
	    $(foreach mode,$(view_modes),--sdc $(mode)=$*/views/$(DESIGN)_$(mode).sdc) \
	    $(foreach rule,$(VIEW_MODE_OF),--mode-of '$(rule)') --output $@

%/views/$(DESIGN).gds: %/6_final.gds
	mkdir -p $(@D)
	ln -sfn ../6_final.gds $@

%/views/$(DESIGN).odb: %/6_final.odb
	mkdir -p $(@D)
	ln -sfn ../6_final.odb $@

# the views that the hand-off holds: build folder
hand_off_views = $(addprefix $(1)/views/$(DESIGN),.gds .odb .lef .v _pins.txt \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(view_modes),_$(mode).sdc))

# The model against the block's own timing, one layout session for each corner, and against
# sign-off's run, the port slack check and the clock window of the integration notes: build folder,
# sign-off run, revision's name in the notes, settings of the port slack check. The comparison runs
# also after a failed session and reports what is missing.
define compare_views
	@mkdir -p $(LOGS)
	@status=0; rm -f $(1)/views_work/port_table.txt; \
	$(MAKE) --no-print-directory port-slacks $(4) PORTS_TABLE=$(1)/views_work/port_table.txt || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    rm -f $(1)/views_work/compare_$$corner.txt $(1)/views_work/clocks_$$corner.txt; \
	    VIEW_CORNER=$$corner BUILD_DIR=$(1) $(call run_layout,views_compare_$$corner,$(FLOW_DIR)/stages/views_compare.tcl) || status=1; \
	done; \
	$(VIEWS_PYTHON) scripts/compare_views.py --title "$(DESIGN) in $(1): Liberty model against the block's own timing" \
	    $(call compare_arguments,$(1),$(2),$(3)) --output $(1)/views/compare.txt || status=1; \
	exit $$status
endef

# the comparison's inputs: build folder, sign-off run, revision's name in the notes
compare_arguments = $(foreach corner,$(VIEW_CHECK_CORNERS),--corner \
    $(corner)=$(1)/views/$(DESIGN)_$(corner).lib,$(1)/views_work/compare_$(corner).txt,$(1)/views_work/clocks_$(corner).txt) \
    --sdc $(1)/views/$(DESIGN)_func.sdc $(foreach group,$(VIEW_GROUPS),--group '$(group)') \
    --signoff build/signoff/$(2)/report.json --port-table $(1)/views_work/port_table.txt \
    --window doc/integration.rst,$(3) --window-clocks $(VIEW_WINDOW_CLOCKS) \
    --tolerance $(VIEW_TOLERANCE) --signoff-tolerance $(VIEW_SIGNOFF_TOLERANCE)

# The views read back as a chip top would, the functional and the shift model at each corner: build
# folder. The report is written also when a step fails.
define readback_views
	@mkdir -p $(LOGS)
	@work=$(1)/views_work/readback; report=$(1)/views/readback.txt; status=0; \
	rm -rf $$work; mkdir -p $$work; \
	echo "$(DESIGN) in $(1): views read back as a chip top would" > $$report; \
	$(VIEWS_PYTHON) scripts/views_readback.py wrapper --design $(DESIGN) --netlist $(1)/views/$(DESIGN).v \
	    --lef $(1)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),--liberty $(1)/views/$(DESIGN)_$(corner).lib \
	    --liberty $(1)/views/$(DESIGN)_shift_$(corner).lib) \
	    $(foreach view,$(call hand_off_views,$(1)),--view $(view)) --cells $(SLOW_LIB) --constants $$work/constant_outputs.txt \
	    --output $$work/chip_wrapper.v >> $$report 2>&1 || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    for mode in func shift; do \
	        model=$(DESIGN)_$$corner; [ $$mode = func ] || model=$(DESIGN)_$${mode}_$$corner; \
	        $(VIEWS_PYTHON) scripts/views_readback.py constraints --design $(DESIGN) --sdc $(1)/views/$(DESIGN)_$$mode.sdc \
	            --liberty $(1)/views/$$model.lib --output $$work/chip_wrapper_$$model.sdc >> $$report 2>&1 || status=1; \
	        VIEW_CORNER=$$corner VIEW_MODEL=$$model BUILD_DIR=$(1) \
	            $(call run_layout,views_readback_$$model,$(FLOW_DIR)/stages/views_readback.tcl) || status=1; \
	        cat $$work/session_$$model.txt >> $$report 2>/dev/null \
	            || { echo "FAIL $$model: the layout session wrote no result" >> $$report; status=1; }; \
	    done; \
	done; \
	$(VIEWS_PYTHON) scripts/views_readback.py layout --design $(DESIGN) --gds $(1)/6_final.gds \
	    --lef $(1)/views/$(DESIGN).lef --map $(PLATFORM)/sg13g2.map >> $$report 2>&1 || status=1; \
	if [ $$status = 0 ]; then echo "views readback: PASS" >> $$report; else echo "views readback: FAIL" >> $$report; fi; \
	cat $$report; exit $$status
endef

views-compare: views
	$(call compare_views,$(BUILD_DIR),$(DESIGN),base,)

views-readback: views
	$(call readback_views,$(BUILD_DIR))

# the comparison on altered copies of the base revision's inputs, each of which must fail it
.PHONY: views-selftest
views-selftest: views-compare
	@$(VIEWS_PYTHON) scripts/views_selftest.py --work build/checks/views_selftest \
	    $(call compare_arguments,$(BUILD_DIR),$(DESIGN),base)

# every pin's position in both revisions, as the table of the integration notes
PIN_TABLE = $(VIEWS_PYTHON) scripts/pin_table.py build/$(DESIGN)/views/$(DESIGN)_pins.txt \
    build/$(DESIGN)_eco/views/$(DESIGN)_pins.txt

.PHONY: pin-table check-pin-table
pin-table: views eco-views
	$(PIN_TABLE) --write doc/integration.rst

check-pin-table: views eco-views
	$(PIN_TABLE) --check doc/integration.rst
