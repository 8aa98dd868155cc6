# pdcch_tx build: RTL checks, synthesis, layout, sign-off and hand-off views
.DEFAULT_GOAL := help
SHELL := /bin/bash
TOP := pdcch_tx
BUILD := build

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/idle.mk
-include flow/measure.mk
-include flow/breakdown.mk
-include tests/tests.mk
-include flow/activity.mk
-include doc/doc.mk

help:
	@echo "targets: test synth synth-units floorplan place layout signoff measure breakdown activity views views-check"

.PHONY: help
