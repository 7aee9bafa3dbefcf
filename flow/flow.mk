# ----------------------------------------------------------------------------
# flow.mk  Make targets of the implementation flow
# ----------------------------------------------------------------------------

# Each stage leaves a stamp holding the SHA-1 of its inputs' content: its
# scripts and settings, and the stamp of the stage before. A stage runs again
# only when that hash changes or its database is missing, so a build folder
# restored with new file dates is not rebuilt.

FLOW_BUILD    ?= build/flow
FLOW_RTL      ?= $(sort $(wildcard rtl/*.v))
FLOW_THREADS  ?= 4
FLOW_OPENROAD  = FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS)

flow_hash = $(firstword $(shell cat $(1) | sha1sum))

FLOW_ORFS_DIR = $(abspath $(FLOW_BUILD))/orfs
FLOW_ORFS     = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(FLOW_ORFS_DIR) VERILOG_FILES="$(abspath $(FLOW_RTL))"
FLOW_SYNTHESIZED = $(FLOW_ORFS_DIR)/results/ihp-sg13g2/erbach_tbr/base
FLOW_SYNTH = $(FLOW_ORFS) clean_synth && \
             $(FLOW_ORFS) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 && \
             cp $(FLOW_SYNTHESIZED)/1_synth.odb $(FLOW_BUILD)/1_synth.odb && \
             cp $(FLOW_SYNTHESIZED)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
             cp $(FLOW_ORFS_DIR)/reports/ihp-sg13g2/erbach_tbr/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

FLOW_COMMON  = flow/settings.tcl flow/common.tcl flow/wire_rc.tcl constraints/erbach_tbr_func.sdc /opt/signoff/sdc.tcl

FLOW_KEY_1 := $(call flow_hash,$(FLOW_RTL) flow/config.mk constraints/erbach_tbr_func.sdc)
FLOW_KEY_2 := $(call flow_hash,$(FLOW_COMMON) flow/pins.tcl flow/floorplan.tcl flow/reset_branch.tcl) $(FLOW_KEY_1)
FLOW_KEY_3 := $(call flow_hash,$(FLOW_COMMON) flow/pdn.tcl) $(FLOW_KEY_2)
FLOW_KEY_4 := $(call flow_hash,$(FLOW_COMMON) flow/scan.tcl) $(FLOW_KEY_3)
FLOW_KEY_5 := $(call flow_hash,$(FLOW_COMMON) flow/pins.tcl flow/scan_chains.tcl flow/global_place.tcl) $(FLOW_KEY_4)
FLOW_KEY_6 := $(call flow_hash,$(FLOW_COMMON) flow/scan_chains.tcl flow/spares.tcl) $(FLOW_KEY_5)
FLOW_KEY_7 := $(call flow_hash,$(FLOW_COMMON) flow/place.tcl) $(FLOW_KEY_6)

FLOW_LATE    = $(FLOW_COMMON) flow/route_settings.tcl flow/reports.tcl
FLOW_KEY_8  := $(call flow_hash,$(FLOW_LATE) flow/cts.tcl flow/clock_trim.tcl flow/clock_regions.tcl flow/b0_margin.tcl) $(FLOW_KEY_7)
FLOW_KEY_9  := $(call flow_hash,$(FLOW_LATE) flow/grt.tcl flow/clock_trim.tcl flow/b0_margin.tcl) $(FLOW_KEY_8)
FLOW_KEY_10 := $(call flow_hash,$(FLOW_LATE) flow/route.tcl) $(FLOW_KEY_9)
FLOW_KEY_10E := $(call flow_hash,$(FLOW_LATE) flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_trim.tcl flow/clock_regions.tcl flow/b0_margin.tcl) $(FLOW_KEY_10)
FLOW_KEY_11 := $(call flow_hash,$(FLOW_LATE) flow/final.tcl flow/port_clock.tcl flow/eco_procs.tcl flow/clock_trim.tcl flow/clock_regions.tcl flow/extract.tcl) $(FLOW_KEY_10E)

# Runs recipe $(2) for stamp $(1) unless the stamp holds key $(3) and the
# database $(4) exists. The elapsed seconds go beside the log.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@if [ -f $(4) ] && [ "$$(cat $(1) 2>/dev/null)" = "$(3)" ]; then \
	    echo "$(notdir $(4)) is up to date"; \
	else \
	    rm -f $(1); start=$$(date +%s); \
	    $(2) || exit 1; \
	    echo $$(( $$(date +%s) - start )) > $(basename $(1)).seconds; \
	    echo "$(3)" > $(1); \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-global-place flow-spares flow-place \
        flow-cts flow-grt flow-route flow-eco flow-final flow-gds \
        flow-ci flow-check-placed flow-check-final flow-congestion flow-picture flow-picture-final flow-floorplan-picture \
        power-sources flow-check-power-sources FORCE

# ============================================================================
# Stages
# ============================================================================

flow-synth: $(FLOW_BUILD)/1_synth.sha1
$(FLOW_BUILD)/1_synth.sha1: FORCE
	@mkdir -p $(FLOW_BUILD)/reports
	$(call flow_stage,$@,$(FLOW_SYNTH),$(FLOW_KEY_1),$(FLOW_BUILD)/1_synth.odb)

flow-floorplan: $(FLOW_BUILD)/2_floorplan.sha1
$(FLOW_BUILD)/2_floorplan.sha1: $(FLOW_BUILD)/1_synth.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl,$(FLOW_KEY_2),$(FLOW_BUILD)/2_floorplan.odb)

flow-pdn: $(FLOW_BUILD)/3_pdn.sha1
$(FLOW_BUILD)/3_pdn.sha1: $(FLOW_BUILD)/2_floorplan.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl,$(FLOW_KEY_3),$(FLOW_BUILD)/3_pdn.odb)

flow-scan: $(FLOW_BUILD)/4_scan.sha1
$(FLOW_BUILD)/4_scan.sha1: $(FLOW_BUILD)/3_pdn.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_scan.log flow/scan.tcl,$(FLOW_KEY_4),$(FLOW_BUILD)/4_scan.odb)

flow-global-place: $(FLOW_BUILD)/5_global_place.sha1
$(FLOW_BUILD)/5_global_place.sha1: $(FLOW_BUILD)/4_scan.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_global_place.log flow/global_place.tcl,$(FLOW_KEY_5),$(FLOW_BUILD)/5_global_place.odb)

flow-spares: $(FLOW_BUILD)/6_spares.sha1
$(FLOW_BUILD)/6_spares.sha1: $(FLOW_BUILD)/5_global_place.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/6_spares.log flow/spares.tcl,$(FLOW_KEY_6),$(FLOW_BUILD)/6_spares.odb)

flow-place: $(FLOW_BUILD)/7_place.sha1
$(FLOW_BUILD)/7_place.sha1: $(FLOW_BUILD)/6_spares.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/7_place.log flow/place.tcl,$(FLOW_KEY_7),$(FLOW_BUILD)/7_place.odb)

flow-cts: $(FLOW_BUILD)/8_cts.sha1
$(FLOW_BUILD)/8_cts.sha1: $(FLOW_BUILD)/7_place.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/8_cts.log flow/cts.tcl,$(FLOW_KEY_8),$(FLOW_BUILD)/8_cts.odb)

flow-grt: $(FLOW_BUILD)/9_grt.sha1
$(FLOW_BUILD)/9_grt.sha1: $(FLOW_BUILD)/8_cts.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/9_grt.log flow/grt.tcl,$(FLOW_KEY_9),$(FLOW_BUILD)/9_grt.odb)

flow-route: $(FLOW_BUILD)/10_route.sha1
$(FLOW_BUILD)/10_route.sha1: $(FLOW_BUILD)/9_grt.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_route.log flow/route.tcl,$(FLOW_KEY_10),$(FLOW_BUILD)/10_route.odb)

flow-eco: $(FLOW_BUILD)/10_eco.sha1
$(FLOW_BUILD)/10_eco.sha1: $(FLOW_BUILD)/10_route.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_eco.log flow/eco.tcl,$(FLOW_KEY_10E),$(FLOW_BUILD)/10_eco.odb)

flow-final: $(FLOW_BUILD)/11_final.sha1
$(FLOW_BUILD)/11_final.sha1: $(FLOW_BUILD)/10_eco.sha1 FORCE
	$(call flow_stage,$@,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/11_final.log flow/final.tcl,$(FLOW_KEY_11),$(FLOW_BUILD)/11_final.odb)

# ============================================================================
# Layout
# ============================================================================

FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE    ?= python3
FLOW_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LEFS     = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lef/$(macro).lef)
FLOW_GDS      = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
                $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/gds/$(macro).gds)

# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
FLOW_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. A stream read from elsewhere loses its vias with
# only a warning.
flow-gds: $(FLOW_BUILD)/11_final.sha1
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) \
	    --map-files $(FLOW_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=erbach_tbr \
	    -rd in_def=$(FLOW_BUILD)/11_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
	    -rd out_file=$(FLOW_BUILD)/11_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/11_gds.log 2>&1

# ============================================================================
# Checks and views
# ============================================================================

# CI: the flow through global placement, held to its constraints, macros
# and supplies
flow-ci: $(FLOW_BUILD)/5_global_place.sha1
	FLOW_CHECK_MODE=shift $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/ci_check_shift.log flow/ci_check.tcl
	FLOW_CHECK_MODE=func  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/ci_check_func.log flow/ci_check.tcl

# Floorplan and scan targets on the placed database
flow-check-placed: $(FLOW_BUILD)/7_place.sha1
	FLOW_CHECK_DB=$(FLOW_BUILD)/7_place.odb $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# Feed points for the IR-drop check. The committed file must equal the one
# the current grid gives.
POWER_SOURCES = signoff/erbach_tbr.power.toml

power-sources: $(FLOW_BUILD)/3_pdn.sha1
	POWER_SOURCES=$(POWER_SOURCES) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/power_sources.log flow/power_sources.tcl

flow-check-power-sources: $(FLOW_BUILD)/3_pdn.sha1
	POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/power_sources.log flow/power_sources.tcl
	diff $(POWER_SOURCES) $(FLOW_BUILD)/power_sources.toml

flow-check-final: $(FLOW_BUILD)/11_final.sha1
	FLOW_CHECK_DB=$(FLOW_BUILD)/11_final.odb $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan_final.log flow/check_floorplan.tcl

flow-congestion: $(FLOW_BUILD)/7_place.sha1
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/congestion.log flow/congestion.tcl

flow-picture: $(FLOW_BUILD)/7_place.sha1
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/picture.log flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd layout=$(FLOW_BUILD)/7_place.def -rd picture=$(FLOW_BUILD)/7_place.png

flow-picture-final: $(FLOW_BUILD)/11_final.sha1
	klayout -zz -r flow/picture.py -rd layout=$(FLOW_BUILD)/11_final.def -rd picture=$(FLOW_BUILD)/11_final.png -rd width=1200

# Floorplan of the README, fill left out. A DEF other than the flow's own is
# drawn as it is, without running the final stage.
PICTURE_SOURCE ?= $(FLOW_BUILD)/11_final.def

flow-floorplan-picture: $(if $(filter $(FLOW_BUILD)/11_final.def,$(PICTURE_SOURCE)),$(FLOW_BUILD)/11_final.sha1,$(PICTURE_SOURCE))
	klayout -zz -r flow/floorplan_picture.py -rd layout=$(PICTURE_SOURCE) -rd picture=doc/floorplan.png -rd width=1000

FORCE:

# ============================================================================
# Clock report
# ============================================================================

# Clock-tree cells of the final database with their area and their share of
# the workload's power in the sign-off run
CLOCK_POWER ?= build/signoff/full/power/instances.tsv

.PHONY: flow-clock-report
flow-clock-report: $(FLOW_BUILD)/11_final.odb $(CLOCK_POWER)
	CLOCK_SOURCE=$(FLOW_BUILD)/11_final.odb CLOCK_POWER=$(CLOCK_POWER) \
	CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_tree_cells.txt \
	    openroad -no_init -exit -threads 1 -log $(FLOW_BUILD)/logs/clock_tree_cells.log flow/clock_tree_cells.tcl

# Clock-tree power of a routed database (the final one unless CLOCK_SOURCE
# names another) on the workload of its sign-off run, by kind of tree cell
# and into internal, wire and pin power. The first session repeats
# sign-off's power with the flip-flops' clock-pin internal power taken out
# of Liberty, so that the second can give that share apart.
CLOCK_SOURCE  ?= $(FLOW_BUILD)/11_final.odb
CLOCK_SIGNOFF ?= build/signoff/full
CLOCK_PORTS   ?= clk s_axi_aclk
CLOCK_POWER_RUN = CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) \
                  CLOCK_PORTS="$(CLOCK_PORTS)" CLOCK_WORK=$(FLOW_BUILD)/clock_power

.PHONY: flow-clock-power
flow-clock-power: $(CLOCK_SOURCE)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(CLOCK_POWER_RUN) CLOCK_STEP=registers \
	    openroad -no_init -exit -threads 1 -log $(FLOW_BUILD)/logs/clock_power_registers.log flow/clock_power.tcl
	$(CLOCK_POWER_RUN) CLOCK_STEP=breakdown CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_power.txt \
	    CLOCK_CELLS=$(FLOW_BUILD)/reports/clock_power_cells.tsv \
	    openroad -no_init -exit -threads 1 -log $(FLOW_BUILD)/logs/clock_power.log flow/clock_power.tcl
