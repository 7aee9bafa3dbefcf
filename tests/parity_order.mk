# ----------------------------------------------------------------------------
# parity_order.mk  Bit-collection parity order testbench
# ----------------------------------------------------------------------------

PARITY_BUILD ?= build/parity_order
PARITY_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PARITY_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# $(call parity_build,RTL folder,build folder): the bench on the design's
# files taken from the RTL folder
parity_build = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --top-module parity_order_tb -I$(1) \
	    -Mdir $(2) --build-jobs 2 -o bench \
	    $(patsubst rtl/%,$(1)/%,$(PARITY_RTL)) tests/scan/sg13g2_slgcp_1.v \
	    $(PARITY_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(PARITY_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(PARITY_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tests/parity_order_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

.PHONY: parity-bench

parity-bench:
	$(call parity_build,rtl,$(PARITY_BUILD))
	$(PARITY_BUILD)/bench +period_ns=8.695 > $(PARITY_BUILD)/run.log 2>&1; grep "^NOTE\|^BENCH" $(PARITY_BUILD)/run.log
	grep -qx "BENCH PASS" $(PARITY_BUILD)/run.log && ! grep -q "BENCH FAIL" $(PARITY_BUILD)/run.log
