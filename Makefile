# ==============================================================================
# Makefile
# Build, test and sign-off targets of Egret-RMAP
# ==============================================================================

SHELL       := /bin/bash
BUILD       ?= build
# Each level is built at a fixed thread count, since the detailed router's
# result depends on it: make signoff's 8 for the slice and 12 for the top, so
# that make handoff and single stages find make signoff's products current.
NUM_THREADS ?= 8
LEVELS      := rmap_slice rmap_top

export TMPDIR := /tmp

.PHONY: all ci lock bench mutants early checks model signoff views clean

all: ci

# ------------------------------------------------------------------------------
# Flow, models and bench fragments
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tb/slice/bench.mk
include scripts/checks.mk
include scripts/levels.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of every level from a clean build
# ------------------------------------------------------------------------------

signoff:
	bash scripts/signoff.sh

views: views-rmap_slice

clean:
	rm -rf $(BUILD)/rmap_slice $(BUILD)/rmap_top $(BUILD)/signoff
