SHELL := /bin/bash
export TMPDIR ?= /tmp

include flow/tile/tile.mk
include flow/top/top.mk

.PHONY: all test ci model-check reset-paths reset-paths-fault formal formal-fault metal-rules-fault bench mutants coverage tile-views-early top-early signoff signoff-tile signoff-top own-checks metal-rules handoff views clean

all: signoff

views: handoff

# CHECKS ON EVERY LANDING
test: ci

ci: model-check reset-paths reset-paths-fault formal formal-fault metal-rules-fault bench coverage mutants tile-check tile-early top-early

model-check:
	python3 model/test_adt_model.py
	python3 model/gen_cases.py --out build/ci/cases > /dev/null
	diff -r build/ci/cases tests/cases
	python3 scripts/bump_sources.py --check signoff/adt_top_bumps.toml

# RESET PATHS
# No flop without reset, clock-gate enable or SRAM input may take the core
# reset through logic, since it is asserted asynchronously. The check must
# fail on a register file whose write strobe takes the reset again.
reset-paths:
	python3 scripts/check_reset_paths.py

RESET_FAULT := build/reset_paths/fault
reset-paths-fault:
	rm -rf $(RESET_FAULT) && mkdir -p $(RESET_FAULT)
	sed 's/assign register_write = execute_q/assign register_write = rst_n \&\& execute_q/' rtl/top/adt_regfile.sv \
		> $(RESET_FAULT)/adt_regfile.sv
	! cmp -s rtl/top/adt_regfile.sv $(RESET_FAULT)/adt_regfile.sv
	python3 scripts/check_reset_paths.py --rtl $(RESET_FAULT)/adt_regfile.sv > $(RESET_FAULT)/check.log; test $$? -eq 1
	grep -q 'clock gate u_control.u_regfile.u_requant1_gate: enable .* takes the core reset' $(RESET_FAULT)/check.log

# PROOFS
# The proof must fail (sby's status 2, a failed assertion; an error or an
# undecided proof is not enough) on a copy of the event input whose ready
# register ignores the reset.
formal:
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/ev_ready_reset ev_ready_reset.sby

FORMAL_FAULT := build/formal/fault
formal-fault:
	rm -rf $(FORMAL_FAULT) && mkdir -p $(FORMAL_FAULT)
	sed "s/ready_reg      <= 1'b0;/ready_reg      <= ready_next;/" rtl/top/adt_event_input.sv > $(FORMAL_FAULT)/adt_event_input.sv
	! cmp -s rtl/top/adt_event_input.sv $(FORMAL_FAULT)/adt_event_input.sv
	cp tests/formal/icg_model.sv tests/formal/ev_ready_reset.sv $(FORMAL_FAULT)/
	sed -e 's#^\.\./\.\./rtl/top/adt_event_input.sv#adt_event_input.sv#' -e 's#^\.\./\.\./#$(CURDIR)/#' \
		tests/formal/ev_ready_reset.sby > $(FORMAL_FAULT)/ev_ready_reset.sby
	cd $(FORMAL_FAULT) && { sby -f -d run ev_ready_reset.sby; test $$? -eq 2; }

# METAL RULES
# The own check of M2 to M7 spacing and bends over a whole GDS must pass
# drawn cases at each rule's limit, fail each case 1 nm inside it with one
# marker, and stop on a missing GDS or layer.
metal-rules-fault:
	python3 tests/metal_rules/test_metal_rules.py build/metal_rules/fault

bench:
	signoff run signoff/adt_top.toml --only lock,design,bench --out build/ci/top_bench

mutants:
	signoff run signoff/adt_top.toml --only mutants --out build/ci/top_mutants

coverage:
	signoff run signoff/adt_top.toml --only coverage --out build/ci/top_coverage

# The top is synthesized for its early check against views of the placed
# tile, in a build folder of its own, since CI does not route the tile. The
# top's flow reads the tile's view at SS and at FF, each written in a
# session of its own.
CI_TILE_VIEWS := $(CURDIR)/build/ci/tile_views
CI_TOP_WORK := $(CURDIR)/build/ci/top

