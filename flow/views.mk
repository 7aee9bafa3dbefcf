# ----------------------------------------------------------------------------
# views.mk  Hand-off views of a final database
# ----------------------------------------------------------------------------

# The views are written from the final files of a level and never start the
# flow, so that a database in another build folder is read in place.

FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 4
VIEWS_LEVEL   ?= a0
VIEWS_OUT     ?= build/views
VIEWS_THREADS ?= $(FLOW_THREADS)
PYTHON_EXE    ?= python3

# Base name of a level's final files (.odb, .gds, .v, _power.v where the
# flow writes it, and the SPEF of each corner). VIEWS_FINAL names any other.
VIEWS_FINAL_a0 ?= $(FLOW_BUILD)/11_final
VIEWS_FINAL_b0 ?= build/flow_b0/12_b0
VIEWS_FINAL    ?= $(VIEWS_FINAL_$(VIEWS_LEVEL))
VIEWS_DIR        = $(VIEWS_OUT)/$(VIEWS_LEVEL)
VIEWS_DESIGN     = erbach_tbr
VIEWS_CORNERS    = slow typ fast

# Parasitics of each corner: slow and fast carry sign-off's capacitance
# scale, typical is the extraction as written.
VIEWS_SPEF_slow = $(VIEWS_FINAL)_slow.spef
VIEWS_SPEF_typ  = $(VIEWS_FINAL).spef
VIEWS_SPEF_fast = $(VIEWS_FINAL)_fast.spef

VIEWS_INPUTS = $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds $(VIEWS_FINAL).v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner)))

VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_FINAL).odb VIEWS_OUT=$(VIEWS_DIR) VIEWS_LEVEL=$(VIEWS_LEVEL) \
                 openroad -no_init -exit -threads $(VIEWS_THREADS)

# Runs command $(2) for view $(1) and adds its elapsed seconds to times.txt.
views_timed = @start=$$(date +%s); $(2) || exit 1; \
              printf "%-12s %6d s\n" $(1) $$(( $$(date +%s) - start )) >> $(VIEWS_DIR)/times.txt

views_model = VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS_SPEF_$(1)) \
              $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/model_$(1).log flow/views_model.tcl
views_sdc   = VIEWS_SDC=constraints/$(VIEWS_DESIGN)_$(1).sdc VIEWS_SPEF=$(VIEWS_SPEF_slow) \
              $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$(1).log flow/views_sdc.tcl

.PHONY: views views-check

views:
	@for file in $(VIEWS_INPUTS); do \
	    [ -s $$file ] || { echo "views: $$file is missing or empty (make flow-gds first)"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/gds $(VIEWS_DIR)/netlist $(VIEWS_DIR)/spef $(VIEWS_DIR)/logs
	$(call views_timed,gds,cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/gds/$(VIEWS_DESIGN).gds)
	$(call views_timed,netlist,cp $(VIEWS_FINAL).v $(VIEWS_DIR)/netlist/$(VIEWS_DESIGN).v && \
	    if [ -e $(VIEWS_FINAL)_power.v ]; then cp $(VIEWS_FINAL)_power.v $(VIEWS_DIR)/netlist/$(VIEWS_DESIGN)_power.v; fi)
	$(call views_timed,spef,$(foreach corner,$(VIEWS_CORNERS),\
	    cp $(VIEWS_SPEF_$(corner)) $(VIEWS_DIR)/spef/$(VIEWS_DESIGN)_$(corner).spef &&) true)
	$(call views_timed,lef,$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/abstract.log flow/views_abstract.tcl)
	$(call views_timed,lib_slow,$(call views_model,slow))
	$(call views_timed,lib_typ,$(call views_model,typ))
	$(call views_timed,lib_fast,$(call views_model,fast))
	$(call views_timed,sdc_func,$(call views_sdc,func))
	$(call views_timed,sdc_shift,$(call views_sdc,shift))
	$(call views_timed,check,$(MAKE) -s views-check VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_OUT=$(VIEWS_OUT))
	$(call views_timed,reports,$(PYTHON_EXE) flow/views_report.py $(VIEWS_DIR)/lef/$(VIEWS_DESIGN).lef \
	    $(VIEWS_DIR)/gds/$(VIEWS_DESIGN).gds $$(sed -n 's/^set flow(keepout) *//p' flow/settings.tcl) \
	    $(VIEWS_DIR)/reports/pins.txt $(VIEWS_DIR)/reports/keepout.txt)

views-check:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(VIEWS_DESIGN) \
	    openroad -no_init -exit -threads 1 -log $(VIEWS_DIR)/logs/check.log flow/views_check.tcl
