ifndef ci_included
ci_included := 1

CI_LOGS := build/ci
# the last stage of the flow: final once the Makefile has it, route until then
CI_FLOW ?= $(if $(shell sed -n '/^final:/p' Makefile),final,route)
CI_STAGE ?= $(if $(filter final,$(CI_FLOW)),6_final,5_route)
CI_PYTHON ?= python3
# the steps call make with both files, so they work whether or not the Makefile includes this one
CI_MAKE = $(MAKE) --no-print-directory -f Makefile -f ci.mk
CI_SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# equivalence: the last netlist of the flow and the synthesized one, against the RTL
EQUIVALENCE_WORK := build/equivalence
EQUIVALENCE_LAYOUT ?= $(BUILD_DIR)/$(CI_STAGE)$(if $(filter 6_final,$(CI_STAGE)),.v,.def)
EQUIVALENCE_CLOCKS := clk reg_clk
EQUIVALENCE_RESETS := rst_n=0 reg_rst_n=0
# functional mode; the scan chains that layout stitches are off and their outputs are left out
EQUIVALENCE_CONSTANTS := scan_en=0 test_mode=0
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE_SYNTH ?= $(SYNTH_NETLIST)
EQUIVALENCE_STAGES ?= $(SYNTH_STAGES)
# The ECO revision is laid out from the base's synthesized netlist, so the RTL job of its proof is the
# base's. With EQUIVALENCE_RTL_FROM naming the work folder where that job ran, it is not run again:
# its verdict there counts, and only if it is EQUIVALENT on the same RTL, synthesized netlist and job
# settings, which each step writes to inputs.sha256 in its work folder before its jobs start.
EQUIVALENCE_RTL_FROM ?=

.PHONY: equivalence equivalence-fault equivalence-inputs flow-gate ci ci-programs

# what the RTL job's claim rests on: the RTL, the synthesized netlist and the settings of the job
equivalence_inputs_digest = { sha256sum $(RTL_FILES) $(EQUIVALENCE_SYNTH); \
    echo 'radix units: $(RADIX_UNITS); clocks: $(EQUIVALENCE_CLOCKS); resets: $(EQUIVALENCE_RESETS);' \
        'constants: $(EQUIVALENCE_CONSTANTS); removed ports: $(EQUIVALENCE_REMOVED_PORTS)'; }

# Inputs of the jobs. The hints are the inner stages of synthesis, copied so that they lie below the
# work folder as well.
equivalence-inputs:
	@rm -rf $(EQUIVALENCE_WORK)
	@mkdir -p $(EQUIVALENCE_WORK)/in
	@test -f $(EQUIVALENCE_SYNTH) || { echo "$(EQUIVALENCE_SYNTH) missing"; exit 1; }
	@$(equivalence_inputs_digest) > $(EQUIVALENCE_WORK)/inputs.sha256
	@$(if $(EQUIVALENCE_RTL_FROM),echo "reference: not written; the RTL job's verdict is read from $(EQUIVALENCE_RTL_FROM)"; exit 0;) \
	work=$$(cd $(EQUIVALENCE_WORK) && pwd -P); \
	if ! $(call equivalence_reference,$$work); then \
	    tail -20 $$work/reference.log; echo "reference not written from $(RTL_LIST)"; exit 1; \
	fi; \
	echo "reference: $(EQUIVALENCE_WORK)/in/reference.v from $(RTL_LIST)"
	@$(if $(EQUIVALENCE_RTL_FROM),exit 0;) \
	if [ -d $(EQUIVALENCE_STAGES) ]; then cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_WORK)/in/stages; \
	else mkdir -p $(EQUIVALENCE_WORK)/in/stages; echo "note: no $(EQUIVALENCE_STAGES), the jobs run without hints"; fi
	@$(CI_PYTHON) scripts/remove_ports.py $(EQUIVALENCE_SYNTH) $(EQUIVALENCE_WORK)/in/synth.v --top $(DESIGN) \
	    $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--port $(port))
	@case "$(EQUIVALENCE_LAYOUT)" in \
	  *.v) cp $(EQUIVALENCE_LAYOUT) $(EQUIVALENCE_WORK)/layout_full.v ;; \
	  *) test -f $(EQUIVALENCE_LAYOUT) || { echo "$(EQUIVALENCE_LAYOUT) missing"; exit 1; }; \
	     SCAN_DEF=$(EQUIVALENCE_LAYOUT) SCAN_NETLIST=$(EQUIVALENCE_WORK)/layout_full.v \
	         openroad -exit -no_splash -threads 4 tests/scan/write_netlist.tcl > $(EQUIVALENCE_WORK)/layout_netlist.log 2>&1 \
	     || { tail -5 $(EQUIVALENCE_WORK)/layout_netlist.log; echo "no netlist written from $(EQUIVALENCE_LAYOUT)"; exit 1; } ;; \
	esac
	@$(CI_PYTHON) scripts/remove_ports.py $(EQUIVALENCE_WORK)/layout_full.v $(EQUIVALENCE_WORK)/in/layout.v \
	    --top $(DESIGN) $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--port $(port))
	@rm $(EQUIVALENCE_WORK)/layout_full.v

