SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: lock function-lane function-top flow-gate early-lane early-top test signoff signoff-lane signoff-top release-lane release-top \
  signoff-verdict

lock:
	$(SIGNOFF) lock

# bench, coverage and mutants
function-lane: lock
	$(SIGNOFF) run signoff/hzd_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_lane

function-top: lock
	$(SIGNOFF) run signoff/hzd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_top

# lane through placement, held to the floorplan and scan targets, with the bad inputs of that check
flow-gate: lane-place
	$(MAKE) --no-print-directory lane-check
	$(MAKE) --no-print-directory lane-check-cases

early-lane: lane-place
	$(SIGNOFF) run signoff/hzd_lane.toml --early build/hzd_lane/3_place.odb --out build/signoff/early_lane

# CI does not route the lane, so the top is synthesized on views of the placed lane
early-top: lane-place
	$(MAKE) --no-print-directory top-synth TOP_LANE_VIEWS=build/hzd_top/lane_views
	$(MAKE) --no-print-directory reset-crossing reset-crossing-bad TOP_LANE_VIEWS=build/hzd_top/lane_views
	$(SIGNOFF) run signoff/hzd_top.toml --early build/hzd_top/1_synth.v --out build/signoff/early_top

test: function-lane function-top flow-gate early-lane early-top signoff-verdict strict-antenna-bad mutants-bad
	@echo "make test: every step passed"

# the top's run reads the lane's, so the lane goes first
signoff-lane:
	$(SIGNOFF) run signoff/hzd_lane.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/hzd_lane

signoff-top:
	$(SIGNOFF) run signoff/hzd_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/hzd_top

release-lane:
	$(SIGNOFF) run signoff/hzd_lane.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_lane

release-top:
	$(SIGNOFF) run signoff/hzd_top.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_top

# every level to GDS and its views, then sign-off, the release bars and the own scripts, outside CI
# the top is laid out at eight threads and the lane at its own six, so that runs repeat
signoff:
	SIGNOFF_TOP_THREADS=8 scripts/make_signoff.sh

# the verdict of make signoff on the steps tables of the release runs (release 1.0's runs/release_steps.txt,
# whose top-check-bad line ends in FAIL text, release 1.1's to 1.5's runs/release_1_*_steps.txt, and
# runs/release_first_steps.txt, with three failed steps), and on release 1.0's table with its last step
# dropped and with a garbled line, which must fail
VERDICT_WORK := build/signoff/verdict
signoff-verdict:
	mkdir -p $(VERDICT_WORK)
	cut -d' ' -f1 runs/release_steps.txt > $(VERDICT_WORK)/names.txt
	scripts/signoff_verdict.sh runs/release_steps.txt $(VERDICT_WORK)/names.txt
	cut -d' ' -f1 runs/release_1_1_steps.txt > $(VERDICT_WORK)/names_1_1.txt
	scripts/signoff_verdict.sh runs/release_1_1_steps.txt $(VERDICT_WORK)/names_1_1.txt
	cut -d' ' -f1 runs/release_1_2_steps.txt > $(VERDICT_WORK)/names_1_2.txt
	scripts/signoff_verdict.sh runs/release_1_2_steps.txt $(VERDICT_WORK)/names_1_2.txt
	cut -d' ' -f1 runs/release_1_3_steps.txt > $(VERDICT_WORK)/names_1_3.txt
	scripts/signoff_verdict.sh runs/release_1_3_steps.txt $(VERDICT_WORK)/names_1_3.txt
	cut -d' ' -f1 runs/release_1_4_steps.txt > $(VERDICT_WORK)/names_1_4.txt
	scripts/signoff_verdict.sh runs/release_1_4_steps.txt $(VERDICT_WORK)/names_1_4.txt
	cut -d' ' -f1 runs/release_1_5_steps.txt > $(VERDICT_WORK)/names_1_5.txt
	scripts/signoff_verdict.sh runs/release_1_5_steps.txt $(VERDICT_WORK)/names_1_5.txt
	cut -d' ' -f1 runs/release_first_steps.txt > $(VERDICT_WORK)/first_names.txt
	! scripts/signoff_verdict.sh runs/release_first_steps.txt $(VERDICT_WORK)/first_names.txt > $(VERDICT_WORK)/first.txt
	grep -qx 'make signoff: failed: top-check signoff-top release-top' $(VERDICT_WORK)/first.txt
	sed '$$d' runs/release_steps.txt > $(VERDICT_WORK)/dropped.txt
	! scripts/signoff_verdict.sh $(VERDICT_WORK)/dropped.txt $(VERDICT_WORK)/names.txt > $(VERDICT_WORK)/dropped_out.txt
	grep -qx 'make signoff: failed: no result: release-top' $(VERDICT_WORK)/dropped_out.txt
	sed '3s/ pass / passed /' runs/release_steps.txt > $(VERDICT_WORK)/garbled.txt
	! scripts/signoff_verdict.sh $(VERDICT_WORK)/garbled.txt $(VERDICT_WORK)/names.txt > $(VERDICT_WORK)/garbled_out.txt
	grep -q 'table: unparsed:3' $(VERDICT_WORK)/garbled_out.txt
	@echo "signoff-verdict: the release runs of 1.0 to 1.5 pass, and the three bad tables fail"
