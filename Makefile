SHELL := /bin/bash
export TMPDIR ?= /tmp

include flow/tile/tile.mk
include flow/top/top.mk

.PHONY: all test ci model-check bench mutants coverage tile-views-early top-early signoff signoff-tile signoff-top views clean

all: signoff

views: tile-views

# CHECKS ON EVERY LANDING
test: ci

ci: model-check bench coverage mutants tile-check tile-early top-early

model-check:
	python3 model/test_adt_model.py
	python3 model/gen_cases.py --out build/ci/cases > /dev/null
	diff -r build/ci/cases tests/cases

bench:
	signoff run signoff/adt_top.toml --only lock,design,bench --out build/ci/top_bench

mutants:
	signoff run signoff/adt_top.toml --only mutants --out build/ci/top_mutants

coverage:
	signoff run signoff/adt_top.toml --only coverage --out build/ci/top_coverage

# The top is synthesized for its early check against views of the placed
# tile, in a build folder of its own, since CI does not route the tile.
CI_TILE_VIEWS := $(CURDIR)/build/ci/tile_views
CI_TOP_WORK := $(CURDIR)/build/ci/top

tile-views-early: tile-place
	TILE_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TILE_VIEWS=$(CI_TILE_VIEWS) \
	TILE_NOTCH_WIDTH=$(TILE_NOTCH_WIDTH) TILE_NOTCH_DEPTH=$(TILE_NOTCH_DEPTH) \
		openroad -no_init -exit flow/scripts/tile_abstract.tcl
	TILE_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TILE_VIEWS=$(CI_TILE_VIEWS) TILE_CORNER=SS \
		openroad -no_init -threads $(TILE_CORES) -exit flow/scripts/tile_liberty.tcl

top-early: tile-views-early
	$(MAKE) top-synth TOP_WORK=$(CI_TOP_WORK) TOP_TILE_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/adt_top.toml --early $(CI_TOP_WORK)/results/asap7/adt_top/base/1_2_yosys.v \
		--out build/ci/top_early

# SIGN-OFF
signoff: signoff-tile signoff-top

signoff-tile: tile-views
	signoff run signoff/adt_tile.toml

signoff-top: signoff-tile top-place
	signoff run signoff/adt_top.toml

clean: tile-clean top-clean
	rm -rf build/ci build/signoff
