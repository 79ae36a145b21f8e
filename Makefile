# Hirta-MTM implementation

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
TOP := hirta_mtm
BUILD := build

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/compact.mk
include eco/grade1250.mk
include flow/views.mk
include eco/eco.mk
include flow/ci.mk
include flow/signoff.mk
include tests/tests.mk
include tests/unit/unit.mk
include tests/checks.mk
include tests/eco/eco_checks.mk
include tests/mutants/mutants.mk
include model/model.mk

.PHONY: help
help:
	@echo "make cases | bench | bench-sim | unit | scan-shift | reset-x | synth | equiv | floorplan | place | picture | model | eco | eco1250 | views | ci | signoff"
