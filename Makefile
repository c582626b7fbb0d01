# Ascidian-VCP build

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_THREADS ?= 4
export NUM_THREADS

BUILD := build

.PHONY: all test cases check-cases model-test bench-rtl signoff-early signoff-function ci clean

all: tile-place top-place

include flow/tile.mk
include flow/top.mk

# Reference model
model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# Sign-off on sources
signoff-function:
	signoff run signoff/vcp_tile.toml --only lock,design,bench
	signoff run signoff/vcp_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*

# Both levels to GDS, then sign-off and the own scripts
# Every step runs even when one before it fails, and the target fails at the
# end if any did, so that one run shows every miss.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) tile-handoff || failed="$$failed tile-flow"; \
	$(MAKE) top-final || failed="$$failed top-flow"; \
	signoff run signoff/vcp_tile.toml --out $(BUILD)/signoff/vcp_tile || failed="$$failed signoff-tile"; \
	signoff run signoff/vcp_top.toml --out $(BUILD)/signoff/vcp_top || failed="$$failed signoff-top"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

include scripts/checks.mk
include scripts/signoff_scripts.mk

# Continuous integration: sources, tile flow through placement, early sign-off
.PHONY: ci ci-model ci-function ci-flow ci-top-early

ci:
	$(MAKE) -j3 --output-sync=target ci-model ci-function ci-flow
	$(MAKE) ci-top-early
	@echo "ci: all stages passed"

ci-model: model-test check-cases xcheck xcheck-fault own-checks-negative tile-vt-test

ci-function:
	signoff run signoff/vcp_tile.toml -j 6 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/vcp_top.toml -j 6 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top_function

ci-flow:
	$(MAKE) tile-place
	$(MAKE) tile-check tile-check-test tile-views
	$(MAKE) tile-faults
	signoff run signoff/vcp_tile.toml --early $(BUILD)/vcp_tile/3_place.odb --out $(BUILD)/signoff/ci_tile_early

# CI has the placed tile's views alone
ci-top-early:
	$(MAKE) top-synth TOP_PLAN_VIEWS=$(BUILD)/vcp_tile/views
	signoff run signoff/vcp_top.toml --early $(BUILD)/vcp_top/synth.v --out $(BUILD)/signoff/ci_top_early
