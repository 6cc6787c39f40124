CROSSING_BUILD := build/reset_crossing
CROSSING_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CROSSING_NETLIST ?= $(TOP_BUILD)/1_synth.v
CROSSING_RUN = python3 scripts/check_reset_crossing.py --top hzd_top --reset rst_cfg_n \
  --lib $(CROSSING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macro-lib $(TOP_LANE_VIEWS)/hzd_lane_slow.lib \
  --macro-lib $(CROSSING_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: reset-crossing reset-crossing-bad

# no register that rst_cfg_n clears may reach one that it does not clear (DR-13)
reset-crossing: $(CROSSING_NETLIST)
	mkdir -p $(CROSSING_BUILD)
	$(CROSSING_RUN) --work $(CROSSING_BUILD) $(CROSSING_NETLIST) > $(CROSSING_BUILD)/report.txt 2>&1; \
	  status=$$?; tail -1 $(CROSSING_BUILD)/report.txt; exit $$status

# the bad input: the top synthesized with the write handshake cleared by rst_cfg_n, as at the RTL freeze
CROSSING_BAD := $(CROSSING_BUILD)/bad
CROSSING_BAD_ROOT := $(CURDIR)/$(CROSSING_BAD)/root

reset-crossing-bad: $(TOP_LANE_VIEWS)/hzd_lane.lef $(TOP_LANE_LIBS)
	rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD_ROOT)
	cp -r rtl designs constraints design.json $(CROSSING_BAD_ROOT)/
	patch -p1 -d $(CROSSING_BAD_ROOT) < tests/cases/hzd_top_reset_crossing.patch
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hzd_top/config.mk WORK_HOME=$(CURDIR)/$(CROSSING_BAD)/orfs \
	  PROJECT_ROOT=$(CROSSING_BAD_ROOT) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) NUM_CORES=$(THREADS) synth \
	  > $(CROSSING_BAD)/synth.log 2>&1 || { tail -20 $(CROSSING_BAD)/synth.log; exit 1; }
	if $(CROSSING_RUN) --work $(CROSSING_BAD) $(CROSSING_BAD)/orfs/results/ihp-sg13g2/hzd_top/base/1_2_yosys.v \
	  > $(CROSSING_BAD)/report.txt 2>&1; then echo "reset-crossing-bad: the old handshake passed"; exit 1; fi
	tail -1 $(CROSSING_BAD)/report.txt
	grep -Eq '^crossing u_regfile.(cfg_awready|aw_ready).* -> u_regfile.lane_run\[0\]' $(CROSSING_BAD)/report.txt
	grep -Eq '^crossing u_regfile.(cfg_awready|aw_ready).* -> u_regfile.master_table' $(CROSSING_BAD)/report.txt
