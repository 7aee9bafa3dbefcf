# ----------------------------------------------------------------------------
# calibrate.mk  Wire RC calibration and slack correlation
# ----------------------------------------------------------------------------

# CALIBRATE_SOURCE holds the stage databases of one complete run and the
# ECO's unit-scale extraction of 10_route.odb. Its databases are only read.
CALIBRATE_SOURCE   ?= $(FLOW_BUILD)
CALIBRATE_RUN      ?= $(error CALIBRATE_RUN must name the run in $(CALIBRATE_SOURCE))
CALIBRATE_SPEF     ?= $(CALIBRATE_SOURCE)/10_eco_input.spef
CALIBRATE_BUILD    ?= build/calibrate
CALIBRATE_THREADS  ?= 1
CALIBRATE_ENDPOINTS ?= 1000
CALIBRATE_OPENROAD  = FLOW_BUILD=$(CALIBRATE_SOURCE) FLOW_THREADS=$(CALIBRATE_THREADS) \
                      openroad -no_init -exit -threads $(CALIBRATE_THREADS)

.PHONY: flow-calibrate-rc flow-rc-correlation

# ============================================================================
# Calibration
# ============================================================================

flow-calibrate-rc: $(CALIBRATE_SOURCE)/10_route.odb $(CALIBRATE_SPEF)
	@mkdir -p $(CALIBRATE_BUILD)
	CALIBRATE_DB=$(CALIBRATE_SOURCE)/10_route.odb CALIBRATE_SPEF=$(CALIBRATE_SPEF) \
	CALIBRATE_RUN=$(CALIBRATE_RUN) CALIBRATE_OUT=flow/wire_rc.tcl \
	CALIBRATE_TABLE=$(CALIBRATE_BUILD)/rc_table.txt \
	    $(CALIBRATE_OPENROAD) -log $(CALIBRATE_BUILD)/calibrate_rc.log flow/calibrate_rc.tcl

# ============================================================================
# Correlation
# ============================================================================

# One table of endpoint slack for each case, named stage-parasitics-wires-clocks.
# Wires: flow (the platform's RC as common.tcl reads it), calibrated
# (flow/wire_rc.tcl), lowvia (calibrated, with the platform's tenth of the
# LEF's via resistance) or length (calibrated layers scaled by the routed
# over the global-route wire length, 5,291,682 over 6,717,823 um in
# route-a3).
CALIBRATE_LENGTH_RATIO ?= 0.7877
CALIBRATE_CASES = 10_route-extracted-flow-propagated 10_route-extracted-flow-ideal \
                  9_grt-global_routing-flow-propagated 9_grt-global_routing-calibrated-propagated \
                  9_grt-global_routing-flow-ideal 9_grt-global_routing-calibrated-ideal \
                  9_grt-global_routing-lowvia-propagated \
                  9_grt-global_routing-length-propagated 9_grt-global_routing-length-ideal \
                  7_place-placement-flow-ideal 7_place-placement-calibrated-ideal

calibrate_word    = $(word $(2),$(subst -, ,$(1)))
calibrate_wires   = $(if $(filter flow,$(1)),,$(if $(filter calibrated,$(1)),flow/wire_rc.tcl,$(CALIBRATE_BUILD)/wire_rc_$(1).tcl))
calibrate_source  = $(if $(filter extracted,$(1)),$(CALIBRATE_SPEF),$(1))

$(CALIBRATE_BUILD)/wire_rc_lowvia.tcl: flow/wire_rc.tcl
	@mkdir -p $(CALIBRATE_BUILD)
	sed -E 's/(-via +Via[0-9] +-resistance) [0-9.e+-]+/\1 2.0e-03/' $< > $@

$(CALIBRATE_BUILD)/wire_rc_length.tcl: flow/wire_rc.tcl
	@mkdir -p $(CALIBRATE_BUILD)
	awk '/-layer/ { for (i = 2; i <= NF; i++) if ($$(i-1) == "-resistance" || $$(i-1) == "-capacitance") \
	    $$i = sprintf("%.5e", $$i * $(CALIBRATE_LENGTH_RATIO)) } { print }' $< > $@

$(CALIBRATE_BUILD)/%.tsv: flow/rc_correlation.tcl flow/wire_rc.tcl $(CALIBRATE_BUILD)/wire_rc_lowvia.tcl $(CALIBRATE_BUILD)/wire_rc_length.tcl
	RC_STAGE=$(call calibrate_word,$*,1) RC_PARASITICS=$(call calibrate_source,$(call calibrate_word,$*,2)) \
	RC_WIRES=$(call calibrate_wires,$(call calibrate_word,$*,3)) RC_CLOCKS=$(call calibrate_word,$*,4) \
	RC_OUT=$@ $(CALIBRATE_OPENROAD) -log $(CALIBRATE_BUILD)/$*.log flow/rc_correlation.tcl

# Each case is compared with the routed case of propagated clocks, as the
# flow times them, and the ideal-clock cases also with routed ideal clocks.
flow-rc-correlation: $(foreach case,$(CALIBRATE_CASES),$(CALIBRATE_BUILD)/$(case).tsv)
	tclsh flow/rc_compare.tcl $(CALIBRATE_ENDPOINTS) $(CALIBRATE_BUILD)/10_route-extracted-flow-propagated.tsv \
	    $(foreach case,$(filter-out 10_route% 9_grt%-ideal,$(CALIBRATE_CASES)),$(case)=$(CALIBRATE_BUILD)/$(case).tsv) \
	    > $(CALIBRATE_BUILD)/correlation_propagated.txt
	tclsh flow/rc_compare.tcl $(CALIBRATE_ENDPOINTS) $(CALIBRATE_BUILD)/10_route-extracted-flow-ideal.tsv \
	    $(foreach case,$(filter-out 10_route%,$(filter %-ideal,$(CALIBRATE_CASES))),$(case)=$(CALIBRATE_BUILD)/$(case).tsv) \
	    > $(CALIBRATE_BUILD)/correlation_ideal.txt
	cat $(CALIBRATE_BUILD)/correlation_propagated.txt $(CALIBRATE_BUILD)/correlation_ideal.txt