# One line a job: name, golden, candidate, keys, what is compared. A line for each run of the
# checker follows it (verdict, time, whether the part of the search that the hints guide ended,
# and the room that the run found), then the full verdict with what the proof assumed.
define equivalence_line
start=$$(date +%s); \
if ( $(call equivalence_job,$$work,$(1),$(2),$(3),$(4)) ); then result=PASS; \
else result=FAIL; failed=$$((failed + 1)); fi; \
printf '%-20s %-70s %4d s  %s\n' "equivalence $(1)" "$(5): $$($(call equivalence_verdict,$$work,$(1)))" \
    $$(($$(date +%s) - start)) $$result; \
{ cat $$work/$(1).attempts 2> /dev/null || echo "no attempt recorded"; } | fold -s -w 100 | sed 's/^/    /'; \
$(call equivalence_claim,$$work,$(1)) | fold -s -w 100 | sed 's/^/    /'; \
if [ $$result = FAIL ]; then failed_jobs="$$failed_jobs $(1)"; fi;
endef

# After the jobs, each failed job's runs and what the checker's report says of its last, so that
# they stand at the end of the log.
define equivalence_failed_jobs
for job in $$failed_jobs; do \
    echo "$$job: failed"; \
    { cat $$work/$$job.attempts 2> /dev/null; $(call equivalence_diagnosis,$$work,$$job); } | fold -s -w 100 | sed 's/^/    /'; \
done;
endef

# The RTL job's verdict read from EQUIVALENCE_RTL_FROM, with the same line: it passes only where that
# folder's inputs equal this step's and its verdict is EQUIVALENT with exit 0.
define equivalence_reused_line
from=$$(cd $(EQUIVALENCE_RTL_FROM) 2> /dev/null && pwd -P); verdict=; why=; \
if [ -z "$$from" ]; then why="no folder $(EQUIVALENCE_RTL_FROM)"; \
elif ! cmp -s $$from/inputs.sha256 $$work/inputs.sha256; then \
    why="$(EQUIVALENCE_RTL_FROM) proved other inputs (inputs.sha256 differs or is missing)"; \
else verdict=$$($(call equivalence_verdict,$$from,synth)); \
    [ "$$verdict" = "EQUIVALENT (exit 0)" ] || why="verdict in $(EQUIVALENCE_RTL_FROM): $${verdict:-none}"; fi; \
