SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 8
SIGNOFF ?= signoff
# cores for a whole sign-off run, and extra options such as --record
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/mcr_part/part.mk
include flow/mcr_top/top.mk
include flow/handoff/handoff.mk
include checks/checks.mk
include flow/common/reports.mk

help:
	@echo "make ci         the checks that continuous integration runs"
	@echo "make bench      testbench runs at both levels through sign-off"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff    views of both routed levels for chip integration, under build/handoff"

# lock, design, testbench, coverage and mutants at both levels
bench: bench-top bench-part

bench-top:
	$(SIGNOFF) run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/bench_top

bench-part:
	$(SIGNOFF) run signoff/mcr_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/bench_part

# every level from a clean checkout to GDS, then sign-off, flat timing, the
# project's own checks and the hand-off views; each level's layout runs in a
# make of its own, because the top takes the partition's hand-off files as it
# starts, and a step runs whenever its inputs were made
signoff:
	bash scripts/make_signoff.sh

# the top is checked on its synthesized netlist, with views of the placed partition
top-early: mcr_top-views mcr_top-synth
	$(MAKE) --no-print-directory mcr_top-early

# the top's supply points against their bump array; a copy with one point moved and a layout with the nets of
# two straps swapped must fail
supply-points:
	python3 scripts/bump_points.py --check signoff/mcr_top.toml
	@! output=$$(python3 scripts/bump_points.py --check tests/cases/bump_point_moved.toml) \
	  && grep 'VDD point 130 is' <<< "$$output" \
	  || { echo "supply points: tests/cases/bump_point_moved.toml did not fail on its moved point"; exit 1; }
	@! output=$$(python3 scripts/bump_points.py --layout tests/cases/bump_straps_swapped.def) \
	  && grep -m 1 'lies on VSS' <<< "$$output" \
	  || { echo "supply points: tests/cases/bump_straps_swapped.def did not fail on its swapped straps"; exit 1; }

CI_STEPS ?= supply-points bench-top bench-part mcr_part-place mcr_part-check mcr_part-equiv mcr_part-early top-early

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; failures="$$failures $$step"; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  if [ $$verdict = FAIL ]; then tail -n 40 build/ci/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: help bench bench-top bench-part signoff top-early supply-points ci
