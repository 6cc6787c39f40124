FLAT_DIR := build/flat
FLAT_SECONDS ?= 3600
FLAT_THREADS ?= 2

# both levels' final netlists and parasitics; % stands for the corner
FLAT_TOP_NETLIST ?= build/hzd_top/6_final.v
FLAT_LANE_NETLIST ?= build/hzd_lane/6_final.v
FLAT_TOP_SPEF ?= build/hzd_top/6_final_%.spef
FLAT_LANE_SPEF ?= build/hzd_lane/6_final_%.spef
FLAT_MODES ?= func func_iso shift bist
FLAT_CORNERS ?= slow fast

# FLAT_NO_TOP_SPEF=1 in the environment times the top's nets without parasitics when its SPEF
# is missing, for development before the top is routed; such a run never reports PASS

FLAT_RUN = scripts/flat_timing.sh --seconds $(FLAT_SECONDS) --threads $(FLAT_THREADS) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --sdc-dir constraints/hzd_top

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@$(FLAT_RUN) --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --out $(FLAT_DIR)/run

# bad inputs, each of which must fail for its own reason:
# the lane's slow parasitics with every capacitance five times larger, which the lanes' own
# paths cannot meet, and a lane netlist whose module has another name, which leaves the
# lane instances unbound
FLAT_BAD_SPEF := $(FLAT_DIR)/bad_spef/hzd_lane_slow.spef
FLAT_BAD_NETLIST := $(FLAT_DIR)/bad_link/hzd_lane.v

flat-timing-bad:
	@mkdir -p $(dir $(FLAT_BAD_SPEF)) $(dir $(FLAT_BAD_NETLIST))
	@rm -f $(FLAT_BAD_SPEF) $(FLAT_BAD_NETLIST)
	@failed=""; \
	awk '/^\*C_UNIT / { $$2 = $$2 * 5; scaled++ } 1; END { exit scaled != 1 }' \
	  $(subst %,slow,$(FLAT_LANE_SPEF)) > $(FLAT_BAD_SPEF) \
	  || { echo "CHECK flat_timing.bad_spef FAIL: no single *C_UNIT line in $(subst %,slow,$(FLAT_LANE_SPEF))"; rm -f $(FLAT_BAD_SPEF); }; \
	$(FLAT_RUN) --label bad_spef --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_DIR)/bad_spef/hzd_lane_%.spef \
	  --modes func --corners slow --out $(FLAT_DIR)/bad_spef \
	  --expect-fail '^func slow: slack: setup -[0-9.]+ ns at [0-9]+ endpoints, worst [^;]*u_lane[0-3]/' \
	  || failed="$$failed bad_spef"; \
	sed 's/^module hzd_lane\b/module hzd_lane_renamed/' $(FLAT_LANE_NETLIST) > $(FLAT_BAD_NETLIST); \
	$(FLAT_RUN) --label bad_link --lane-netlist $(FLAT_BAD_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
	  --modes func --corners slow --out $(FLAT_DIR)/bad_link \
	  --expect-fail '^func slow: netlist: .*module hzd_lane not found' \
	  || failed="$$failed bad_link"; \
	if [ -z "$$failed" ]; then echo "CHECK flat_timing.bad PASS"; else echo "CHECK flat_timing.bad FAIL: not caught or not run:$$failed"; exit 1; fi
