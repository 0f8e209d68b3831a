.PHONY: check-port-skew scan-random check-views

# port register skew across the levels, one sta session per mode and corner
PORT_SKEW_MODES ?= func shift capture
PORT_SKEW_CORNERS ?= slow fast
# netlists as the sign-off wrote them beside the SPEF it extracted from them
PORT_SKEW_TOP ?= $(BUILD)/signoff/fenugreek_pcu/layout/final.v
PORT_SKEW_PARTITION ?= $(BUILD)/signoff/pcu_chan/layout/final.v
PORT_SKEW_PARTITION_PARASITICS ?= $(BUILD)/signoff/pcu_chan/parasitics
# set empty to time the top with ideal clocks until it is routed
PORT_SKEW_TOP_PARASITICS ?= $(BUILD)/signoff/fenugreek_pcu/parasitics

check-port-skew: THREADS = 2
check-port-skew:
	mkdir -p $(BUILD)/timing_checks
	failed=0; \
	for corner in $(PORT_SKEW_CORNERS); do \
	  case $$corner in \
	    slow) extraction=slow_1p08V_125C ;; \
	    fast) extraction=fast_1p32V_m40C ;; \
	    *) echo "check-port-skew: no extraction corner for $$corner"; exit 1 ;; \
	  esac; \
	  top_spef=$(if $(PORT_SKEW_TOP_PARASITICS),"-top_spef $(PORT_SKEW_TOP_PARASITICS)/$$extraction.spef"); \
	  for mode in $(PORT_SKEW_MODES); do \
	    report=$(BUILD)/timing_checks/port_skew.$$mode.$$corner.rpt; \
	    echo "set argv {-corner $$corner -mode $$mode -top $(PORT_SKEW_TOP) -partition $(PORT_SKEW_PARTITION) \
	      -sdc constraints/fenugreek_pcu.$$mode.sdc -partition_spef $(PORT_SKEW_PARTITION_PARASITICS)/$$extraction.spef $$top_spef}; \
	      source checks/port_skew.tcl" \
	    | sta -no_init -no_splash -threads $(THREADS) -exit /dev/stdin > $$report 2>&1 || failed=1; \
	    grep -q '^summary .* PASS' $$report || failed=1; \
	    grep '^port_skew\|^worst\|^summary' $$report || { echo "check-port-skew: no summary in $$report"; failed=1; }; \
	  done; \
	done; \
	test $$failed = 0

# scan shift from a random divider state, a few seeds
SCAN_SEEDS ?= 1 2 3
SCAN_TOP_NETLIST ?= $(BUILD)/fenugreek_pcu/6_final.v
SCAN_TOP_CHAINS ?= $(BUILD)/fenugreek_pcu/scan_chains.txt
SCAN_PARTITION_NETLIST ?= $(BUILD)/pcu_chan/6_final.v
SCAN_PARTITION_CHAINS ?= $(BUILD)/pcu_chan/scan_chains.txt

scan-random:
	for seed in $(SCAN_SEEDS); do \
	  tests/scan/run.sh --random-divider --seed $$seed --out $(BUILD)/scan_random/seed$$seed \
	    --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) \
	    --chan-netlist $(SCAN_PARTITION_NETLIST) --chan-chains $(SCAN_PARTITION_CHAINS) || exit 1; \
	done

# partition views against flat timing on the boundary paths, one sta session
# per mode, corner and kind; the sessions of a corner run side by side
VIEW_MODES ?= func shift capture
VIEW_CORNERS ?= slow fast
VIEW_DIR ?= $(BUILD)/pcu_chan
VIEW_OUT ?= $(BUILD)/timing_checks/views
VIEW_TOP ?= $(BUILD)/signoff/fenugreek_pcu/layout/final.v
VIEW_TOP_PARASITICS ?= $(BUILD)/signoff/fenugreek_pcu/parasitics
VIEW_PARTITION ?= $(BUILD)/signoff/pcu_chan/layout/final.v
VIEW_PARTITION_PARASITICS ?= $(BUILD)/signoff/pcu_chan/parasitics
VIEW_WINDOW ?= 1.0
VIEW_TOLERANCE ?= 0.1
VIEW_INSERTION_TOLERANCE ?= 0.05

check-views: THREADS = 2
check-views:
	mkdir -p $(VIEW_OUT)
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) extraction=slow_1p08V_125C ;; \
	    fast) extraction=fast_1p32V_m40C ;; \
	    *) echo "check-views: no extraction corner for $$corner"; exit 1 ;; \
	  esac; \
	  for mode in $(VIEW_MODES); do \
	    common="-corner $$corner -mode $$mode -top $(VIEW_TOP) -top_spef $(VIEW_TOP_PARASITICS)/$$extraction.spef -sdc constraints/fenugreek_pcu.$$mode.sdc"; \
	    echo "set argv {$$common -view $(VIEW_DIR)/pcu_chan_$$corner.lib}; source checks/view_boundary.tcl" \
	      | sta -no_init -no_splash -threads $(THREADS) -exit /dev/stdin > $(VIEW_OUT)/view.$$mode.$$corner.rpt 2>&1 & \
	    echo "set argv {$$common -partition $(VIEW_PARTITION) -partition_spef $(VIEW_PARTITION_PARASITICS)/$$extraction.spef}; source checks/view_boundary.tcl" \
	      | sta -no_init -no_splash -threads $(THREADS) -exit /dev/stdin > $(VIEW_OUT)/flat.$$mode.$$corner.rpt 2>&1 & \
	  done; \
	  wait; \
	done
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $(PYTHON) checks/view_boundary.py --view $(VIEW_OUT)/view.$$mode.$$corner.rpt --flat $(VIEW_OUT)/flat.$$mode.$$corner.rpt \
	      --insertion $(VIEW_DIR)/pcu_chan_$$corner.insertion --mode $$mode --corner $$corner --window $(VIEW_WINDOW) \
	      --tolerance $(VIEW_TOLERANCE) --insertion-tolerance $(VIEW_INSERTION_TOLERANCE) \
	      | tee $(VIEW_OUT)/compare.$$mode.$$corner.txt | grep -v '^view_only'; \
	    test $${PIPESTATUS[0]} = 0 || failed=1; \
	  done; \
	done; \
	test $$failed = 0
