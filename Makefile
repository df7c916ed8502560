SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3

include tools/flow.mk
include tools/checks.mk
include model/model.mk
include eco/kit.mk
include eco/pairing_status.mk
include eco/low_power.mk
include tools/eco.mk
include tools/metal_eco.mk
include tools/low_power.mk
include tools/low_power_checks.mk
include eco/compact.mk
include tools/compact.mk
include tools/compact_checks.mk
include eco/masks.mk
include tools/handoff.mk

.PHONY: help cores-case signoff-threads test test-top test-engine test-top-metal-eco vectors ci-flow early clean picture signoff signoff-layout-engine signoff-layout-top \
	signoff-engine signoff-top signoff-engine-eco signoff-top-eco signoff-top-metal-eco signoff-engine-lp signoff-top-lp \
	signoff-layout-lp-engine signoff-engine-compact signoff-top-compact signoff-layout-compact-engine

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
	@echo "make scan-gates-case scan-gates-flush-case"
	@echo "                the clock gate check and the scan flush on gated netlists, each also"
	@echo "                on a netlist with one gate's test enable tied low"
	@echo "make check-equivalence-lp check-xprop-lp check-scan-lp check-hold-area-lp check-flat-timing-lp"
	@echo "     check-fill-timing-lp check-floorplan-lp check-spares-lp check-gating-lp"
	@echo "                the own checks at the low-power derivative levels"
	@echo "make check-equivalence-compact check-xprop-compact check-scan-compact check-hold-area-compact"
	@echo "     check-flat-timing-compact check-fill-timing-compact check-floorplan-compact check-spares-compact"
	@echo "     check-gating-compact"
	@echo "                the own checks at the compact derivative levels (COMPACT_CHECK_STAGE=placed for"
	@echo "                the placed layouts)"
	@echo "make low-power-record  measured power of the derivative beside the kit-update ECO's"
	@echo "                (runs/low_power_measured.txt); low-power-record-case its bad inputs"
	@echo "make cores-case the thread pool that tool runs wait on, with dummy jobs, and a pool"
	@echo "                that never waits, which the case must catch"
	@echo "make signoff    every level to GDS, the sign-off command at each and the own checks (outside CI)"

vectors:
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/gen_vectors.py

# dummy jobs on a pool of four threads, where at most four may be held at once and a
# failing job's status must come through; then a pool that never waits, which the case
# must catch
CORES_CASE := build/cores_case
cores-case:
	@mkdir -p $(CORES_CASE)
	@bash tests/cores_budget.sh flow/cores.sh $(CORES_CASE)/pool > $(CORES_CASE)/pool.log 2>&1 \
		|| { cat $(CORES_CASE)/pool.log; echo "FAIL case cores: see $(CORES_CASE)/pool.log"; exit 1; }
	@sed 's/^/PASS case cores: /' $(CORES_CASE)/pool.log
	@if bash tests/cores_budget.sh tests/cases/cores_no_wait.sh $(CORES_CASE)/no_wait > $(CORES_CASE)/no_wait.log 2>&1; then \
		echo "FAIL case cores_no_wait: the case passed"; exit 1; \
	fi; \
	grep -m 1 '^FAIL cores: .* held at once, over the pool' $(CORES_CASE)/no_wait.log \
		| sed 's/^FAIL cores: /PASS case cores_no_wait: /' | grep . \
		|| { echo "FAIL case cores_no_wait: failed, but not on the threads held (see $(CORES_CASE)/no_wait.log)"; exit 1; }

# Sign-off shares its -j threads between its tool runs, and by default takes every
# core, which would hold the whole pool. At 4 each tool run still gets the threads that
# it asks for, since none asks more, and fewer run side by side. Its own scheduler may
# start a run of four threads while one is free, so it can briefly use three more.
SIGNOFF_THREADS := 4
signoff_run = $(call threads,$(SIGNOFF_THREADS)) signoff run -j $(SIGNOFF_THREADS)

signoff-threads:
	@echo $(SIGNOFF_THREADS)

# the three levels with their own RTL side by side, each one's output kept together
test: metal-eco-src
	$(MAKE) --no-print-directory -j 3 -O test-top test-engine test-top-metal-eco

test-top:
	$(signoff_run) signoff/rrf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-test/rrf_top

test-engine:
	$(signoff_run) signoff/rrf_engine.toml --only lock,design,bench,coverage --out build/signoff-test/rrf_engine

# the metal ECO level is timed on the updated kit, which the sign-off configuration names
test-top-metal-eco: metal-eco-src kit
	$(signoff_run) signoff/rrf_top_metal_eco.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff-test/rrf_top_metal_eco

