SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3

include tools/flow.mk
include tools/checks.mk
include model/model.mk

.PHONY: help test vectors ci-flow early clean picture

help:
	@echo "make test       sign-off of design, bench and mutants (what CI runs first)"
	@echo "make vectors    regenerate tb/vectors from the reference model"
	@echo "make model      run the Murphi models (outside CI)"
	@echo "make ci-flow    both levels synthesized and placed at full size"
	@echo "make early      constraints of both placed levels ('signoff run --early')"
	@echo "make ci-route   both levels through detailed routing"
	@echo "make check-equivalence check-xprop check-scan check-hold-area check-flat-timing"
	@echo "                the project's own checks (CHECK_STAGE=routed for routed layouts)"
	@echo "make check-cases  each own check on its bad input, where it must fail"

vectors:
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/gen_vectors.py

test:
	signoff run signoff/rrf_top.toml --only lock,design,bench,mutants --out build/signoff-test/rrf_top
	signoff run signoff/rrf_engine.toml --only lock,design,bench --out build/signoff-test/rrf_engine

clean:
	rm -rf build/*

ci-flow: place-engine views-engine place-top

early: $(ENGINE_PLACED_DEF) $(TOP_PLACED_DEF) views-engine
	signoff run signoff/rrf_engine.toml --early $(ENGINE_PLACED_DEF) --out build/signoff-early/rrf_engine
	signoff run signoff/rrf_top.toml --early $(TOP_PLACED_DEF) --out build/signoff-early/rrf_top

# the README's layout picture, from the top's last layout
PICTURE_DEF ?= $(TOP_PLACED_DEF)
doc/layout.png: flow/readme_picture.tcl
	FLOW_LEVEL=rrf_top FLOW_BUILD=$(TOP_DIR) FLOW_ENGINE_VIEWS=$(ENGINE_VIEWS) PICTURE_DEF=$(PICTURE_DEF) PICTURE_OUT=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/readme_picture.tcl > build/readme_picture.log 2>&1

picture: doc/layout.png
