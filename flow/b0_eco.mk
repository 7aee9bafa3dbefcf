# ----------------------------------------------------------------------------
# b0_eco.mk  B0 stepping: spare-cell edit, layout and synthesis
# ----------------------------------------------------------------------------

# The B0 stages are keyed on content like the A0 stages. Their keys are
# expanded when the recipe runs, after the prerequisites are built, and the
# edit's key holds the hash of the source database itself, so any source
# given as B0_SOURCE is tracked.

B0_BUILD   ?= build/flow_b0
B0_RTL     ?= build/b0/rtl
B0_SOURCE  ?= $(FLOW_BUILD)/11_final.odb
B0_A0_GDS  ?= $(B0_SOURCE:.odb=.gds)

B0_KEY_SYNTH = $(call flow_hash,$(sort $(wildcard $(B0_RTL)/*.v)) flow/config.mk constraints/erbach_tbr_func.sdc)
B0_KEY_EDIT  = $(call flow_hash,$(FLOW_LATE) flow/b0_edit.tcl flow/b0_eco.tcl) $(call flow_hash,$(B0_SOURCE))
B0_KEY_GDS   = $(call flow_hash,$(B0_BUILD)/12_b0.sha1 flow/b0_eco.mk)

# The A0 flow is built first only when it is the source.
B0_SOURCE_STAGE = $(if $(filter $(FLOW_BUILD)/11_final.odb,$(B0_SOURCE)),$(FLOW_BUILD)/11_final.sha1)

.PHONY: flow-b0 flow-b0-synth compare-base-layers signoff-b0

flow-b0: $(B0_BUILD)/12_b0_gds.sha1

# ============================================================================
# Synthesis of the B0 RTL
# ============================================================================

# The A0 synthesis recipe, pointed at the patched RTL and a folder of its own
B0_RESYNTH ?= $(B0_BUILD)/resynth

$(B0_RESYNTH)/1_synth.sha1: private FLOW_BUILD = $(B0_RESYNTH)
$(B0_RESYNTH)/1_synth.sha1: private FLOW_RTL = $(sort $(wildcard $(B0_RTL)/*.v))
$(B0_RESYNTH)/1_synth.sha1: b0-rtl FORCE
	@mkdir -p $(B0_RESYNTH)/reports
	@test -n "$(FLOW_RTL)" || { echo "no Verilog in $(B0_RTL)"; exit 1; }
	$(call flow_stage,$@,$(FLOW_SYNTH),$(B0_KEY_SYNTH),$(B0_RESYNTH)/1_synth.odb)

# The netlist for equivalence is A0's synthesis with the cones of the
# registers that B0 changes taken from the B0 synthesis, because the final
# B0 netlist keeps A0's gates everywhere else.
B0_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

B0_MERGE = python3 flow/b0_synth_merge.py --a0 $(FLOW_BUILD)/1_synth.v --b0 $(B0_RESYNTH)/1_synth.v \
               --liberty $(B0_LIBERTY) --output $(B0_BUILD)/1_synth.v

B0_KEY_MERGE = $(call flow_hash,flow/b0_synth_merge.py $(FLOW_BUILD)/1_synth.v $(B0_RESYNTH)/1_synth.v)

flow-b0-synth: $(B0_BUILD)/1_synth.sha1
$(B0_BUILD)/1_synth.sha1: $(FLOW_BUILD)/1_synth.sha1 $(B0_RESYNTH)/1_synth.sha1 FORCE
	$(call flow_stage,$@,$(B0_MERGE),$(B0_KEY_MERGE),$(B0_BUILD)/1_synth.v)

# ============================================================================
# Spare-cell edit
# ============================================================================

B0_EDIT = B0_SOURCE=$(B0_SOURCE) FLOW_BUILD=$(B0_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS) \
              -log $(B0_BUILD)/logs/12_b0.log flow/b0_eco.tcl

$(B0_BUILD)/12_b0.sha1: $(B0_SOURCE_STAGE) FORCE
	@mkdir -p $(B0_BUILD)/logs
	@test -f $(B0_SOURCE) || { echo "source database $(B0_SOURCE) does not exist"; exit 1; }
	$(call flow_stage,$@,$(B0_EDIT),$(B0_KEY_EDIT),$(B0_BUILD)/12_b0.odb)

# The A0 stream-out, with the technology file beside the B0 DEF
B0_STREAM = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
                --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(B0_BUILD)/klayout.lyt \
                --lef-files $(FLOW_LEFS) --reference-dir $(B0_BUILD) \
                --map-files $(FLOW_PLATFORM)/sg13g2.map && \
            GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=erbach_tbr \
                -rd in_def=$(B0_BUILD)/12_b0.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
                -rd out_file=$(B0_BUILD)/12_b0.gds -rd tech_file=$(B0_BUILD)/klayout.lyt \
                -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
                -r $(FLOW_HOME)/util/def2stream.py > $(B0_BUILD)/logs/12_b0_gds.log 2>&1

$(B0_BUILD)/12_b0_gds.sha1: $(B0_BUILD)/12_b0.sha1 FORCE
	$(call flow_stage,$@,$(B0_STREAM),$(B0_KEY_GDS),$(B0_BUILD)/12_b0.gds)

# ============================================================================
# Checks
# ============================================================================

compare-base-layers: $(B0_BUILD)/12_b0_gds.sha1
	$(PYTHON_EXE) flow/compare_base_layers.py $(B0_A0_GDS) $(B0_BUILD)/12_b0.gds

signoff-b0: flow-b0 flow-b0-synth
	$(MAKE) compare-base-layers
	signoff run signoff/erbach_tbr_b0.toml -j 8 --out build/signoff/b0 $(SIGNOFF_FLAGS)
