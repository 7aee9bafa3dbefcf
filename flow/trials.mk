# ----------------------------------------------------------------------------
# trials.mk  Trials on copies of flow databases
# ----------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
TRIALS_BUILD ?= build/trials

# Each trial works in its own folder under $(TRIALS_BUILD) and only reads
# its source. A source other than the flow's own database is taken as it is,
# without running its stage.
trial_source = $(if $(filter $(FLOW_BUILD)/$(2).odb,$(1)),$(FLOW_BUILD)/$(2).sha1,$(1))
TRIAL_OPENROAD = FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: flow-clock-arrival-dump

# ============================================================================
# Clock arrival dump
# ============================================================================

# Every clk sink with its arrivals and the chain of tree cells above it, and
# every tree cell with its delays, as tables for analysis. DUMP_PARASITICS
# is placement, global_route or the name of an extracted SPEF.
DUMP_SOURCE     ?= $(FLOW_BUILD)/8_cts.odb
DUMP_PARASITICS ?= placement
DUMP_BUILD       = $(TRIALS_BUILD)/clock_arrival
DUMP_NAME        = $(basename $(notdir $(DUMP_SOURCE)))_$(basename $(notdir $(DUMP_PARASITICS)))

flow-clock-arrival-dump: $(DUMP_SOURCE)
	@mkdir -p $(DUMP_BUILD)
	DUMP_SOURCE=$(DUMP_SOURCE) DUMP_PARASITICS=$(DUMP_PARASITICS) DUMP_OUT=$(DUMP_BUILD)/$(DUMP_NAME) \
	    $(TRIAL_OPENROAD) -log $(DUMP_BUILD)/$(DUMP_NAME).log flow/trials/clock_arrival_dump.tcl

# ============================================================================
# Subtree pads on estimates
# ============================================================================

# The ECO's padding of early clk subtrees (clock_regions.tcl) run on a copy
# in memory of PADS_SOURCE with placement estimates, with at most
# PADS_LIMIT stages; the log holds the sinks and region means before and
# after.
PADS_SOURCE ?= $(FLOW_BUILD)/8_cts.odb
PADS_LIMIT  ?= 40
PADS_BUILD   = $(TRIALS_BUILD)/subtree_pads

.PHONY: flow-subtree-pads
flow-subtree-pads: $(PADS_SOURCE)
	@mkdir -p $(PADS_BUILD)
	PADS_SOURCE=$(PADS_SOURCE) PADS_LIMIT=$(PADS_LIMIT) \
	    $(TRIAL_OPENROAD) -log $(PADS_BUILD)/$(basename $(notdir $(PADS_SOURCE)))_$(PADS_LIMIT).log flow/trials/subtree_pads.tcl
