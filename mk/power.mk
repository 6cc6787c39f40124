POWER_DIR := build/power
POWER_SECONDS ?= 1800

# netlists under check, a .v netlist or a .odb database
LANE_NETLIST ?= build/hzd_lane/6_final.v
TOP_NETLIST ?= build/hzd_top/6_final.v

# parasitics at the typical corner, the power corner of sign-off
LANE_SPEF ?= build/hzd_lane/6_final_typ.spef
TOP_SPEF ?= build/hzd_top/6_final_typ.spef

# models
POWER_STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_CELLS := $(POWER_DIR)/sg13g2_stdcell.v $(POWER_STDCELL_MODELS)/sg13g2_udp.v
POWER_SRAM := $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

POWER_RUN = scripts/idle_power.sh --work $(POWER_DIR)/$(1) --cells $(POWER_DIR)/sg13g2_stdcell.v \
  --seconds $(POWER_SECONDS) --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST) \
  --lane-spef $(LANE_SPEF) --top-spef $(TOP_SPEF)
POWER_BENCH := -DFUNCTIONAL -I tests/checks -s check_power_tb tests/checks/check_power_tb.sv \
  $(POWER_CELLS) $(POWER_SRAM)

.PHONY: idle-power idle-power-bad

idle-power: $(POWER_DIR)/sg13g2_stdcell.v
	@$(call POWER_RUN,idle) -- $(POWER_BENCH)

# lane 2 kept at full load through the idle window, a quarter of the lane power on top of idle
idle-power-bad: $(POWER_DIR)/sg13g2_stdcell.v
	@$(call POWER_RUN,bad) --idle-plusarg +busy_lanes=4 \
	  --expect-fail '^idle [0-9.]+ mW, full load [0-9.]+ mW, [0-9.]+%, above 15%$$' -- $(POWER_BENCH)

# the same 0.1 ns on every Q and Q_N as the own checks, so that a flop behind a zero-delay
# clock buffer captures its neighbour's value from before the edge
$(POWER_DIR)/sg13g2_stdcell.v: $(POWER_STDCELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(POWER_DIR)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@.tmp
	test $$(grep -c 'buf #(0.1)' $@.tmp) -ge 20
	mv $@.tmp $@
