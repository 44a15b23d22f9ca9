# Tool commands

THREADS ?= 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)
# Router commands that the layout stages call through procedures of their own
export PNR_HOOKS := $(CURDIR)/tools/route_hooks.tcl

# Pictures need the open tool, since the router draws none
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
VIEWER_VERSION := $(shell openroad -version 2>&1 | head -1)

SIM := poppy
EQUIV := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
# Reference, job file and run of the equivalence check
EQUIV_CHECK := tools/equiv.sh

# Check that every tool of this folder is on PATH
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) laypnr $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found: $(SYNTH) laypnr $(SIM) $(EQUIV)"
