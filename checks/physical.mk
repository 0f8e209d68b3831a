.PHONY: check-physical check-tm2 check-hold-buffers check-taps check-ir-shift

CHECK_OUT := $(BUILD)/checks
CHECK_PYTHON := openroad -python -no_init -no_splash -exit

CHECK_CHAN_GDS ?= $(BUILD)/pcu_chan/6_final.gds
CHECK_CHAN_ODB ?= $(BUILD)/pcu_chan/6_final.odb
CHECK_CHAN_V ?= $(BUILD)/pcu_chan/6_final.v
CHECK_CHAN_CHAINS ?= $(BUILD)/pcu_chan/scan_chains.txt
CHECK_CHAN_LIB ?= $(BUILD)/pcu_chan/pcu_chan_typ.lib
CHECK_TOP_GDS ?= $(BUILD)/fenugreek_pcu/6_final.gds
CHECK_TOP_ODB ?= $(BUILD)/fenugreek_pcu/6_final.odb
CHECK_TOP_V ?= $(BUILD)/fenugreek_pcu/6_final.v
CHECK_TOP_CHAINS ?= $(BUILD)/fenugreek_pcu/scan_chains.txt

# Runs one check and keeps going. A script that stops without its own
# summary line still gets one, so that every level is accounted for.
define run_check
output=$$( $(2) 2>&1 ); code=$$?; \
[ -z "$$output" ] || echo "$$output"; \
if [ $$code -ne 0 ]; then \
  status=1; \
  echo "$$output" | grep -q "^\(FAIL\|TRIAL\) $(1):" || echo "FAIL $(1): stopped with exit $$code"; \
fi
endef

# the log is what the results document reads
check-physical:
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; $(MAKE) --no-print-directory -k check-tm2 check-hold-buffers check-taps check-ir-shift 2>&1 | tee $(CHECK_OUT)/physical.log

check-tm2:
	@status=0; \
	$(call run_check,tm2 pcu_chan,klayout -zz -r checks/topmetal2.py -rd gds=$(CHECK_CHAN_GDS) -rd level=pcu_chan); \
	$(call run_check,tm2 fenugreek_pcu,klayout -zz -r checks/topmetal2.py -rd gds=$(CHECK_TOP_GDS) -rd level=fenugreek_pcu); \
	exit $$status

# every stage log of the level, wherever the flow repairs hold
check-hold-buffers:
	@status=0; \
	$(call run_check,hold-buffers pcu_chan,$(CHECK_PYTHON) checks/hold_buffers.py --level pcu_chan --odb $(CHECK_CHAN_ODB) \
	  $(addprefix --log ,$(wildcard $(dir $(CHECK_CHAN_ODB))*.log))); \
	$(call run_check,hold-buffers fenugreek_pcu,$(CHECK_PYTHON) checks/hold_buffers.py --level fenugreek_pcu --odb $(CHECK_TOP_ODB) \
	  $(addprefix --log ,$(wildcard $(dir $(CHECK_TOP_ODB))*.log))); \
	exit $$status

check-taps:
	@status=0; \
	$(call run_check,taps fenugreek_pcu,$(CHECK_PYTHON) checks/supply_taps.py --top-config signoff/fenugreek_pcu.toml \
	  --top-odb $(CHECK_TOP_ODB) --chan-config signoff/pcu_chan.toml --chan-odb $(CHECK_CHAN_ODB)); \
	exit $$status

# The partition's activity comes from its own shift bench and the top's from
# the scan shift simulation of both final netlists. The top takes each
# partition at the shift power measured at the partition's level.
check-ir-shift:
	@status=0; \
	rm -f $(CHECK_OUT)/ir_shift/pcu_chan/result.json; \
	$(call run_check,ir-shift pcu_chan,checks/chan_shift.sh --netlist $(CHECK_CHAN_V) --chains $(CHECK_CHAN_CHAINS) \
	  --out $(CHECK_OUT)/ir_shift/pcu_chan && \
	  $(CHECK_PYTHON) checks/ir_shift.py --level pcu_chan --config signoff/pcu_chan.toml --odb $(CHECK_CHAN_ODB) \
	  --sdc constraints/pcu_chan.shift.sdc --vcd $(CHECK_OUT)/ir_shift/pcu_chan/shift.vcd --scope chan_shift_tb/dut \
	  --share 0.75 --out $(CHECK_OUT)/ir_shift/pcu_chan); \
	$(call run_check,ir-shift fenugreek_pcu,tests/scan/run.sh --top-netlist $(CHECK_TOP_V) --chan-netlist $(CHECK_CHAN_V) \
	  --top-chains $(CHECK_TOP_CHAINS) --chan-chains $(CHECK_CHAN_CHAINS) --out $(CHECK_OUT)/ir_shift/fenugreek_pcu/scan \
	  --vcd $(CHECK_OUT)/ir_shift/fenugreek_pcu/shift.vcd && \
	  $(CHECK_PYTHON) checks/ir_shift.py --level fenugreek_pcu --config signoff/fenugreek_pcu.toml --odb $(CHECK_TOP_ODB) \
	  --sdc constraints/fenugreek_pcu.shift.sdc --vcd $(CHECK_OUT)/ir_shift/fenugreek_pcu/shift.vcd --scope scan_tb/dut \
	  --block-lib pcu_chan=$(CHECK_CHAN_LIB) --block-power pcu_chan=$(CHECK_OUT)/ir_shift/pcu_chan/result.json \
	  --share 1.25 --out $(CHECK_OUT)/ir_shift/fenugreek_pcu); \
	exit $$status
