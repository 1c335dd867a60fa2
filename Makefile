# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
.DEFAULT_GOAL := check

# the top is built from the views of the routed partition
VIEW_STAGE ?= 6_final

include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
include tools/sim.mk
include tools/equiv.mk
include tools/bench.mk
include checks/checks.mk
include tools/own.mk

SIGNOFF ?= signoff
LEVELS = icm_part icm_top

.PHONY: check bench early ci floorplan-checks signoff clean

# a failing item passes only while signoff/pending lists it
floorplan-checks:
	-$(MAKE) --no-print-directory part-check
	checks/open_items.sh $(part_WORK)/floorplan_check.log floorplan_icm_part
	-$(MAKE) --no-print-directory top-check
	checks/open_items.sh $(top_WORK)/floorplan_check.log floorplan_icm_top

# the landing test: lock, design, bench, mutant and coverage checks at both levels
check:
	$(SIGNOFF) run signoff/icm_part.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/check-icm_part
	$(SIGNOFF) run signoff/icm_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/check-icm_top

# what CI runs on every landing
ci: check xcheck four-state-bench top-eco scan-check floorplan-checks flow-gate check-damaged equiv equiv-damaged equiv-damaged-top pin-order-check pin-order-check-damaged unit-bench long-bench random-start-bench early own-port-budgets own-port-budgets-damaged

bench:
	$(SIGNOFF) run signoff/icm_top.toml --only design,bench --out build/signoff/bench-icm_top

early: part-place top-place part-signoff-views
	$(SIGNOFF) run signoff/icm_part.toml --early $(part_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/icm_top.toml --early $(top_RESULTS)/3_place.def

# eight cores, so that the bench's runs do not share the machine with every other check at once
signoff: part-eco part-views top-eco part-signoff-views
	$(SIGNOFF) run signoff/icm_part.toml --record -j 8
	$(SIGNOFF) run signoff/icm_top.toml --record -j 8
	$(MAKE) own-checks

clean:
	rm -rf build/*
