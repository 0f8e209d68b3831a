.PHONY: workload-record

# flop loading and memory traffic of the workload test at both levels
WORKLOAD_OUT ?= $(BUILD)/workload
WORKLOAD_THREADS ?= 4

workload-record:
	mkdir -p $(WORKLOAD_OUT)
	for level in pcu_chan fenugreek_pcu; do \
	  $(PYTHON) flow/workload_record.py --level $$level --out $(WORKLOAD_OUT) --threads $(WORKLOAD_THREADS) || exit 1; \
	done

# power by group, unit and cell class, and the clock trees by level, from a
# build's sign-off runs and final databases
POWER_RECORD_OUT ?= $(BUILD)/power_record
POWER_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: power-record
power-record:
	mkdir -p $(POWER_RECORD_OUT)
	$(PYTHON) flow/power_record.py $(BUILD)/signoff/pcu_chan --title pcu_chan > $(POWER_RECORD_OUT)/pcu_chan_power.txt
	$(PYTHON) flow/power_record.py $(BUILD)/signoff/fenugreek_pcu --title fenugreek_pcu > $(POWER_RECORD_OUT)/fenugreek_pcu_power.txt
	CP_DB=$(BUILD)/signoff/pcu_chan/layout/final.odb CP_SDC=$(chan_SDC) \
	  CP_LIBS="$(POWER_LIBS) $(call sram_lib,$(SRAM_CHANNEL),typ_1p20V_25C)" \
	  CP_SPEF=$(BUILD)/signoff/pcu_chan/parasitics/typ_1p20V_25C.spef \
	  CP_ACTIVITY=$(BUILD)/signoff/pcu_chan/activity/activity.tcl CP_OUT=$(POWER_RECORD_OUT)/pcu_chan_clock.txt \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) $(OPENROAD) flow/clock_power.tcl > $(POWER_RECORD_OUT)/pcu_chan_clock.log 2>&1
	CP_DB=$(BUILD)/signoff/fenugreek_pcu/layout/final.odb CP_SDC=$(top_SDC) \
	  CP_LIBS="$(POWER_LIBS) $(call sram_lib,$(SRAM_FIFO),typ_1p20V_25C) $(call sram_lib,$(SRAM_MERGE),typ_1p20V_25C) $(chan_OUT)/pcu_chan_typ.lib" \
	  CP_SPEF=$(BUILD)/signoff/fenugreek_pcu/parasitics/typ_1p20V_25C.spef \
	  CP_ACTIVITY=$(BUILD)/signoff/fenugreek_pcu/activity/activity.tcl CP_OUT=$(POWER_RECORD_OUT)/fenugreek_pcu_clock.txt \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) $(OPENROAD) flow/clock_power.tcl > $(POWER_RECORD_OUT)/fenugreek_pcu_clock.log 2>&1
	cat $(POWER_RECORD_OUT)/*_power.txt $(POWER_RECORD_OUT)/*_clock.txt