tile-views-early: tile-place
	TILE_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TILE_VIEWS=$(CI_TILE_VIEWS) \
	TILE_NOTCH_WIDTH=$(TILE_NOTCH_WIDTH) TILE_NOTCH_DEPTH=$(TILE_NOTCH_DEPTH) \
		openroad -no_init -exit flow/scripts/tile_abstract.tcl
	TILE_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TILE_VIEWS=$(CI_TILE_VIEWS) TILE_CORNER=SS \
		openroad -no_init -threads $(TILE_CORES) -exit flow/scripts/tile_liberty.tcl
	TILE_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TILE_VIEWS=$(CI_TILE_VIEWS) TILE_CORNER=FF \
		openroad -no_init -threads $(TILE_CORES) -exit flow/scripts/tile_liberty.tcl

top-early: tile-views-early
	$(MAKE) top-synth TOP_WORK=$(CI_TOP_WORK) TOP_TILE_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/adt_top.toml --early $(CI_TOP_WORK)/results/asap7/adt_top/base/1_2_yosys.v \
		--out build/ci/top_early

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each, and
# the project's own checks.
include flow/signoff.mk

T := build/tile/results/asap7/adt_tile/base
SRAM_MODELS := $(foreach sram,fakeram_256x128 fakeram7_128x64 fakeram7_256x32,--model rtl/models/$(sram).sv)

signoff: signoff-tile signoff-top own-checks

signoff-tile: tile-views
	signoff run signoff/adt_tile.toml

signoff-top: signoff-tile top-views
	signoff run signoff/adt_top.toml

own-checks: signoff-top
	CHECK_LEVEL=tile CHECK_RESULTS=$(TILE_RESULTS) CHECK_CONFIG=flow/tile/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl
	openroad -no_init -exit -python scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/3_place.odb \
		--fences "$(TOP_FENCES)"
	openroad -no_init -exit -python scripts/check_l_overlap.py --odb $(TOP_RESULTS)/6_final.odb
	$(MAKE) slvt-check flat-timing
	python3 scripts/scan_shift.py --netlist $(T)/6_final.v --chains $(TILE_VIEWS)/adt_tile.chains --top adt_tile \
		--work build/own_checks/scan_tile --threads 4
	python3 scripts/scan_shift.py --netlist $(TOP_RESULTS)/6_final.v --netlist $(T)/6_final.v $(SRAM_MODELS) \
		--chains $(TOP_VIEWS)/adt_top.chains --top adt_top --work build/own_checks/scan_top --threads 4
	python3 scripts/four_state.py --netlist $(T)/6_final.v --top adt_tile --work build/own_checks/four_state_tile
	python3 scripts/four_state.py --netlist $(TOP_RESULTS)/6_final.v --netlist $(T)/6_final.v $(SRAM_MODELS) \
		--top adt_top --work build/own_checks/four_state_top
	openroad -no_init -exit -python scripts/check_spine_cuts.py --odb $(TOP_RESULTS)/6_final.odb \
		--adjustments "$$(sed -n 's/^set ::top_grt_adjustments {\(.*\)}$$/\1/p' flow/scripts/top_grt_layers.tcl)"
	$(MAKE) metal-rules

# The ASAP7 design rule manual's spacing and bend rules of M2 to M7 on the
# whole of each GDS, which the sign-off command's drc reads in windows only.
metal-rules: tile-views top-views
	python3 scripts/check_metal_rules.py --gds $(T)/6_final.gds --top adt_tile --layers "M2 M3 M4 M5 M6" \
		--work build/own_checks/metal_tile --jobs 8
	python3 scripts/check_metal_rules.py --gds $(TOP_RESULTS)/6_final.gds --top adt_top --work build/own_checks/metal_top --jobs 8

# HAND-OFF
# Every view that chip integration takes, gathered in one folder.
HANDOFF := build/handoff

handoff: tile-views top-views
	mkdir -p $(HANDOFF)/adt_tile $(HANDOFF)/adt_top
	cp $(T)/6_final.gds $(T)/6_final.v $(T)/6_final.spef $(HANDOFF)/adt_tile/
	cp $(TILE_VIEWS)/adt_tile.lef $(TILE_VIEWS)/adt_tile.chains $(TILE_VIEWS)/adt_tile_*.lib $(HANDOFF)/adt_tile/
	cp constraints/adt_tile*.sdc $(HANDOFF)/adt_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/adt_top/
	cp $(TOP_VIEW_FILES) $(HANDOFF)/adt_top/
	cp constraints/adt_top*.sdc $(HANDOFF)/adt_top/

clean: tile-clean top-clean
	rm -rf build/ci build/signoff
