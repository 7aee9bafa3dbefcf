# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Erbach-TBR
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
POSITIONS      ?= 5
SIGNOFF_CONFIG  = signoff/erbach_tbr.toml

.PHONY: all cases model-test model lint bench ci signoff early clean-signoff

all: flow-place

# ============================================================================
# Reference model and test cases
# ============================================================================

cases:
	python3 model/crc_vectors.py
	python3 model/gen_cases.py --positions-per-cycle $(POSITIONS)

model-test:
	python3 model/test_model.py

-include model/murphi/model.mk

# ============================================================================
# RTL checks
# ============================================================================

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Irtl --top-module erbach_tbr $(wildcard rtl/*.v)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# ============================================================================
# Implementation
# ============================================================================

include flow/flow.mk
include flow/b0.mk
include eco/b0.mk
include flow/b0_eco.mk
include flow/trials.mk
include flow/views.mk
include flow/calibrate.mk
include tests/dft.mk
include tests/arbiter.mk

# ============================================================================
# Sign-off
# ============================================================================

early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/5_global_place.odb

# The whole level from RTL to GDS, the project's own checks on the final
# database and netlist, then every check of the sign-off configuration
FINAL_ODB = $(FLOW_BUILD)/11_final.odb

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a
# run whose figures are to become the record.
SIGNOFF_FLAGS ?=

signoff: flow-gds
	$(MAKE) flow-check-final flow-check-power-sources
	$(MAKE) scan-shift reset-x reset-x-netlist DFT_ODB=$(FINAL_ODB) DFT_BUILD=build/dft/final
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_FLAGS)

ci:
	bash .ci/run
