# strict antenna check of the partition's GDS and of the top's, the partitions' cells inside it (scripts/strict_antenna.py)
STRICT_ANTENNA_DIR := build/strict_antenna
STRICT_ANTENNA_LANE_GDS ?= build/hzd_lane/6_final.gds
STRICT_ANTENNA_GDS ?= build/hzd_top/6_final.gds

.PHONY: strict-antenna strict-antenna-bad

strict-antenna:
	scripts/strict_antenna.sh $(STRICT_ANTENNA_LANE_GDS) hzd_lane $(STRICT_ANTENNA_DIR)/lane
	scripts/strict_antenna.sh $(STRICT_ANTENNA_GDS) hzd_top $(STRICT_ANTENNA_DIR)/top

# a gate under 300 um of Metal2 must fail, and the same gate with a diode on its Metal1 must pass
strict-antenna-bad:
	mkdir -p $(STRICT_ANTENNA_DIR)
	$(PYTHON_EXE) scripts/strict_antenna.py case $(STRICT_ANTENNA_DIR)/bad.gds
	$(PYTHON_EXE) scripts/strict_antenna.py case --diode $(STRICT_ANTENNA_DIR)/diode.gds
	! scripts/strict_antenna.sh $(STRICT_ANTENNA_DIR)/bad.gds strict_antenna_case $(STRICT_ANTENNA_DIR)/bad > $(STRICT_ANTENNA_DIR)/bad.txt
	grep -q '^gate in strict_antenna_case at .* first over the deck.s limit on Metal2, over 220$$' $(STRICT_ANTENNA_DIR)/bad.txt
	scripts/strict_antenna.sh $(STRICT_ANTENNA_DIR)/diode.gds strict_antenna_case $(STRICT_ANTENNA_DIR)/diode
	@echo "strict-antenna-bad: the bare gate fails and the gate with a diode passes"
