UNIT_WORK ?= build/unitrun

export UNIT_WORK

# the including Makefile keeps its own default goal
unit_default_goal := $(.DEFAULT_GOAL)

.PHONY: unit

unit:
	@tests/unit/run.sh

.DEFAULT_GOAL := $(unit_default_goal)
