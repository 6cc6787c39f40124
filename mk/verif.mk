VERIF_BUILD := build/verif
VERIF_THREADS := 3
VERIF_PERIOD_NS ?= 8.68
VERIF_RUNS ?= workload latency single edges backpressure overflow cfg_reset pix_reset bist axi tap
VERIF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit models for local runs, since sign-off brings its own
VERIF_MODELS := \
  $(VERIF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(VERIF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(VERIF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(VERIF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(VERIF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(VERIF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

VERIF_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERIF_BENCH := tb/hzd_tb.sv $(wildcard tb/*.svh)

.PHONY: cases bench probe faults mutants-bad

cases:
	python3 model/gen_cases.py --out tests/cases

$(VERIF_BUILD)/obj/hzd_tb: $(VERIF_RTL) $(VERIF_BENCH) design.json
	mkdir -p $(VERIF_BUILD)
	verilator --binary --timing -j $(VERIF_THREADS) --output-split-cfuncs 1000 --output-groups $(VERIF_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	  -Itb --top-module hzd_tb --Mdir $(VERIF_BUILD)/obj -o hzd_tb \
	  $(VERIF_MODELS) $(VERIF_RTL) tb/hzd_tb.sv > $(VERIF_BUILD)/build.log 2>&1 || (tail -20 $(VERIF_BUILD)/build.log; false)

# every run, one log each; a run passes when its last line is BENCH PASS
bench: $(VERIF_BUILD)/obj/hzd_tb
	@failed=0; \
	for run in $(VERIF_RUNS); do \
	  $< +test=$$run +period_ns=$(VERIF_PERIOD_NS) > $(VERIF_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(VERIF_BUILD)/$$run.log | tail -1); \
	  printf '%-14s %s %s\n' $$run "$$last" "$$(grep -h '^FIGURE' $(VERIF_BUILD)/$$run.log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# extra bench for the mutants: probes bound to the kit's cells and macros
VERIF_PROBE_RUNS ?= sram_fault:sram=2:stuck=0 sram_fault:sram=2:stuck=1 sram_fault:sram=7:stuck=0 \
  sram_fault:sram=12:stuck=0 sram_fault:sram=12:stuck=1 gate_drain tck_stopped

$(VERIF_BUILD)/probe/hzd_probe_tb: $(VERIF_RTL) tb/hzd_probe_tb.sv $(wildcard tb/*.svh) design.json
	mkdir -p $(VERIF_BUILD)/probe
	verilator --binary --timing -j $(VERIF_THREADS) --output-split-cfuncs 1000 --output-groups $(VERIF_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	  -Itb --top-module hzd_probe_tb --Mdir $(VERIF_BUILD)/probe/obj -o ../hzd_probe_tb \
	  $(VERIF_MODELS) $(VERIF_RTL) tb/hzd_probe_tb.sv > $(VERIF_BUILD)/probe/build.log 2>&1 || (tail -20 $(VERIF_BUILD)/probe/build.log; false)

probe: $(VERIF_BUILD)/probe/hzd_probe_tb
	@failed=0; \
	for run in $(VERIF_PROBE_RUNS); do \
	  log=$(VERIF_BUILD)/probe/$$(echo $$run | tr ':=' '__').log; \
	  $< $$(echo +test=$$run | sed 's/:/ +/g') +period_ns=$(VERIF_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-32s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# extra bench for the top-level reset and table-copy faults, with the lanes' streams apart
VERIF_FAULT_RUNS ?= port_reset port_ready bist_reset bist_length lane_lag cfg_copy

# $(call VERIF_FAULT_BENCH,folder,rtl files) builds folder/hzd_fault_tb
VERIF_FAULT_BENCH = verilator --binary --timing -j $(VERIF_THREADS) --output-split-cfuncs 1000 --output-groups $(VERIF_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  -Itb --top-module hzd_fault_tb --Mdir $(1)/obj -o ../hzd_fault_tb \
  $(VERIF_MODELS) $(2) tb/hzd_fault_tb.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)

$(VERIF_BUILD)/faults/hzd_fault_tb: $(VERIF_RTL) tb/hzd_fault_tb.sv $(wildcard tb/*.svh) design.json
	mkdir -p $(VERIF_BUILD)/faults
	$(call VERIF_FAULT_BENCH,$(VERIF_BUILD)/faults,$(VERIF_RTL))

faults: $(VERIF_BUILD)/faults/hzd_fault_tb
	@failed=0; \
	for run in $(VERIF_FAULT_RUNS); do \
	  $< +test=$$run +period_ns=$(VERIF_PERIOD_NS) > $(VERIF_BUILD)/faults/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(VERIF_BUILD)/faults/$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# deliberate bugs, each applied to a copy of the RTL, that a run of the fault bench must catch
# the patch header names the run (run: NAME) and part of the error it must print (error: TEXT)
MUTANT_BUILD := $(VERIF_BUILD)/mutants
MUTANT_PATCHES := $(wildcard tests/mutants/*.patch)

$(MUTANT_BUILD)/%/hzd_fault_tb: tests/mutants/%.patch $(VERIF_RTL) tb/hzd_fault_tb.sv $(wildcard tb/*.svh) design.json
	rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*
	cp --parents $(VERIF_RTL) $(MUTANT_BUILD)/$*/
	patch -p1 -N --fuzz=0 -d $(MUTANT_BUILD)/$* < $< > $(MUTANT_BUILD)/$*/patch.log 2>&1 || \
	  (cat $(MUTANT_BUILD)/$*/patch.log; false)
	$(call VERIF_FAULT_BENCH,$(MUTANT_BUILD)/$*,$(addprefix $(MUTANT_BUILD)/$*/,$(VERIF_RTL)))

mutants-bad: $(patsubst tests/mutants/%.patch,$(MUTANT_BUILD)/%/hzd_fault_tb,$(MUTANT_PATCHES))
	@[ -n "$(MUTANT_PATCHES)" ] || { echo "mutants-bad: no patch in tests/mutants"; exit 1; }
	@failed=0; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  run=$$(sed -n '/^diff \|^--- /q; s/^run: *\([a-z_]*\) *$$/\1/p' $$patch | head -1); \
	  error=$$(sed -n '/^diff \|^--- /q; s/^error: *//p' $$patch | head -1); \
	  log=$(MUTANT_BUILD)/$$name/$${run:-none}.log; \
	  if [ -z "$$run" ] || [ -z "$$error" ]; then \
	    verdict="FAIL: no run or error text in the patch header"; \
	  else \
	    $(MUTANT_BUILD)/$$name/hzd_fault_tb +test=$$run +period_ns=$(VERIF_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	      verdict="FAIL: the run passes"; \
	    elif grep '^ERROR' $$log | grep -qF "$$error"; then \
	      verdict="caught: $$last"; \
	    else \
	      verdict="FAIL: no error with the expected text, last line $$last"; \
	    fi; \
	  fi; \
	  printf '%-28s %-14s %s\n' $$name "$$run" "$$verdict"; \
	  case "$$verdict" in caught*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
