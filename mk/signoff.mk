SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: lock function-lane function-top flow-gate early-lane early-top test signoff signoff-lane signoff-top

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
	$(SIGNOFF) run signoff/hzd_top.toml --early build/hzd_top/1_synth.v --out build/signoff/early_top

test: function-lane function-top flow-gate early-lane early-top
	@echo "make test: every step passed"

# the top's run reads the lane's, so the lane goes first
signoff-lane:
	$(SIGNOFF) run signoff/hzd_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/hzd_lane

signoff-top:
	$(SIGNOFF) run signoff/hzd_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/hzd_top

# every level to GDS and its views, then sign-off and the own scripts, outside CI
# each step runs whatever failed before it, and the verdict lists the failures
SIGNOFF_STEPS := lane-final lane-views top-final top-views signoff-lane signoff-top \
  lane-check-final top-check top-check-bad checks check-bad flat-timing flat-timing-bad idle-power idle-power-bad

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: every step passed"; else echo "make signoff: failed:$$failed"; exit 1; fi
