# The checker refuses a path through a symbolic link and inputs in its own working folder, so a job
# runs in the resolved work folder (first argument below) with every input one level down, in in/.

# The checker's search is not repeatable: its course depends on timing and on the disk and memory
# that it finds free, and on the same inputs a run may end undecided where another passes. A job that
# ends undecided (exit 2) is started again from the beginning, up to EQUIVALENCE_ATTEMPTS runs of
# EQUIVALENCE_BUDGET seconds each; a difference (exit 1) or a refusal ends it at once, and only exit 0
# passes.
EQUIVALENCE_BUDGET ?= 600
EQUIVALENCE_ATTEMPTS ?= 3
EQUIVALENCE_LIBS = $(SLOW_LIB) $(MACRO_SLOW_LIBS)

comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

# reference: the RTL as one flat module, with the SRAMs as boxes and the scan outputs removed
equivalence_reference = $(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
    $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--remove-port $(port)) \
    $(if $(RADIX_UNITS),-G RADIX_UNITS=$(RADIX_UNITS)) -f $(RTL_LIST) --threads $(THREADS) \
    --findings $(1)/in/reference.findings -o $(1)/in/reference.v > $(1)/reference.log 2>&1

# One job: work folder, job name, golden files, candidate files (relative to the work folder), and
# the keys of its kind. Several clocks need control_rule off, which leaves glitches on clocks and
# resets and the crossings between the two clocks unchecked.
define equivalence_job
cd $(1) && { \
    echo "input_paths:"; \
    echo "  - [$(call quoted_list,$(3))]"; \
    echo "  - [$(call quoted_list,$(4))]"; \
    echo "verilog_design1_top: '$(DESIGN)'"; \
    echo "verilog_design2_top: '$(DESIGN)'"; \
    echo "liberty_files: [$(call quoted_list,$(EQUIVALENCE_LIBS))]"; \
    echo "mode: replace"; \
    echo "clock: [$(call quoted_list,$(EQUIVALENCE_CLOCKS))]"; \
    echo "reset: $(call yaml_map,$(EQUIVALENCE_RESETS))"; \
    echo "reset_cycles: 2"; \
    echo "constants: $(call yaml_map,$(EQUIVALENCE_CONSTANTS))"; \
    echo "control_rule: off"; \
    $(5) \
    echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: '$(2).json'"; \
    echo "log_file: '$(2).detail.log'"; \
} > $(2).yaml && rm -f $(2).attempts $(2).*.log $(2).*.json && attempt=1 && \
while :; do \
    $(or $(CI_PYTHON),python3) $(CURDIR)/scripts/machine_room.py . > $(2).$$attempt.room; \
    start=$$(date +%s); rm -f $(2).json; \
    EQCHECK_VERBOSE=1 $(EQUIVALENCE) --config $(2).yaml > $(2).log 2>&1; status=$$?; \
    cp $(2).log $(2).$$attempt.log; cp $(2).json $(2).$$attempt.json 2> /dev/null; \
    ladder=$$(sed -n 's/^ladder: \([0-9.]*s\), \(ended\|budget-exhausted [0-9]* compare points\).*/\2 at \1/p' \
        $(2).log | tail -1); \
    grep -q '^ladder: ' $(2).log || ladder="not used"; \
    grep -q 'passed its share' $(2).log && ladder="$${ladder:+$$ladder, }passed its share"; \
    verdict=$$($(call equivalence_verdict,.,$(2))); \
    echo "attempt $$attempt: $${verdict:-no verdict, exit $$status}, $$(($$(date +%s) - start)) s;" \
        "ladder: $${ladder:-not ended}; $$(sed 's/^room: //' $(2).$$attempt.room)" >> $(2).attempts; \
    if [ $$status -ne 2 ] || [ $$attempt -ge $(EQUIVALENCE_ATTEMPTS) ]; then exit $$status; fi; \
    attempt=$$((attempt + 1)); \
done
endef

# RTL against a netlist: the reference holds word-level cells, and the inner stages of synthesis
# guide the search. The reference reads an x where transform_control indexes past the end of its
# table, so an x of the reference may take any value there.
equivalence_rtl_keys = echo "coarse_cells: true"; echo "golden_x: dont_care"; \
    echo "hints: [$(call quoted_list,$(1))]";

# the verdict of a job, in short and in full; exit 0 alone passes, 1 is a difference and 2 no
# answer within the budget
equivalence_verdict = sed -n 's/.*Verdict: \([^:]*\).*/\1/p' $(1)/$(2).log | tail -1
equivalence_claim = sed -n 's/.*Verdict: //p' $(1)/$(2).log | tail -1

# What a job that did not pass left behind, so that a run's log tells how it ended: the report's end
# and reason, whether the hints served, its restarts, time and memory, and the first lines of the
# checker's diagnosis. A missing or unreadable report is said as such.
equivalence_diagnosis = { python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); u = r.get("resources") or {}; \
    print("report: end", r.get("end"), "|", r.get("why") or "no reason given", "| hints:", r.get("hints"), \
    "| restarts:", len(r.get("restarts") or []), "| second start:", u.get("second_start"), \
    "| wall", u.get("wall_s"), "s, cpu", u.get("cpu_s"), "s, peak", u.get("peak_rss_mb"), "MB")' \
    $(1)/$(2).json 2>/dev/null || echo "report: $(2).json missing or unreadable"; \
    grep -m 4 'diagnosis:' $(1)/$(2).log | sed 's/.*diagnosis: /diagnosis: /'; }
