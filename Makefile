# Cessnock-LPM build
# Targets are defined by the fragments in mk/ and by tools/tools.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

.PHONY: all help
all: help

help:
	@echo "see README.md for the targets"

-include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
