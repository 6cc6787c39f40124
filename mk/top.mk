TOP_BUILD := build/hzd_top
THREADS ?= 4
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)

# partition views
# the top is built on the routed partition's views, which mk/lane.mk writes; for an early start,
# TOP_LANE_VIEWS=$(TOP_BUILD)/lane_views builds it on views of the placed partition, written here
TOP_LANE_DB ?= build/hzd_lane/3_place.odb
TOP_LANE_VIEWS ?= build/hzd_lane/views

# power grid
# total trunk widths in um, from the specification's section on trunk widths, derived from the
# measured power of release 1.0: 75 um for each VDD_LANE trunk and the west VSS trunk, 50 um for
# VDD_AON over the record srams' pin band and 110 um for the east VSS over the rest of the srams;
# each trunk is drawn as straps of at most 25 um
export LANE_TRUNK_WIDTH ?= 75
export AON_TRUNK_WIDTH ?= 50
export EAST_VSS_TRUNK_WIDTH ?= 110

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(wildcard constraints/hzd_top/*.sdc)
TOP_LANE_LIBS := $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/hzd_lane_$(corner).lib)
TOP_OPENROAD := LANE_VIEWS=$(TOP_LANE_VIEWS) $(OPENROAD)

.PHONY: top-lane-views top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-taps

top-lane-views: $(TOP_LANE_VIEWS)/hzd_lane.lef $(TOP_LANE_LIBS)

# with TOP_LANE_VIEWS pointed at the routed partition's views, mk/lane.mk writes them instead
ifeq ($(TOP_LANE_VIEWS),$(TOP_BUILD)/lane_views)

# the views are timed without the driving cell, which the top adds on its own nets,
# and without derates, which the top applies to the view's arcs
$(TOP_LANE_VIEWS)/hzd_lane_view.sdc: constraints/hzd_lane/func.sdc
	mkdir -p $(TOP_LANE_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(TOP_LANE_VIEWS)/hzd_lane.lef: $(TOP_LANE_DB) flow/scripts/top_lane_lef.tcl flow/scripts/antenna_lef.py
	mkdir -p $(TOP_LANE_VIEWS)
	LANE_DB=$(TOP_LANE_DB) $(TOP_OPENROAD) -log $(TOP_LANE_VIEWS)/hzd_lane_lef.log flow/scripts/top_lane_lef.tcl
	openroad -python -exit -no_init flow/scripts/antenna_lef.py --odb $(TOP_LANE_DB) --lef $@

# one session for each corner, so that no corner's clock-to-output leaks into another
$(TOP_LANE_LIBS): $(TOP_LANE_VIEWS)/hzd_lane_%.lib: $(TOP_LANE_DB) $(TOP_LANE_VIEWS)/hzd_lane_view.sdc flow/scripts/top_lane_liberty.tcl
	LANE_DB=$(TOP_LANE_DB) LANE_CORNER=$* $(TOP_OPENROAD) -log $(TOP_LANE_VIEWS)/hzd_lane_$*.log flow/scripts/top_lane_liberty.tcl

# these views are timed with ideal clocks, so the top allows for no partition clock latency
TOP_OPENROAD := LANE_INSERTION=0 $(TOP_OPENROAD)

endif

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: design.json $(TOP_RTL) flow/hzd_top/config.mk constraints/hzd_top/func.sdc $(TOP_LANE_VIEWS)/hzd_lane.lef $(TOP_LANE_LIBS)
	mkdir -p $(TOP_BUILD)/logs
	rm -rf $(TOP_BUILD)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hzd_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	  PROJECT_ROOT=$(CURDIR) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) NUM_CORES=$(THREADS) synth
	cp $(TOP_BUILD)/orfs/results/ihp-sg13g2/hzd_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/results/ihp-sg13g2/hzd_top/base/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_BUILD)/orfs/logs/ihp-sg13g2/hzd_top/base/1_2_yosys.log $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_BUILD)/orfs/reports/ihp-sg13g2/hzd_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/scripts/top_floorplan.tcl flow/scripts/top_trunks.tcl mk/top.mk $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/scripts/top_floorplan.tcl

top-pdn: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl flow/scripts/top_trunks.tcl mk/top.mk
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_pdn.log flow/scripts/top_pdn.tcl

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb flow/scripts/top_place.tcl $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/scripts/top_place.tcl
	IMAGE_INPUT=$@ IMAGE_OUTPUT=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/top_image.tcl

# own stages after placement, each from the database of the one before
TOP_STAGE := flow/scripts/top_load.tcl constraints/hzd_top/func.sdc $(TOP_LANE_LIBS)

top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/scripts/top_cts.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/scripts/top_cts.tcl

top-route: $(TOP_BUILD)/5_5_eco.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/scripts/top_global_route.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt.log flow/scripts/top_global_route.tcl

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/scripts/top_detail_route.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_2_route.log flow/scripts/top_detail_route.tcl

# three rounds of repair on the extracted routed layout, each rerouting what it changed, since the
# rerouted nets of a round can detour past its limits: a cell sized up in a round shifts its neighbours
# at legalization, and their nets, routed afresh, can come out longer (in the layout of commit ecf65c9
# the second round took place8018's net from 0.450 to 0.571 pF of wire after sizing its neighbour);
# the last round adds no diodes beside the partitions' output gates (flow/scripts/top_eco.tcl)
TOP_ECO_SCRIPTS := flow/scripts/top_extract.tcl flow/scripts/top_clock_drivers.tcl flow/scripts/top_eco.tcl $(TOP_STAGE)
top_eco_round = \
	ECO_SOURCE=$(1) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1)_extract.log flow/scripts/top_extract.tcl && \
	ECO_SOURCE=$(1) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1)_clock_drivers.log flow/scripts/top_clock_drivers.tcl && \
	ECO_SOURCE=$(1) ECO_OUTPUT=$(2) $(3) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(2).log flow/scripts/top_eco.tcl

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,5_2_route,5_3_eco)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,5_3_eco,5_4_eco)

$(TOP_BUILD)/5_5_eco.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,5_4_eco,5_5_eco,ECO_DIODES=0)

top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/final.png

$(TOP_BUILD)/6_1_fill.odb: $(TOP_BUILD)/5_5_eco.odb flow/scripts/top_fill.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_1_fill.log flow/scripts/top_fill.tcl

TOP_FINAL := $(foreach file,odb def v sdc,$(TOP_BUILD)/6_final.$(file))

$(TOP_FINAL) &: $(TOP_BUILD)/6_1_fill.odb flow/scripts/top_final.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log flow/scripts/top_final.tcl

# layout: the DEF with the cells', the record srams' and the partitions' own GDS
# the layout tech file names its LEFs relative to the DEF's folder
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LANE_GDS ?= build/hzd_lane/6_final.gds
TOP_LEFS := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(TOP_LANE_VIEWS)/hzd_lane.lef)
TOP_GDS := $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(TOP_LANE_GDS)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/hzd_lane.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	  --map-files $(TOP_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=hzd_top -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log

$(TOP_BUILD)/final.png: $(TOP_BUILD)/6_final.odb flow/scripts/top_image.tcl
	IMAGE_INPUT=$< IMAGE_OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/top_image.tcl

# floorplan and scan targets of the routed top
TOP_CHECK_ODB ?= $(TOP_BUILD)/6_final.odb

# the grid stage draws the taps where the trunks fall, which moves with the east region's width,
# so this renews the [power] section, the last of the sign-off configuration, from its record
top-taps: $(TOP_BUILD)/2_pdn.odb
	sed -n '/^\[power\]/q;p' signoff/hzd_top.toml > $(TOP_BUILD)/hzd_top.toml.new
	cat $(TOP_BUILD)/supply_taps.toml >> $(TOP_BUILD)/hzd_top.toml.new
	grep -q '^sources.VDD_AON' $(TOP_BUILD)/hzd_top.toml.new
	mv $(TOP_BUILD)/hzd_top.toml.new signoff/hzd_top.toml

# the supply sources that sign-off reads must be the taps that the grid stage drew
top-check:
	$(TOP_CHECK) --odb $(TOP_CHECK_ODB)
	sed -n '/^\[power\]/,$$p' signoff/hzd_top.toml | diff - $(TOP_BUILD)/supply_taps.toml \
	  || { echo "top-check: signoff/hzd_top.toml [power] differs from $(TOP_BUILD)/supply_taps.toml"; exit 1; }

# a bad layout that the check must fail: record bank 1 with its pins facing away from the merge
top-check-bad:
	mkdir -p $(TOP_BUILD)/reports
	CASE_INPUT=$(TOP_CHECK_ODB) CASE_OUTPUT=$(TOP_BUILD)/check_macro_orientation.odb \
	  openroad -exit -no_init tests/cases/hzd_top_macro_orientation.tcl
	if $(TOP_CHECK) --odb $(TOP_BUILD)/check_macro_orientation.odb > $(TOP_BUILD)/reports/check_macro_orientation.txt 2>&1; then \
	  echo "top-check-bad: the turned record bank passed"; exit 1; fi
	grep -E '^FAIL hzd_top.macro_orientation.u_record_buffer.bank\[1\]' $(TOP_BUILD)/reports/check_macro_orientation.txt

# the top's utilization counts the four partitions, about 70% of release 1.1's core, so its
# ceiling is 85% where a level of standard cells keeps 70%
TOP_CHECK = openroad -python -exit -no_init scripts/check_floorplan.py --level hzd_top \
  --limits signoff/hzd_top.limits.toml --no-settings --utilization-ceiling 85 \
  --pins 'west:pix*' --pins 'east:rec_*' --pins 'south:*' \
  --macro-orientation R90,R270 --macro-pins-face west --partition hzd_lane:R0 \
  --chains 5 --first-chain 16 --chain-length 700

# hand-off views, timed without the driving cell and derates that the chip applies itself,
# one session for each corner, so that no corner's clock-to-output leaks into another
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_LIBS := $(foreach corner,slow typ fast,$(TOP_VIEWS)/hzd_top_$(corner).lib)

top-views: $(TOP_VIEWS)/hzd_top.lef $(TOP_VIEW_LIBS)

$(TOP_VIEWS)/hzd_top_views.sdc: constraints/hzd_top/func.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(TOP_VIEWS)/hzd_top.lef: $(TOP_BUILD)/6_final.odb flow/scripts/top_abstract.tcl flow/scripts/antenna_lef.py
	mkdir -p $(TOP_VIEWS)
	$(OPENROAD) -log $(TOP_BUILD)/logs/7_abstract.log flow/scripts/top_abstract.tcl
	openroad -python -exit -no_init flow/scripts/antenna_lef.py --odb $(TOP_BUILD)/6_final.odb --lef $@

$(TOP_VIEW_LIBS): $(TOP_VIEWS)/hzd_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_VIEWS)/hzd_top_views.sdc \
  flow/scripts/top_timing_model.tcl $(TOP_LANE_LIBS)
	TOP_CORNER=$* $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_view_$*.log flow/scripts/top_timing_model.tcl
