# ----------------------------------------------------------------------------
# queue_full.mk  Word requests that meet full bank queues
# ----------------------------------------------------------------------------

# The case of tests/queue_full.py runs on the bench of tests/parity_order_tb.sv.
# It passes on rtl/, and fails on a copy of rtl/ with the fault below planted:
# the skid register of tbr_derm_assembly then stays full after it has handed
# its word on, so the word is requested again. The fault run shows that the
# case still fills that register.
QUEUE_BUILD     ?= build/queue_full
QUEUE_PLUSARGS   = +case=tests/cases/queue_full +even_beats +pace=writes +period_ns=8.695
QUEUE_FAULT_FILE = tbr_derm_assembly.v
QUEUE_FAULT_OLD  = else if (load_word)
QUEUE_FAULT_NEW  = else if (!(load_word))

.PHONY: queue-full-bench queue-full-fault

queue-full-bench:
	$(call parity_build,rtl,$(QUEUE_BUILD)/clean)
	$(QUEUE_BUILD)/clean/bench $(QUEUE_PLUSARGS) > $(QUEUE_BUILD)/clean/run.log 2>&1; \
	    grep "^NOTE\|^BENCH" $(QUEUE_BUILD)/clean/run.log
	grep -qx "BENCH PASS" $(QUEUE_BUILD)/clean/run.log && ! grep -q "BENCH FAIL" $(QUEUE_BUILD)/clean/run.log

queue-full-fault:
	rm -rf $(QUEUE_BUILD)/fault && mkdir -p $(QUEUE_BUILD)/fault
	cp -r rtl $(QUEUE_BUILD)/fault/rtl
	python3 -c "import sys; p, old, new = sys.argv[1:]; s = open(p).read(); \
	    n = s.count(old); sys.exit(f'{p}: {n} places match the fault text, 1 expected') if n != 1 else None; \
	    open(p, 'w').write(s.replace(old, new))" \
	    $(QUEUE_BUILD)/fault/rtl/$(QUEUE_FAULT_FILE) "$(QUEUE_FAULT_OLD)" "$(QUEUE_FAULT_NEW)"
	$(call parity_build,$(QUEUE_BUILD)/fault/rtl,$(QUEUE_BUILD)/fault)
	$(QUEUE_BUILD)/fault/bench $(QUEUE_PLUSARGS) > $(QUEUE_BUILD)/fault/run.log 2>&1; \
	    grep "^BENCH" $(QUEUE_BUILD)/fault/run.log
	grep -q "^BENCH FAIL" $(QUEUE_BUILD)/fault/run.log && ! grep -q "^BENCH PASS" $(QUEUE_BUILD)/fault/run.log
