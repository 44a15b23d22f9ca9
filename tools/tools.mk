# Tool commands

THREADS ?= 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)

# Pictures need the open tool, since the router draws none
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
VIEWER_VERSION := $(shell openroad -version 2>&1 | head -1)

SIM := poppy
EQUIV := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
# Reference, job file and run of the equivalence check
EQUIV_CHECK := tools/equiv.sh
