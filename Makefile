# Cessnock-LPM build
# Targets are defined by the fragments in mk/ and by tools/tools.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

# The top, and its released layout: release 1.2's base layout with the
# metal-only change of release 1.3 (eco/status_overrun, mk/eco.mk)
TOP := lpm_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_ECO := status_overrun
TOP_RELEASE := $(TOP_BUILD)/eco/$(TOP_ECO)

.PHONY: all help
all: help

help:
	@echo "see README.md for the targets"

-include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
