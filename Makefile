SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build

.PHONY: test model-test cases check-cases bench bench-chan early check-floorplan

# reference model and test cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/pcu_cases.py --out tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/pcu_cases.py --out $(BUILD)/cases > /dev/null
	diff -r tests/cases $(BUILD)/cases

# bench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/fenugreek_pcu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench.fenugreek_pcu

bench-chan:
	signoff run signoff/pcu_chan.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench.pcu_chan

include flow/flow.mk

# constraints and taps before routing, on the placed partition and the synthesized top
early: chan-place top-synth
	signoff run signoff/pcu_chan.toml --early $(BUILD)/pcu_chan/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early.pcu_chan
	signoff run signoff/fenugreek_pcu.toml --early $(BUILD)/fenugreek_pcu/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early.fenugreek_pcu

check-floorplan: chan-check

test: model-test check-cases bench bench-chan early check-floorplan
