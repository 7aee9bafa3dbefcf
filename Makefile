# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Erbach-TBR
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
POSITIONS      ?= 5
SIGNOFF_CONFIG  = signoff/erbach_tbr.toml

.PHONY: all cases model-test model lint bench ci signoff signoff-a0 views-a0 b0-layout early clean-signoff

all: flow-place

# ============================================================================
# Reference model and test cases
# ============================================================================

cases:
	python3 model/crc_vectors.py
	python3 model/gen_cases.py --positions-per-cycle $(POSITIONS)
	python3 tests/parity_order.py
	python3 tests/queue_full.py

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
include tests/parity_order.mk
include tests/queue_full.mk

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

# A0's sign-off, the B0 trial and the B0 layout run side by side, and B0's
# sign-off follows, since both sign-off runs write runs/signoff.csv with
# --record. B0 is signed off even where an A0 step failed.
signoff: flow-gds
	$(MAKE) flow-check-final flow-check-power-sources
	$(MAKE) scan-shift reset-x reset-x-netlist DFT_ODB=$(FINAL_ODB) DFT_BUILD=build/dft/final
	$(MAKE) -k -j 4 signoff-a0 views-a0 flow-b0-trial b0-layout; a0=$$?; \
	signoff run signoff/erbach_tbr_b0.toml -j 8 --out build/signoff/b0 $(SIGNOFF_FLAGS); b0=$$?; \
	exit $$(( a0 || b0 ))

# The clock report reads the power of the sign-off run, failed or not.
signoff-a0:
	signoff run $(SIGNOFF_CONFIG) -j 6 --out build/signoff/full $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) flow-clock-report && exit $$status

views-a0:
	$(MAKE) views VIEWS_LEVEL=a0 VIEWS_THREADS=2

b0-layout: flow-b0 flow-b0-synth
	$(MAKE) compare-base-layers
	$(MAKE) views VIEWS_LEVEL=b0 VIEWS_THREADS=2

ci:
	bash .ci/run