clean:
	rm -rf build/*

ci-flow: place-engine views-engine place-top

early: $(ENGINE_PLACED_DEF) $(TOP_PLACED_DEF) views-engine
	$(signoff_run) signoff/rrf_engine.toml --early $(ENGINE_PLACED_DEF) --out build/signoff-early/rrf_engine
	$(signoff_run) signoff/rrf_top.toml --early $(TOP_PLACED_DEF) --out build/signoff-early/rrf_top

# the README's layout picture, from the top's merged GDS
doc/layout.png: $(TOP_GDS) flow/readme_picture.py
	$(call threads,1) $${PYTHON_EXE:-python3} flow/readme_picture.py $(TOP_GDS) $@ > build/readme_picture.log 2>&1 || { cat build/readme_picture.log; exit 1; }

# the low-power derivative's top, from its filled GDS
doc/layout_lp.png: $(TOP_LP_GDS) flow/readme_picture.py
	$(call threads,1) $${PYTHON_EXE:-python3} flow/readme_picture.py $(TOP_LP_GDS) $@ > build/readme_picture_lp.log 2>&1 \
		|| { cat build/readme_picture_lp.log; exit 1; }

# the compact derivative's top, from its filled GDS
doc/layout_compact.png: $(TOP_COMPACT_GDS) flow/readme_picture.py
	$(call threads,1) $${PYTHON_EXE:-python3} flow/readme_picture.py $(TOP_COMPACT_GDS) $@ > build/readme_picture_compact.log 2>&1 \
		|| { cat build/readme_picture_compact.log; exit 1; }

picture: doc/layout.png doc/layout_lp.png doc/layout_compact.png

# sign-off of every level: the frozen design, the kit-update ECO, the metal-only ECO
# of the top, the low-power and the compact derivatives, each rebuilt to GDS, the
# sign-off command at all nine levels, then the own checks on the routed layouts of
# each. A step starts once the steps that it needs have passed, a few at a time
# (checks/signoff_steps.sh); the compact top's sign-off needs only that its partition's
# has ended, so that it still runs while the partition's is open or fails (its levels
# check then fails); a step that is open, with all its misses in
# signoff/pending, counts as not passed, and the target fails at the end if any step
# did not pass. The steps' tool runs wait for their threads in the machine's pool,
# which bounds the threads running at once.
SIGNOFF_BUILD := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_CHECKS := check-floorplan check-equivalence check-xprop check-scan check-hold-area check-flat-timing check-cases
SIGNOFF_ECO_CHECKS := check-equivalence check-xprop check-scan check-hold-area check-flat-timing
SIGNOFF_LP_CHECKS := $(SIGNOFF_ECO_CHECKS)
SIGNOFF_COMPACT_CHECKS := $(SIGNOFF_ECO_CHECKS)
SIGNOFF_STEPS := \
	layout-engine::signoff-layout-engine \
	kit::kit \
	signoff-engine:layout-engine:signoff-engine \
	layout-top:layout-engine:signoff-layout-top \
	eco-engine:layout-engine,kit:eco-engine \
	eco-views:eco-engine:eco-views \
	signoff-top:layout-top,signoff-engine:signoff-top \
	eco-fill-engine:eco-engine,layout-top:eco-fill-engine \
	signoff-engine-eco:eco-fill-engine:signoff-engine-eco \
	eco-top:eco-views,layout-top:eco-top \
	eco-fill-top:eco-top,eco-fill-engine:eco-fill-top \
	signoff-top-eco:eco-fill-top,signoff-engine-eco:signoff-top-eco \
	fill-extract-case:eco-engine:fill-extract-case \
	check-fill-timing:eco-fill-top,check-parasitics-eco:check-fill-timing \
	check-parasitics:layout-top:check-parasitics \
	$(foreach check,$(SIGNOFF_CHECKS),$(check):check-parasitics:$(check)) \
	check-kit-cases:kit:check-kit-cases \
	eco-check:eco-top:eco-check \
	eco-changes-case:kit:eco-changes-case \
	handoff-manifest-case::handoff-manifest-case \
	spare-checks-case::spare-checks-case \
	scan-gates-case::scan-gates-case \
	scan-gates-flush-case::scan-gates-flush-case \
	check-parasitics-eco:eco-top:check-parasitics-eco \
	$(foreach check,$(SIGNOFF_ECO_CHECKS),$(check)-eco:check-parasitics-eco:$(check)-eco) \
	metal-eco:eco-top,eco-fill-top:metal-eco \
	metal-eco-case:eco-top:metal-eco-case \
	metal-refill-case:metal-eco:metal-refill-case \
	signoff-top-metal-eco:metal-eco,signoff-engine-eco:signoff-top-metal-eco \
	check-parasitics-metal:metal-eco:check-parasitics-metal \
	$(foreach check,$(SIGNOFF_ECO_CHECKS),$(check)-metal:check-parasitics-metal:$(check)-metal) \
	check-fill-timing-metal:metal-eco,check-parasitics-metal:check-fill-timing-metal \
	metal-eco-masks:metal-eco,eco-fill-top:metal-eco-masks \
	mask-compare-case:eco-fill-top:mask-compare-case \
	layout-lp-engine:kit:signoff-layout-lp-engine \
	layout-lp-top:layout-lp-engine:lp-top \
	lp-fill-engine:layout-lp-top:lp-fill-engine \
	lp-fill-top:lp-fill-engine:lp-fill-top \
	signoff-engine-lp:lp-fill-engine,eco-engine:signoff-engine-lp \
	signoff-top-lp:lp-fill-top,signoff-engine-lp,metal-eco:signoff-top-lp \
	check-released-floorplan:metal-eco,eco-engine:check-released-floorplan \
	check-parasitics-lp:layout-lp-top:check-parasitics-lp \
	$(foreach check,$(SIGNOFF_LP_CHECKS),$(check)-lp:check-parasitics-lp:$(check)-lp) \
	check-fill-timing-lp:lp-fill-top,check-parasitics-lp:check-fill-timing-lp \
	check-floorplan-lp:layout-lp-top:check-floorplan-lp \
	check-spares-lp:layout-lp-top:check-spares-lp \
	check-gating-lp:check-parasitics-lp:check-gating-lp \
	check-gating-lp-case:check-parasitics-lp:check-gating-lp-case \
	check-equivalence-lp-case:layout-lp-engine:check-equivalence-lp-case \
	lp-gate-count-case:layout-lp-engine:lp-gate-count-case \
	low-power-record:signoff-engine-eco,signoff-top-eco,signoff-engine-lp,signoff-top-lp:low-power-record \
	low-power-record-case::low-power-record-case \
	layout-compact-engine:kit:signoff-layout-compact-engine \
	layout-compact-top:layout-compact-engine:compact-top \
	compact-fill-engine:layout-compact-top:compact-fill-engine \
	compact-fill-top:compact-fill-engine:compact-fill-top \
	signoff-engine-compact:compact-fill-engine,layout-lp-engine:signoff-engine-compact \
	signoff-top-compact:compact-fill-top,signoff-engine-compact~,layout-lp-top:signoff-top-compact \
	check-parasitics-compact:layout-compact-top:check-parasitics-compact \
	$(foreach check,$(SIGNOFF_COMPACT_CHECKS),$(check)-compact:check-parasitics-compact:$(check)-compact) \
	check-fill-timing-compact:compact-fill-top,check-parasitics-compact:check-fill-timing-compact \
	check-floorplan-compact:layout-compact-top:check-floorplan-compact \
	check-spares-compact:layout-compact-top:check-spares-compact \
	check-gating-compact:check-parasitics-compact:check-gating-compact \
	check-gating-compact-case:check-parasitics-compact:check-gating-compact-case \
	check-equivalence-compact-case:layout-compact-engine:check-equivalence-compact-case

signoff-layout-engine: gds-engine views-engine
signoff-layout-lp-engine: lp-engine lp-views
signoff-layout-compact-engine: compact-engine compact-views
signoff-layout-top: gds-top

define signoff_level
	@mkdir -p $(SIGNOFF_BUILD)
	$(signoff_run) signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$(1) | tee $(SIGNOFF_BUILD)/$(1).txt; \
	test "$${PIPESTATUS[0]}" = 0 && grep -qE '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_BUILD)/$(1).txt
endef

signoff-engine:
	$(call signoff_level,rrf_engine)

# the top's levels check reads the partition's run in $(SIGNOFF_BUILD)/rrf_engine
signoff-top:
	$(call signoff_level,rrf_top)

signoff-engine-eco:
	$(call signoff_level,rrf_engine_eco)

signoff-top-eco:
	$(call signoff_level,rrf_top_eco)

signoff-top-metal-eco:
	$(call signoff_level,rrf_top_metal_eco)

signoff-engine-lp:
	$(call signoff_level,rrf_engine_lp)

signoff-top-lp:
	$(call signoff_level,rrf_top_lp)

# the frozen checks start from the low-power levels' final layouts
signoff-engine-compact:
	$(call signoff_level,rrf_engine_compact)

signoff-top-compact:
	$(call signoff_level,rrf_top_compact)

signoff:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_MAKE_FLAGS="CHECK_STAGE=routed CHECK_BUILD=$(SIGNOFF_BUILD)/checks" \
	bash checks/signoff_steps.sh $(SIGNOFF_BUILD) $(SIGNOFF_STEPS)
