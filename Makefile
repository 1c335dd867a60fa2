# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
.DEFAULT_GOAL := check

include flow/flow.mk
-include model/model.mk
include tools/sim.mk

SIGNOFF ?= signoff
LEVELS = icm_part icm_top

.PHONY: check bench early ci signoff clean

# the landing test: lock, design and bench checks at both levels
check:
	$(SIGNOFF) run signoff/icm_part.toml --only lock,design,bench --out build/signoff/check-icm_part
	$(SIGNOFF) run signoff/icm_top.toml --only lock,design,bench --out build/signoff/check-icm_top

# what CI runs on every landing
ci: check xcheck part-place scan-check top-place part-check top-check check-damaged early

bench:
	$(SIGNOFF) run signoff/icm_top.toml --only design,bench --out build/signoff/bench-icm_top

early: part-place top-place
	$(SIGNOFF) run signoff/icm_part.toml --early $(part_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/icm_top.toml --early $(top_RESULTS)/3_place.def

signoff: part-final part-views top-final
	$(SIGNOFF) run signoff/icm_part.toml
	$(SIGNOFF) run signoff/icm_top.toml

clean:
	rm -rf build/*
