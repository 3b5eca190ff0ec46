# Karakol-RMC build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: sim model synth place route gds ci signoff signoff-30 signoff-w handoff handoff-w"

# tool commands and synthesis
-include tools/*.mk

# physical flow for both levels
-include flow/flow.mk
-include flow/rmc_top/top.mk
-include flow/rmc_top/eco.mk

# protocol models
-include model/murphi/model.mk

# formal proofs of the surviving mutants
-include formal/formal.mk

# reset release edges of the ports
-include tests/reset_edges/edges.mk

# update hold cases and their mutants
-include tests/hold/hold.mk

# register clock gates against their ungated sources
-include tests/gating/gating.mk


# sign-off and own checks
-include scripts/signoff.mk
-include scripts/spares.mk
-include scripts/masks.mk

# power breakdown and timing baselines of a built release
-include scripts/power.mk
-include scripts/baseline.mk

# metal-only change stage
-include flow/metal/metal.mk
