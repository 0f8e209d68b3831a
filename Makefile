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

# equivalence proofs of the mutant survivors that no port of a bench can see
.PHONY: mutant-proofs
MUTANT_PROOFS ?= tests/mutant_proofs
mutant-proofs:
	$(PYTHON) tests/mutant_proofs/run.py --proofs $(MUTANT_PROOFS) --out $(BUILD)/mutant_proofs --jobs 4

include flow/flow.mk
-include $(wildcard checks/*.mk)
include flow/handoff.mk

# constraints and taps before routing, on the placed partition and the synthesized top
early: chan-place top-synth
	signoff run signoff/pcu_chan.toml --early $(BUILD)/pcu_chan/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early.pcu_chan
	signoff run signoff/fenugreek_pcu.toml --early $(BUILD)/fenugreek_pcu/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early.fenugreek_pcu

check-floorplan: chan-check

test: model-test check-cases bench bench-chan early check-floorplan fourstate check-antenna-probe

.PHONY: fourstate scan-sim flat-timing

# four-state simulation of both synthesized levels after reset
fourstate: chan-synth top-synth
	tests/fourstate/run.sh --out $(BUILD)/fourstate

# scan shift through every chain of the final netlists
scan-sim:
	tests/scan/run.sh --build $(BUILD) --out $(BUILD)/scan_sim

# flat timing of the routed levels, one corner and one mode per sta session;
# it fails on a negative setup or hold slack, a failed session or a missing summary
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
STA ?= sta
flat-timing:
	mkdir -p $(BUILD)/flat_timing
	reports=; failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    slow) corner_name=slow_1p08V_125C ;; \
	    fast) corner_name=fast_1p32V_m40C ;; \
	    *) echo "flat-timing: no extraction corner for $$corner"; exit 1 ;; \
	  esac; \
	  for mode in $(FLAT_MODES); do \
	    report=$(BUILD)/flat_timing/$$mode.$$corner.rpt; \
	    echo "set argv {-corner $$corner -mode $$mode \
	      -top $(BUILD)/fenugreek_pcu/6_final.v -partition $(BUILD)/pcu_chan/6_final.v \
	      -sdc constraints/fenugreek_pcu.$$mode.sdc \
	      -top_spef $(BUILD)/signoff/fenugreek_pcu/parasitics/$$corner_name.spef \
	      -partition_spef $(BUILD)/signoff/pcu_chan/parasitics/$$corner_name.spef}; source flow/flat_timing.tcl" \
	    | $(STA) -no_init -no_splash -threads $(THREADS) -exit /dev/stdin > $$report \
	      || { echo "flat-timing: sta failed on $$mode $$corner"; failed=1; }; \
	    grep '^summary' $$report; \
	    reports="$$reports $$report"; \
	  done; \
	done; \
	$(PYTHON) checks/flat_timing_verdict.py $$reports || failed=1; \
	test $$failed = 0

# layout pictures of both levels, a small and a large one each, drawn from the
# final databases already in a build and without the supply straps. The
# databases are not rebuilt, so another build is drawn with PICTURE_BUILD set
# to its folder.
PICTURE_BUILD ?= $(BUILD)
PICTURE_DIR ?= $(PICTURE_BUILD)/pictures
PICTURE_PYTHON := openroad -python -no_init -no_splash -exit
.PHONY: pictures release-pictures
pictures:
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) flow/final_picture.py --odb $(PICTURE_BUILD)/fenugreek_pcu/6_final.odb \
	  --picture $(PICTURE_DIR)/fenugreek_pcu.png 1600 --picture $(PICTURE_DIR)/fenugreek_pcu_large.png 4800 \
	  > $(PICTURE_DIR)/fenugreek_pcu.log 2>&1 || (tail -20 $(PICTURE_DIR)/fenugreek_pcu.log; exit 1)
	$(PICTURE_PYTHON) flow/final_picture.py --odb $(PICTURE_BUILD)/pcu_chan/6_final.odb \
	  --picture $(PICTURE_DIR)/pcu_chan.png 1000 --picture $(PICTURE_DIR)/pcu_chan_large.png 2400 \
	  > $(PICTURE_DIR)/pcu_chan.log 2>&1 || (tail -20 $(PICTURE_DIR)/pcu_chan.log; exit 1)
	grep -h '^picture' $(PICTURE_DIR)/fenugreek_pcu.log $(PICTURE_DIR)/pcu_chan.log

# a release copies the pictures of its build under runs/, where the README
# shows runs/fenugreek_pcu_release.png
release-pictures: pictures
	for level in fenugreek_pcu pcu_chan; do \
	  cp $(PICTURE_DIR)/$$level.png runs/$${level}_release.png; \
	  cp $(PICTURE_DIR)/$${level}_large.png runs/$${level}_release_large.png; \
	done

.PHONY: signoff handoff
# every level from its sources to GDS, the sign-off command on each, then the
# project's own checks; only SIGNOFF PASS at both levels and passing checks
# let it succeed, and -k runs every check before the verdict
SIGNOFF_ARGS ?=
signoff: chan-final chan-abstract top-final
	status=0; \
	for level in pcu_chan fenugreek_pcu; do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff_$$level.txt; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.txt || status=1; \
	done; \
	$(MAKE) -k scan-sim scan-random flat-timing fourstate check-physical check-port-skew check-views check-antenna mutant-proofs || status=1; \
	exit $$status
