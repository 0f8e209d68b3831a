FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD ?= openroad -exit -no_init -threads $(FLOW_THREADS)
YOSYS ?= yosys
PYTHON ?= python3

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
sram_lef = $(FLOW_SRAM)/lef/$(1).lef
sram_lib = $(FLOW_SRAM)/lib/$(1)_$(2).lib
fast_libs = $(subst slow_1p08V_125C,fast_1p32V_m55C,$(subst _slow.lib,_fast.lib,$(1)))
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

SRAM_CHANNEL := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_FIFO := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_MERGE := RM_IHPSG13_2P_256x32_c2_bm_bist

# partition TopMetal1 pitch; the top spaces the partitions at whole multiples of it
STRAP_PITCH := 51.36

# partition
chan_TOP := pcu_chan
chan_OUT := build/pcu_chan
chan_RTL ?= $(call json_files,designs/pcu_chan.json)
chan_BLACKBOX :=
chan_SDC := constraints/pcu_chan.func.sdc
chan_DIE := 0 0 1200.48 1081.08
chan_CORE := 2.40 3.78 1198.08 1077.30
chan_HALO := 10
chan_MACRO_LEFS := $(call sram_lef,$(SRAM_CHANNEL))
chan_MACRO_LIBS := $(call sram_lib,$(SRAM_CHANNEL),slow_1p08V_125C)
chan_DENSITY := 0.60
chan_TOP_LAYER := Metal5
chan_GRID_MACROS := $(SRAM_CHANNEL)
chan_STRAP_OFFSET := 7.2
chan_STRAP_WIDTH := 15.0
chan_PARTITION_CHAINS :=
chan_GDS := $(KIT_GDS) $(FLOW_SRAM)/gds/$(SRAM_CHANNEL).gds
chan_BLOCK_GDS :=

# top
top_TOP := fenugreek_pcu
top_OUT := build/fenugreek_pcu
top_RTL ?= $(call json_files,design.json)
top_BLACKBOX := pcu_chan
top_SDC := constraints/fenugreek_pcu.func.sdc
top_DIE := 0 0 6171.36 1239.84
top_CORE := 20.16 18.90 6151.20 1236.06
top_HALO := 10
top_MACRO_LEFS := $(chan_OUT)/pcu_chan.lef $(call sram_lef,$(SRAM_FIFO)) $(call sram_lef,$(SRAM_MERGE))
top_MACRO_LIBS := $(chan_OUT)/pcu_chan_slow.lib $(call sram_lib,$(SRAM_FIFO),slow_1p08V_125C) $(call sram_lib,$(SRAM_MERGE),slow_1p08V_125C)
top_DENSITY := 0.55
top_TOP_LAYER := TopMetal1
top_GRID_MACROS := $(SRAM_FIFO) $(SRAM_MERGE)
top_STRAP_OFFSET := 9.6
top_STRAP_WIDTH := 5.0
top_PARTITION_CHAINS := $(chan_OUT)/scan_chains.txt
top_GDS := $(KIT_GDS) $(FLOW_SRAM)/gds/$(SRAM_FIFO).gds $(FLOW_SRAM)/gds/$(SRAM_MERGE).gds
top_BLOCK_GDS := $(chan_OUT)/6_final.gds

level_env = FLOW_DIR=flow FLOW_THREADS=$(FLOW_THREADS) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SRAM=$(FLOW_SRAM) \
  FLOW_TOP=$($(1)_TOP) FLOW_OUT=$($(1)_OUT) FLOW_RTL="$($(1)_RTL)" FLOW_BLACKBOX="$($(1)_BLACKBOX)" \
  FLOW_SDC=$($(1)_SDC) FLOW_DIE_AREA="$($(1)_DIE)" FLOW_CORE_AREA="$($(1)_CORE)" FLOW_MACRO_HALO=$($(1)_HALO) \
  FLOW_MACRO_LEFS="$($(1)_MACRO_LEFS)" FLOW_MACRO_LIBS="$($(1)_MACRO_LIBS)" FLOW_DENSITY=$($(1)_DENSITY) \
  FLOW_TOP_LAYER=$($(1)_TOP_LAYER) FLOW_GRID_MACROS="$($(1)_GRID_MACROS)" \
  FLOW_STRAP_PITCH=$(STRAP_PITCH) FLOW_STRAP_OFFSET=$($(1)_STRAP_OFFSET) FLOW_STRAP_WIDTH=$($(1)_STRAP_WIDTH) FLOW_CLOCK_PS=8695

