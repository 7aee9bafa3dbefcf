# ----------------------------------------------------------------------------
# b0.mk  B0 spare-cell trial on a database copy
# ----------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
B0_SOURCE    ?= $(FLOW_BUILD)/11_final.odb

.PHONY: flow-b0-trial

# The source database is only read. The copy, its report and log go to
# $(FLOW_BUILD)/b0.
flow-b0-trial: $(B0_SOURCE)
	@mkdir -p $(FLOW_BUILD)/b0
	B0_SOURCE=$(B0_SOURCE) FLOW_BUILD=$(FLOW_BUILD) \
	    openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/b0/b0_trial.log flow/b0_trial.tcl
