# Cessnock-LPM build
# Targets are defined by the fragments in mk/ and by tools/tools.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

# The top and its build folder, which mk/eco.mk names in its targets before
# mk/flow_top.mk is read
TOP := lpm_top
TOP_BUILD := $(BUILD)/$(TOP)

.PHONY: all help
all: help

help:
	@echo "see README.md for the targets"

-include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
