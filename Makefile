SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3

include tools/flow.mk
include tools/checks.mk
include model/model.mk
include eco/kit.mk
include tools/eco.mk
include tools/handoff.mk

.PHONY: help test vectors ci-flow early clean picture signoff signoff-layout-engine signoff-layout-top \
	signoff-engine signoff-top

help:
	@echo "make test       sign-off of design, bench, coverage and mutants (what CI runs first)"
	@echo "make vectors    regenerate tb/vectors from the reference model"
	@echo "make model      run the Murphi models (outside CI)"
	@echo "make ci-flow    both levels synthesized and placed at full size"
	@echo "make early      constraints of both placed levels ('signoff run --early')"
	@echo "make ci-route   both levels through detailed routing"
	@echo "make check-equivalence check-xprop check-scan check-hold-area check-flat-timing"
	@echo "                the project's own checks (CHECK_STAGE=routed for routed layouts)"
	@echo "make check-cases  each own check on its bad input, where it must fail"
	@echo "make signoff    both levels to GDS, the sign-off command at both and the own checks (outside CI)"

vectors:
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/gen_vectors.py

test:
	signoff run signoff/rrf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-test/rrf_top
	signoff run signoff/rrf_engine.toml --only lock,design,bench,coverage --out build/signoff-test/rrf_engine

clean:
	rm -rf build/*

ci-flow: place-engine views-engine place-top

early: $(ENGINE_PLACED_DEF) $(TOP_PLACED_DEF) views-engine
	signoff run signoff/rrf_engine.toml --early $(ENGINE_PLACED_DEF) --out build/signoff-early/rrf_engine
	signoff run signoff/rrf_top.toml --early $(TOP_PLACED_DEF) --out build/signoff-early/rrf_top

# the README's layout picture, from the top's merged GDS
doc/layout.png: $(TOP_GDS) flow/readme_picture.py
	$${PYTHON_EXE:-python3} flow/readme_picture.py $(TOP_GDS) $@ > build/readme_picture.log 2>&1 || { cat build/readme_picture.log; exit 1; }

picture: doc/layout.png

# sign-off of every level: each rebuilt to GDS, the sign-off command at both levels,
# then the own checks on the routed layouts. Every step runs even after one has failed,
# except those whose layout did not build. A step that is open, with all its misses in
# signoff/pending, counts as not passed, and the target fails at the end if any step
# did not pass.
SIGNOFF_BUILD := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-layout-engine signoff-layout-top signoff-engine signoff-top check-floorplan \
	check-equivalence check-xprop check-scan check-hold-area check-flat-timing check-cases

signoff-layout-engine: gds-engine views-engine
signoff-layout-top: gds-top

define signoff_level
	@mkdir -p $(SIGNOFF_BUILD)
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$(1) | tee $(SIGNOFF_BUILD)/$(1).txt; \
	test "$${PIPESTATUS[0]}" = 0 && grep -qE '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_BUILD)/$(1).txt
endef

signoff-engine:
	$(call signoff_level,rrf_engine)

# the top's levels check reads the partition's run in $(SIGNOFF_BUILD)/rrf_engine
signoff-top:
	$(call signoff_level,rrf_top)

signoff:
	@mkdir -p $(SIGNOFF_BUILD)/steps; \
	rm -f $(SIGNOFF_BUILD)/steps.txt; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		case $$step in \
			signoff-layout-engine) needs="";; \
			signoff-layout-top|signoff-engine) needs="signoff-layout-engine";; \
			*) needs="signoff-layout-engine signoff-layout-top";; \
		esac; \
		missing=""; \
		for need in $$needs; do \
			case " $$failed " in *" $$need "*) missing="$$missing $$need";; esac; \
		done; \
		log=$(SIGNOFF_BUILD)/steps/$$step.log; \
		start=$$(date +%s); \
		if [ -n "$$missing" ]; then \
			echo "not run: the layout step$$missing failed" > $$log; \
			result=FAIL; \
		elif $(MAKE) --no-print-directory $$step CHECK_STAGE=routed CHECK_BUILD=$(SIGNOFF_BUILD)/checks > $$log 2>&1; then \
			result=PASS; \
			grep -qE '^(SIGNOFF OPEN|OPEN:)' $$log && result=OPEN; \
		else \
			result=FAIL; \
		fi; \
		[ $$result = PASS ] || failed="$$failed $$step"; \
		printf '%-4s %-22s %6d s  %s\n' $$result $$step $$(( $$(date +%s) - start )) $$log | tee -a $(SIGNOFF_BUILD)/steps.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
