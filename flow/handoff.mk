HANDOFF_CHAN_DIR ?= $(BUILD)/pcu_chan
HANDOFF_TOP_DIR ?= $(BUILD)/fenugreek_pcu
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = openroad -python -no_init -no_splash -exit

handoff_work := $(HANDOFF_OUT)/work
handoff_modes := func shift capture
handoff_corners := slow typ fast
handoff_cells = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C).lib
handoff_srams = $(call sram_lib,$(SRAM_FIFO),$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)) \
  $(call sram_lib,$(SRAM_MERGE),$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C))
handoff_index = $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_OUT)/, \
  fenugreek_pcu.gds pcu_chan.gds fenugreek_pcu.lef pcu_chan.lef fenugreek_pcu.v pcu_chan.v \
  $(foreach corner,$(handoff_corners),fenugreek_pcu_$(corner).lib pcu_chan_$(corner).lib fenugreek_pcu_$(corner).spef pcu_chan_$(corner).spef) \
  fenugreek_pcu_shift_slow.lib fenugreek_pcu_shift_fast.lib \
  $(foreach level,fenugreek_pcu pcu_chan,$(foreach mode,$(handoff_modes),$(level).$(mode).sdc)) \
  scan_definitions.txt)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_OUT) $(handoff_work):
	mkdir -p $@

# layouts, netlists and the partition's own views as the flow wrote them
$(HANDOFF_OUT)/fenugreek_pcu.gds: $(HANDOFF_TOP_DIR)/6_final.gds | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/pcu_chan.gds: $(HANDOFF_CHAN_DIR)/6_final.gds | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/fenugreek_pcu.v: $(HANDOFF_TOP_DIR)/6_final.v | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/pcu_chan.v: $(HANDOFF_CHAN_DIR)/6_final.v | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/pcu_chan.lef: $(HANDOFF_CHAN_DIR)/pcu_chan.lef | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/pcu_chan_%.lib: $(HANDOFF_CHAN_DIR)/pcu_chan_%.lib | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/fenugreek_pcu.%.sdc: constraints/fenugreek_pcu.%.sdc | $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/pcu_chan.%.sdc: constraints/pcu_chan.%.sdc | $(HANDOFF_OUT)
	cp $< $@

# top abstract with the pin antenna areas of the cells behind each port
$(HANDOFF_OUT)/fenugreek_pcu.lef: flow/handoff_lef.py $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_CHAN_DIR)/6_final.odb | $(handoff_work)
	$(HANDOFF_PYTHON) flow/handoff_lef.py --odb $(HANDOFF_TOP_DIR)/6_final.odb --partition-odb $(HANDOFF_CHAN_DIR)/6_final.odb \
	  --out $@ > $(handoff_work)/fenugreek_pcu.lef.log 2>&1 || (tail -20 $(handoff_work)/fenugreek_pcu.lef.log; exit 1)
	tail -1 $(handoff_work)/fenugreek_pcu.lef.log

# the parasitics that sign-off extracted and judged, at each corner
handoff_rc = $(word $(call handoff_index,$(1)),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
define handoff_spef
$(HANDOFF_OUT)/$(1)_$(3).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call handoff_rc,$(3)).spef | $(HANDOFF_OUT)
	cp $$< $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,fenugreek_pcu,$(HANDOFF_TOP_DIR),$(corner))))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,pcu_chan,$(HANDOFF_CHAN_DIR),$(corner))))

# top timing views, one corner and one mode per session
define handoff_lib
$(HANDOFF_OUT)/fenugreek_pcu$(3)_$(1).lib: $(4) $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_OUT)/fenugreek_pcu_$(1).spef \
  constraints/fenugreek_pcu.$(2).sdc $(HANDOFF_CHAN_DIR)/pcu_chan_$(1).lib | $(handoff_work)
	HANDOFF_LIBS="$(call handoff_cells,$(call handoff_index,$(1))) $(call handoff_srams,$(call handoff_index,$(1))) $(HANDOFF_CHAN_DIR)/pcu_chan_$(1).lib" \
	  HANDOFF_ODB=$(HANDOFF_TOP_DIR)/6_final.odb HANDOFF_SPEF=$(HANDOFF_OUT)/fenugreek_pcu_$(1).spef \
	  HANDOFF_SDC=constraints/fenugreek_pcu.$(2).sdc HANDOFF_LIB=$$@ HANDOFF_WORK=$(handoff_work) \
	  $(HANDOFF_OPENROAD) $(4) > $(handoff_work)/fenugreek_pcu$(3)_$(1).lib.log 2>&1 \
	  || (tail -20 $(handoff_work)/fenugreek_pcu$(3)_$(1).lib.log; exit 1)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_lib,$(corner),func,,flow/handoff_lib.tcl)))
$(foreach corner,slow fast,$(eval $(call handoff_lib,$(corner),shift,_shift,flow/handoff_test_lib.tcl)))

# chain and group definitions for the tester
$(HANDOFF_OUT)/scan_definitions.txt: flow/scan_definitions.py $(HANDOFF_TOP_DIR)/scan_chains.txt $(HANDOFF_CHAN_DIR)/scan_chains.txt \
  constraints/fenugreek_pcu.shift.sdc | $(HANDOFF_OUT)
	$(PYTHON) flow/scan_definitions.py --top-chains $(HANDOFF_TOP_DIR)/scan_chains.txt \
	  --partition-chains $(HANDOFF_CHAN_DIR)/scan_chains.txt --sdc constraints/fenugreek_pcu.shift.sdc --out $@

.PHONY: results

# results of the last sign-off runs and the own checks
RESULTS_COMMIT ?= $(shell git rev-parse --short HEAD)
RESULTS_CHAN_REPORT ?= $(BUILD)/signoff/pcu_chan/report.json
RESULTS_TOP_REPORT ?= $(BUILD)/signoff/fenugreek_pcu/report.json
RESULTS_FLAT_TIMING ?= $(BUILD)/flat_timing
RESULTS_PORT_SKEW ?= $(BUILD)/timing_checks
RESULTS_IR_SHIFT ?= $(BUILD)/checks/ir_shift
RESULTS_PHYSICAL ?= $(BUILD)/checks/physical.log
RESULTS_OUT ?= doc/results.rst
RESULTS_PYTHON ?= openroad -python -no_init -no_splash -exit

# the cell count reads the final databases, hence openroad's python
results:
	$(RESULTS_PYTHON) flow/results.py --commit $(RESULTS_COMMIT) --chan-report $(RESULTS_CHAN_REPORT) --top-report $(RESULTS_TOP_REPORT) \
	  --flat-timing $(RESULTS_FLAT_TIMING) --port-skew $(RESULTS_PORT_SKEW) --ir-shift $(RESULTS_IR_SHIFT) \
	  --physical $(RESULTS_PHYSICAL) --top-chains $(HANDOFF_TOP_DIR)/scan_chains.txt \
	  --partition-chains $(HANDOFF_CHAN_DIR)/scan_chains.txt --chan-dir $(HANDOFF_CHAN_DIR) --top-dir $(HANDOFF_TOP_DIR) \
	  --out $(RESULTS_OUT)
