SCAN_WORK ?= build/scan
SCAN_DEF ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,6_final.def 5_route.def 4_cts.def 3_place.def)))
SCAN_TIMEOUT ?= 300

export SCAN_WORK SCAN_DEF SCAN_TIMEOUT

# the including Makefile keeps its own default goal
scan_default_goal := $(.DEFAULT_GOAL)

.PHONY: scan-sim scan-sim-fault x-check x-check-fault

scan-sim:
	@tests/scan/run.sh shift

scan-sim-fault:
	@tests/scan/run.sh shift --fault

x-check:
	@tests/scan/run.sh xcheck

x-check-fault:
	@tests/scan/run.sh xcheck --fault

.DEFAULT_GOAL := $(scan_default_goal)