if [ -z "$$why" ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
printf '%-20s %-70s %4d s  %s\n' "equivalence synth" "$(1): $${why:-$$verdict, read from $(EQUIVALENCE_RTL_FROM)}" \
    0 $$result; \
if [ $$result = PASS ]; then $(call equivalence_claim,$$from,synth) | fold -s -w 100 | sed 's/^/    /'; fi;
endef

# The layout netlist is proved equal to the synthesized one, which is proved equal to the RTL. A
# direct proof against the RTL ran out of time on the butterfly adders, whose structure the repairs
# of layout change; between two netlists it takes seconds.
equivalence: equivalence-inputs
	@work=$$(cd $(EQUIVALENCE_WORK) && pwd -P); failed=0; failed_jobs=; \
	$(if $(EQUIVALENCE_RTL_FROM),$(call equivalence_reused_line,RTL = $(notdir $(EQUIVALENCE_SYNTH))), \
	    $(call equivalence_line,synth,in/reference.v in/reference.v.boxes,in/synth.v in/reference.v.boxes,$(call equivalence_rtl_keys,in/stages),RTL = $(notdir $(EQUIVALENCE_SYNTH)))) \
	$(call equivalence_line,layout,in/synth.v,in/layout.v,,$(notdir $(EQUIVALENCE_SYNTH)) = $(notdir $(EQUIVALENCE_LAYOUT))) \
	$(equivalence_failed_jobs) \
	echo "equivalence: $$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A job on a copy of a netlist with the inputs of one gate swapped, which must fail: the layout
# job by default, the RTL job with EQUIVALENCE_FAULT=synth.
EQUIVALENCE_FAULT ?= layout
equivalence-fault: equivalence-inputs
	@$(CI_PYTHON) scripts/swap_gate_inputs.py $(EQUIVALENCE_WORK)/in/$(EQUIVALENCE_FAULT).v $(EQUIVALENCE_WORK)/in/fault.v
	@work=$$(cd $(EQUIVALENCE_WORK) && pwd -P); failed=0; failed_jobs=; \
	$(if $(filter synth,$(EQUIVALENCE_FAULT)), \
	    $(call equivalence_line,fault,in/reference.v in/reference.v.boxes,in/fault.v in/reference.v.boxes,$(call equivalence_rtl_keys,in/stages),RTL = altered $(notdir $(EQUIVALENCE_SYNTH))), \
	    $(call equivalence_line,fault,in/synth.v,in/fault.v,,$(notdir $(EQUIVALENCE_SYNTH)) = altered $(notdir $(EQUIVALENCE_LAYOUT)))) \
	status=$$(sed -n 's/.*(exit \([0-9]\)).*/\1/p' $$work/fault.log | tail -1); \
	if [ "$$status" = 1 ]; then echo "the altered netlist fails the check, as it must"; exit 0; fi; \
	echo "the altered netlist was not shown to differ (exit $${status:-none})"; exit 1

# reports and database of the last stage; the libraries come from the Makefile's exports
FLOW_GATE_THREADS ?= 2
# with hold at the fast corner in each mode of both revisions (make hold-fast)
FLOW_GATE_HOLDS = $(foreach design,$(DESIGN) $(DESIGN)_eco,$(foreach mode,$(HOLD_MODES),\
    --hold-report $(design):$(mode):build/$(design)/reports/6_final_hold_fast_$(mode).rpt))
flow-gate:
	@$(CI_PYTHON) scripts/ci_flow_gate.py --stage $(CI_STAGE) --def $(BUILD_DIR)/$(CI_STAGE).def \
	    --reports $(BUILD_DIR)/reports --work $(CI_LOGS) --threads $(FLOW_GATE_THREADS) $(FLOW_GATE_HOLDS)

ci-programs:
	@missing=""; \
	for program in $(TOOL_PROGRAMS) openroad signoff verilator $(CI_PYTHON) sha256sum awk timeout; do \
	    command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing programs:$$missing"; exit 1; fi; \
	echo "programs: $(TOOL_PROGRAMS) openroad signoff verilator $(CI_PYTHON) found"

# steps: command and title
ci_command.bank-map = $(CI_PYTHON) model/check_bank_map.py
ci_title.bank-map = reference model bank map
ci_command.model-selftest = $(CI_PYTHON) model/selftest.py
ci_title.model-selftest = reference model self-test
ci_command.unit = $(CI_MAKE) unit
ci_title.unit = unit testbenches
ci_command.bench = BENCH_WORK=build/tb sh tb/run.sh
ci_title.bench = bench with the clock-gate checks
ci_command.signoff = signoff run $(CI_SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(CI_LANE_THREADS) \
    --out build/signoff-ci && $(call signoff_verdict,signoff)
ci_title.signoff = sign-off $(CI_SIGNOFF_CHECKS)
ci_command.flow = $(CI_MAKE) $(CI_FLOW)
ci_title.flow = flow through $(CI_FLOW) at full size
ci_command.checks-selftest = $(CI_MAKE) check-selftest
ci_title.checks-selftest = layout checks on altered layouts
# The ECO takes the base as the flow left it (make -o), so that it never rebuilds a base stage or
# rewrites a digest of one under the steps that read the base.
ci_command.eco = $(CI_MAKE) eco -o $(BUILD_DIR)/6_final.odb
ci_title.eco = ECO revision on the routed base
ci_command.hold-fast = $(CI_MAKE) hold-fast HOLD_THREADS=$(CI_LANE_THREADS) -o $(BUILD_DIR)/6_final.odb \
    -o $(ECO_DIR)/6_final.odb
ci_title.hold-fast = fast-corner hold of both revisions in each mode
ci_command.flow-gate = $(CI_MAKE) flow-gate
ci_title.flow-gate = reports and database of $(CI_STAGE)
ci_command.signoff-early = signoff run $(CI_SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def -j $(CI_LANE_THREADS) \
    && $(call signoff_verdict,signoff-early)
ci_title.signoff-early = early sign-off of 3_place.def
ci_command.floorplan = $(CI_MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD_DIR)/$(CI_STAGE).def
ci_title.floorplan = floorplan check of $(CI_STAGE).def
ci_command.eco-floorplan = $(CI_MAKE) check-floorplan CHECK_REPORTS=build/$(DESIGN)_eco/reports \
    FLOORPLAN_DEF=build/$(DESIGN)_eco/6_final.def FLOORPLAN_OPTIONS=--carrier-edge=south
ci_title.eco-floorplan = floorplan check of the ECO revision
ci_command.spares = $(CI_MAKE) check-spares SPARES_DEF=$(BUILD_DIR)/$(CI_STAGE).def
ci_title.spares = spare clusters of $(CI_STAGE).def
ci_command.equivalence = $(CI_MAKE) equivalence THREADS=$(CI_LANE_THREADS)
ci_title.equivalence = synthesized and $(CI_STAGE) netlists against the RTL
ci_command.eco-equivalence = $(CI_MAKE) equivalence THREADS=$(CI_LANE_THREADS) \
    EQUIVALENCE_LAYOUT=build/$(DESIGN)_eco/6_final.v EQUIVALENCE_WORK=build/equivalence-eco \
    EQUIVALENCE_RTL_FROM=build/equivalence
ci_title.eco-equivalence = ECO netlist against the RTL
ci_command.scan-sim = $(CI_MAKE) scan-sim SCAN_DEF=$(BUILD_DIR)/$(CI_STAGE).def
ci_title.scan-sim = scan shift of every chain
ci_command.x-check = $(CI_MAKE) x-check SCAN_DEF=$(BUILD_DIR)/$(CI_STAGE).def
ci_title.x-check = control outputs known after reset

# Lanes. The function lane runs beside the flow and all that follows it. When the flow ends, the
# check self-test starts beside the ECO, and when the ECO ends, the layout lane starts. The proof
# lane starts when the layout lane and the self-test have ended, so that the equivalence checker,
# whose search takes another course where memory or processors are short, runs beside nothing but
# the function lane, if that has not ended. The flow and the ECO take THREADS (8) and every other
# lane at most CI_LANE_THREADS, so the programs are given no more than 13 threads at once.
CI_LANE_THREADS := 4
CI_FUNCTION_STEPS := bank-map model-selftest unit bench signoff
CI_LAYOUT_STEPS := hold-fast flow-gate signoff-early floorplan eco-floorplan spares
CI_PROOF_STEPS := equivalence eco-equivalence scan-sim x-check
CI_STEPS := $(CI_FUNCTION_STEPS) flow checks-selftest eco $(CI_LAYOUT_STEPS) $(CI_PROOF_STEPS)

# One step, its log in build/ci. Steps of different lanes end in any order, so each writes its line,
# after the end of its log when it failed, to a result file. Once all have ended, the step lines are
# printed in order, then the end of each failed step's log, the first failed step's last, so that the
# last lines of the run show its first fault, then the time and the count.
define ci_step
start=$$(date +%s); \
if ( $(ci_command.$(1)) ) > $(CI_LOGS)/$(1).log 2>&1 < /dev/null; then result=PASS; \
else result=FAIL; tail -n 25 $(CI_LOGS)/$(1).log | sed 's/^/    | /' > $(CI_LOGS)/$(1).result; fi; \
printf '%-16s %-56s %5d s  %s\n' $(1) "$(ci_title.$(1))" $$(($$(date +%s) - start)) $$result >> $(CI_LOGS)/$(1).result;
endef
ci_lane = $(foreach step,$(1),$(call ci_step,$(step)))

# sign-off passes on PARTIAL or OPEN; FAIL and ERROR fail, as does a run that ends with no verdict
signoff_verdict = tail -1 $(CI_LOGS)/$(1).log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'

# Every step runs, also after a failure, and a step with no result counts as failed.
ci: | ci-programs
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.result; ci_start=$$(date +%s); \
	{ $(call ci_lane,$(CI_FUNCTION_STEPS)) } & \
	{ \
	    $(call ci_lane,flow) \
	    { $(call ci_lane,checks-selftest) } & \
	    $(call ci_lane,eco) \
	    $(call ci_lane,$(CI_LAYOUT_STEPS)) \
	    wait; \
	    $(call ci_lane,$(CI_PROOF_STEPS)) \
	} & \
	wait; \
	passed=0; failed=0; failed_steps=; \
	for step in $(CI_STEPS); do \
	    test -f $(CI_LOGS)/$$step.result || printf '%-16s %-56s %5s    %s\n' $$step "no result" - FAIL > $(CI_LOGS)/$$step.result; \
	    tail -1 $(CI_LOGS)/$$step.result; \
	    if tail -1 $(CI_LOGS)/$$step.result | grep -q ' PASS$$'; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failed_steps="$$step $$failed_steps"; fi; \
	done; \
	for step in $$failed_steps; do \
	    echo "$$step: the end of build/ci/$$step.log"; sed '$$d' $(CI_LOGS)/$$step.result; \
	done; \
	echo "ci: $$(($$(date +%s) - ci_start)) s"; \
	echo "$$passed passed, $$failed failed$${failed_steps:+ ($$(echo $$failed_steps | tr ' ' '\n' | tac | paste -sd' '))}"; \
	[ $$failed -eq 0 ]

endif
