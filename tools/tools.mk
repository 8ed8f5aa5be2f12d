SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TOOL_PROGRAMS := $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)

# synthesis reads its settings from the environment that the Makefile exports
run_synthesis = $(SYNTHESIS) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1

# one layout session: stage name, script
run_layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(LOGS)/$(1).log $(2) > /dev/null
# the same with a thread count of its own, for sessions that run side by side: stage, script, threads
run_layout_threads = $(LAYOUT) -exit -no_splash -threads $(3) -log $(LOGS)/$(1).log $(2) > /dev/null

TOOL_FILES := tools/tools.mk tools/synth.tcl

# the equivalence job, for the targets of ci.mk
include tools/eqcheck.mk
