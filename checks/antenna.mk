.PHONY: check-antenna check-antenna-probe

# The kit's antenna deck counts a driver's or diode's diffusion on every
# layer of a net, even where only a higher metal joins it, and the flow's
# check_antennas does not see the metal and gates inside the SRAMs and the
# partitions. This check runs a stricter copy of the kit's deck, made here
# at run time: diffusion counts only from the layers that already join it,
# and every net is judged against the limits without a diode.
ANTENNA_OUT := $(abspath $(BUILD))/checks/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_LEVELS ?= pcu_chan fenugreek_pcu
ANTENNA_GDS_pcu_chan ?= $(BUILD)/pcu_chan/6_final.gds
ANTENNA_GDS_fenugreek_pcu ?= $(BUILD)/fenugreek_pcu/6_final.gds

# the deck, with a stop where the kit's lines no longer match the edits
define antenna_deck
mkdir -p $(1) && \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(1)/strict.drc && \
grep -q "put('has_diode', 0)" $(1)/strict.drc && \
grep -q '{ "d" => diode, var => eval' $(1)/strict.drc && \
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(1)/strict.drc && \
grep -q "^script_dir = '$(ANTENNA_KIT_DECKS)'" $(1)/strict.drc \
  || { echo "FAIL antenna: the kit's antenna deck no longer takes the edits"; exit 1; }
endef

# one level: deck, KLayout run (its log kept), verdict
define antenna_level
rm -rf $(ANTENNA_OUT)/$(1) && $(call antenna_deck,$(ANTENNA_OUT)/$(1)) && \
test -f $(2) || { echo "FAIL antenna $(1): no GDS at $(2)"; exit 1; }; \
klayout -b -r $(ANTENNA_OUT)/$(1)/strict.drc -rd input=$$(realpath -m $(2)) -rd topcell=$(3) -rd threads=$(ANTENNA_THREADS) \
  -rd report=$(ANTENNA_OUT)/$(1)/antenna.lyrdb > $(ANTENNA_OUT)/$(1)/klayout.log 2>&1 \
  || { tail -5 $(ANTENNA_OUT)/$(1)/klayout.log; echo "FAIL antenna $(1): KLayout stopped"; exit 1; }; \
grep -q "Executing rule Ant.i" $(ANTENNA_OUT)/$(1)/klayout.log \
  || { echo "FAIL antenna $(1): the deck did not reach its last rule"; exit 1; }; \
! grep -q "^ERROR" $(ANTENNA_OUT)/$(1)/klayout.log \
  || { grep "^ERROR" $(ANTENNA_OUT)/$(1)/klayout.log; echo "FAIL antenna $(1): KLayout reported an error"; exit 1; }; \
$(PYTHON) checks/antenna_verdict.py --level $(1) --report $(ANTENNA_OUT)/$(1)/antenna.lyrdb \
  | tee $(ANTENNA_OUT)/$(1)/verdict.txt; test $${PIPESTATUS[0]} = 0
endef

check-antenna:
	status=0; \
	for level in $(ANTENNA_LEVELS); do \
	  case $$level in \
	    pcu_chan) gds=$(ANTENNA_GDS_pcu_chan) ;; \
	    fenugreek_pcu) gds=$(ANTENNA_GDS_fenugreek_pcu) ;; \
	    *) echo "FAIL antenna $$level: no such level"; status=1; continue ;; \
	  esac; \
	  ( $(call antenna_level,$$level,$$gds,$$level) ) || status=1; \
	done; \
	exit $$status

# the check on made-up layouts: it must fail on a wire of ratio 300 and pass
# with one of ratio 210 listed as standing
check-antenna-probe:
	rm -rf $(ANTENNA_OUT)/probe && mkdir -p $(ANTENNA_OUT)/probe
	klayout -zz -r checks/antenna_probe.py -rd kit_gds=$(KIT_GDS) -rd lengths=363,254,20 -rd out=$(ANTENNA_OUT)/probe/bad.gds
	klayout -zz -r checks/antenna_probe.py -rd kit_gds=$(KIT_GDS) -rd lengths=254,20 -rd out=$(ANTENNA_OUT)/probe/good.gds
	if ( $(call antenna_level,probe/bad,$(ANTENNA_OUT)/probe/bad.gds,antenna_probe) ); then \
	  echo "FAIL antenna probe: the bad layout passed"; exit 1; fi
	grep -q "^summary antenna probe/bad markers .* failing [1-9]" $(ANTENNA_OUT)/probe/bad/verdict.txt \
	  || { echo "FAIL antenna probe: the bad layout did not fail on its markers"; exit 1; }
	( $(call antenna_level,probe/good,$(ANTENNA_OUT)/probe/good.gds,antenna_probe) ) \
	  || { echo "FAIL antenna probe: the good layout failed"; exit 1; }
	grep -q "^summary antenna probe/good markers [1-9][0-9]* standing [1-9][0-9]* failing 0 PASS" $(ANTENNA_OUT)/probe/good/verdict.txt \
	  || { echo "FAIL antenna probe: the good layout's ratio of 210 was not listed as standing"; exit 1; }
	@echo "antenna probe: the check fails on the bad layout and passes the good one"