# a stage reruns when the hash of its inputs and settings changes; the .inputs
# file is rewritten only then, so make sees a new date only on a real change.
define stage_inputs
	@mkdir -p $(dir $@)
	@{ echo '$(call level_env,$(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE chan-synth chan-floorplan chan-pdn chan-place chan-report chan-abstract chan-check \
  chan-scan chan-cts chan-route chan-eco chan-final \
  top-synth top-floorplan top-pdn top-place top-report top-check top-scan top-cts top-route top-eco top-final
FORCE:

define level_rules
$(1)-synth: $($(1)_OUT)/1_synth.v
$(1)-floorplan: $($(1)_OUT)/2_1_floorplan.odb
$(1)-pdn: $($(1)_OUT)/2_2_pdn.odb
$(1)-place: $($(1)_OUT)/3_place.odb
$(1)-report: $($(1)_OUT)/reports/3_place_timing.rpt
$(1)-check: $($(1)_OUT)/3_place.odb $($(1)_OUT)/1_synth.v
	$(OPENROAD) -python flow/check_floorplan.py --level $($(1)_TOP) --odb $($(1)_OUT)/3_place.odb

$($(1)_OUT)/1_synth.inputs: flow/synth.tcl $($(1)_RTL) FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/1_synth.v: $($(1)_OUT)/1_synth.inputs
	$(call level_env,$(1)) $(YOSYS) -c flow/synth.tcl > $($(1)_OUT)/1_synth.log 2>&1 || (tail -20 $($(1)_OUT)/1_synth.log; exit 1)

$($(1)_OUT)/2_1_floorplan.inputs: flow/setup.tcl flow/floorplan.tcl flow/floorplan.py $($(1)_SDC) $($(1)_OUT)/1_synth.v $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/2_1_floorplan.odb: $($(1)_OUT)/2_1_floorplan.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/floorplan.tcl > $($(1)_OUT)/2_1_floorplan.log 2>&1 || (tail -20 $($(1)_OUT)/2_1_floorplan.log; exit 1)
	$(call level_env,$(1)) $(OPENROAD) -python flow/floorplan.py >> $($(1)_OUT)/2_1_floorplan.log 2>&1 || (tail -20 $($(1)_OUT)/2_1_floorplan.log; exit 1)

$($(1)_OUT)/2_2_pdn.inputs: flow/setup.tcl flow/pdn.tcl flow/join_straps.py $($(1)_OUT)/2_1_floorplan.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/2_2_pdn.odb: $($(1)_OUT)/2_2_pdn.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/pdn.tcl > $($(1)_OUT)/2_2_pdn.log 2>&1 || (tail -20 $($(1)_OUT)/2_2_pdn.log; exit 1)
	$(OPENROAD) -python flow/join_straps.py $($(1)_OUT)/2_2_pdn.odb >> $($(1)_OUT)/2_2_pdn.log 2>&1 || (tail -20 $($(1)_OUT)/2_2_pdn.log; exit 1)

$($(1)_OUT)/3_place.inputs: flow/setup.tcl flow/place.tcl flow/share_ties.tcl flow/band_repeaters.tcl $($(1)_SDC) $($(1)_MACRO_LIBS) $($(1)_OUT)/2_2_pdn.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/3_place.odb: $($(1)_OUT)/3_place.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/place.tcl > $($(1)_OUT)/3_place.log 2>&1 || (tail -20 $($(1)_OUT)/3_place.log; exit 1)

$($(1)_OUT)/reports/3_place.inputs: flow/setup.tcl flow/report.tcl flow/picture.py $($(1)_SDC) $($(1)_MACRO_LIBS) $($(1)_OUT)/3_place.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/reports/3_place_timing.rpt: $($(1)_OUT)/reports/3_place.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/report.tcl > $($(1)_OUT)/reports/3_place_report.log 2>&1 || (tail -20 $($(1)_OUT)/reports/3_place_report.log; exit 1)
	$(call level_env,$(1)) klayout -zz -r flow/picture.py -rd def_file=$($(1)_OUT)/3_place.def -rd png=$($(1)_OUT)/reports/3_place.png \
	  -rd lefs="$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	  >> $($(1)_OUT)/reports/3_place_report.log 2>&1 || (tail -20 $($(1)_OUT)/reports/3_place_report.log; exit 1)

$(1)-scan: $($(1)_OUT)/3_scan.odb
$(1)-cts: $($(1)_OUT)/4_cts.odb $($(1)_OUT)/reports/4_cts_timing.rpt
$(1)-route: $($(1)_OUT)/5_route.odb $($(1)_OUT)/reports/5_route_timing.rpt
$(1)-final: $($(1)_OUT)/6_final.gds $($(1)_OUT)/reports/6_final_timing.rpt

$($(1)_OUT)/3_scan.inputs: flow/scan_stitch.py $($(1)_OUT)/3_place.odb $($(1)_PARTITION_CHAINS) \
  $(if $($(1)_PARTITION_CHAINS),flow/scan_definitions.py constraints/fenugreek_pcu.shift.sdc) FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/3_scan.odb: $($(1)_OUT)/3_scan.inputs
	$(OPENROAD) -python flow/scan_stitch.py --odb $($(1)_OUT)/3_place.odb --out $($(1)_OUT)/3_scan.odb --chains $($(1)_OUT)/scan_chains.txt \
	  $(if $($(1)_PARTITION_CHAINS),--partition-chains $($(1)_PARTITION_CHAINS)) > $($(1)_OUT)/3_scan.log 2>&1 || (tail -20 $($(1)_OUT)/3_scan.log; exit 1)
	$(if $($(1)_PARTITION_CHAINS),$(PYTHON) flow/scan_definitions.py --top-chains $($(1)_OUT)/scan_chains.txt \
	  --partition-chains $($(1)_PARTITION_CHAINS) --sdc constraints/fenugreek_pcu.shift.sdc --out $($(1)_OUT)/scan_definitions.txt \
	  >> $($(1)_OUT)/3_scan.log 2>&1 || (tail -20 $($(1)_OUT)/3_scan.log; exit 1))

$($(1)_OUT)/4_cts.inputs: flow/corners.tcl flow/cts.tcl flow/scan_enable.tcl flow/pixel_nets.tcl $($(1)_SDC) $($(1)_MACRO_LIBS) $(call fast_libs,$($(1)_MACRO_LIBS)) $($(1)_OUT)/3_scan.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/4_cts.odb: $($(1)_OUT)/4_cts.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/cts.tcl > $($(1)_OUT)/4_cts.log 2>&1 || (tail -20 $($(1)_OUT)/4_cts.log; exit 1)

$($(1)_OUT)/5_route.inputs: flow/corners.tcl flow/route.tcl flow/block_diodes.tcl flow/band_repeaters.tcl flow/scan_enable.tcl flow/pixel_nets.tcl $($(1)_SDC) $($(1)_MACRO_LIBS) $(call fast_libs,$($(1)_MACRO_LIBS)) $($(1)_OUT)/4_cts.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/5_route.odb: $($(1)_OUT)/5_route.inputs
	$(call level_env,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl > $($(1)_OUT)/5_route.log 2>&1 || (tail -20 $($(1)_OUT)/5_route.log; exit 1)

# ECO on the routed database: extraction in a session of its own, repair and
# incremental routing in the next
$(1)-eco: $($(1)_OUT)/5_3_eco.odb
$($(1)_OUT)/5_3_eco.inputs: flow/corners.tcl flow/eco_extract.tcl flow/eco.tcl flow/gate_diodes.tcl flow/block_diodes.tcl flow/scan_enable.tcl flow/pixel_nets.tcl $($(1)_SDC) $($(1)_MACRO_LIBS) \
  $(call fast_libs,$($(1)_MACRO_LIBS)) $($(1)_OUT)/5_route.odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/5_3_eco.odb: $($(1)_OUT)/5_3_eco.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/eco_extract.tcl > $($(1)_OUT)/5_3_eco.log 2>&1 || (tail -20 $($(1)_OUT)/5_3_eco.log; exit 1)
	$(call level_env,$(1)) $(OPENROAD) flow/eco.tcl >> $($(1)_OUT)/5_3_eco.log 2>&1 || (tail -20 $($(1)_OUT)/5_3_eco.log; exit 1)

$($(1)_OUT)/6_final.inputs: flow/corners.tcl flow/final.tcl flow/stream.py flow/scan_stitch.py $($(1)_OUT)/5_3_eco.odb $($(1)_GDS) $($(1)_BLOCK_GDS) FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/6_final.gds: $($(1)_OUT)/6_final.inputs
	$(call level_env,$(1)) $(OPENROAD) flow/final.tcl > $($(1)_OUT)/6_final.log 2>&1 || (tail -20 $($(1)_OUT)/6_final.log; exit 1)
	$(OPENROAD) -python flow/scan_stitch.py --odb $($(1)_OUT)/6_final.odb --chains $($(1)_OUT)/scan_chains.txt --check-only \
	  $(if $($(1)_PARTITION_CHAINS),--partition-chains $($(1)_PARTITION_CHAINS)) >> $($(1)_OUT)/6_final.log 2>&1 || (tail -20 $($(1)_OUT)/6_final.log; exit 1)
	klayout -zz -r flow/stream.py -rd def_file=$($(1)_OUT)/6_final.def -rd top=$($(1)_TOP) -rd out_file=$($(1)_OUT)/6_final.gds \
	  -rd lefs="$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	  -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -rd gds_files="$($(1)_GDS)" -rd block_gds="$($(1)_BLOCK_GDS)" \
	  >> $($(1)_OUT)/6_final.log 2>&1 || (tail -20 $($(1)_OUT)/6_final.log; rm -f $($(1)_OUT)/6_final.gds; exit 1)
$($(1)_OUT)/6_final.odb: $($(1)_OUT)/6_final.gds ;
endef

# reports after the tree: both corners, extracted once routed
define stage_report
$($(1)_OUT)/reports/$(2).inputs: flow/corners.tcl flow/report.tcl $($(1)_SDC) $($(1)_MACRO_LIBS) $(call fast_libs,$($(1)_MACRO_LIBS)) $($(1)_OUT)/$(2).odb FORCE
	$$(call stage_inputs,$(1))
$($(1)_OUT)/reports/$(2)_timing.rpt: $($(1)_OUT)/reports/$(2).inputs
	$(call level_env,$(1)) FLOW_STAGE=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl > $($(1)_OUT)/reports/$(2)_report.log 2>&1 \
	  || (tail -20 $($(1)_OUT)/reports/$(2)_report.log; exit 1)
endef

$(eval $(call level_rules,chan))
$(eval $(call level_rules,top))
$(foreach level,chan top,$(foreach stage,4_cts 5_route 6_final,$(eval $(call stage_report,$(level),$(stage)))))

$(chan_OUT)/scan_chains.txt: $(chan_OUT)/3_scan.odb ;

# partition abstract for the top from the routed partition: one corner per session
$(chan_OUT)/abstract.inputs: flow/abstract.tcl flow/pin_antenna.py $(chan_SDC) $(chan_OUT)/6_final.odb FORCE
	$(call stage_inputs,chan)
chan_VIEWS := $(chan_OUT)/pcu_chan.lef $(chan_OUT)/pcu_chan_slow.lib $(chan_OUT)/pcu_chan_fast.lib $(chan_OUT)/pcu_chan_typ.lib \
  $(chan_OUT)/pcu_chan_slow.insertion
$(chan_VIEWS) &: $(chan_OUT)/abstract.inputs
	for corner in slow fast typ; do \
	  $(call level_env,chan) FLOW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(chan_OUT)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(OPENROAD) -python flow/pin_antenna.py --odb $(chan_OUT)/6_final.odb --lef $(chan_OUT)/pcu_chan.lef >> $(chan_OUT)/abstract_slow.log 2>&1 \
	  || (tail -5 $(chan_OUT)/abstract_slow.log; rm -f $(chan_OUT)/pcu_chan.lef; exit 1)
chan-abstract: $(chan_VIEWS)
