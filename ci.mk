# Landing checks: model, benches, mutants and coverage, the lane through
# global placement with its equivalence proof, early constraint checks of
# both levels, and the floorplan targets. `make ci` is the test command.

SIGNOFF ?= signoff
CI_OUT := build/ci
CI_JOBS ?= 8

.PHONY: ci model-test bench-lane bench-slice function-lane function-slice early-lane early-slice

ci: model-test bench-lane bench-slice function-lane function-slice lane-gpl-check lane-equivalence early-lane lane-views slice-check early-slice
	@echo "ci: every landing check passed"

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

bench-lane:
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/lane-bench

bench-slice:
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/slice-bench

function-lane:
	$(SIGNOFF) run signoff/lane.toml --only coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/lane-function

function-slice:
	$(SIGNOFF) run signoff/slice.toml --only coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/slice-function

early-lane: lane-gpl-check
	$(SIGNOFF) run signoff/lane.toml --early $(LANE_DEFS)/3_3_place_gp.def -j $(CI_JOBS) --out $(CI_OUT)/lane-early

early-slice: lane-views
	$(MAKE) --no-print-directory slice-early

include pictures.mk
include scan.mk
include tools/build-record.mk

# Whole sign-off of both levels from a clean checkout, with the project's own
# checks beside it: four-state start, scan shift through every chain, flat
# timing across the hierarchy, the floorplan targets of both levels and the
# routed lane's targets with its measured utilization. The build record comes
# last, so that it digests every output of the run.
.PHONY: four-state signoff

four-state:
	python3 tools/sim/four_state.py

# Each step runs whatever the steps before it gave, so that one miss does
# not hide the others; build/signoff/steps.txt lists each step's result and
# the target fails if any step did.
# The sign-off runs are release runs: every check, nothing open. The
# metal-only change rehearsals patch copies of release 1.4's RTL, so they
# run at that release's commit and not here.
SIGNOFF_STEPS := lane-gpl-check lane-signoff lane-check lane-final-views lane-clock-report \
  four-state scan-shift-lane \
  slice-check slice-signoff scan-shift-slice flat-timing \
  eco-ceded die-checks ceded-checks ceded-signoff scan-shift-ceded flat-timing-ceded handoff build-record

signoff:
	@mkdir -p build/signoff
	@status=0; : > build/signoff/steps.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step SIGNOFF_RELEASE=--release; then result=passed; else result=failed; status=1; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a build/signoff/steps.txt; \
	done; \
	echo "signoff: every step ran; results in build/signoff/steps.txt and build/signoff/*/report.json"; \
	exit $$status
