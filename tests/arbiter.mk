# ----------------------------------------------------------------------------
# arbiter.mk  Arbiter unit testbench with its planted faults
# ----------------------------------------------------------------------------

ARBITER_BUILD ?= build/arbiter
ARBITER_JOBS  ?= 2

.PHONY: arbiter-bench

# Every case passes on rtl/, and fails on a copy with its own fault planted.
arbiter-bench:
	python3 tests/arbiter/plant_faults.py --work $(ARBITER_BUILD) --jobs $(ARBITER_JOBS)
