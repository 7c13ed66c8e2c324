OWN_CHECKS := build/own_checks

# FLAT TIMING
# Each level's final netlist, and the per-corner SPEF that signoff extracts
# into build/signoff/NAME/parasitics ({corner} is SS or FF).
FLAT_TOP_NETLIST ?= build/top/results/asap7/adt_top/base/6_final.v
FLAT_TILE_NETLIST ?= build/tile/results/asap7/adt_tile/base/6_final.v
FLAT_TOP_SPEF ?= build/signoff/adt_top/parasitics/{corner}.spef
FLAT_TILE_SPEF ?= build/signoff/adt_tile/parasitics/{corner}.spef
FLAT_JOBS ?= 3

# SLVT SHARE
SLVT_TILE_DB ?= build/tile/results/asap7/adt_tile/base/6_final.odb
SLVT_TOP_DB ?= build/top/results/asap7/adt_top/base/6_final.odb

.PHONY: flat-timing slvt-check

flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
		--top-spef '$(FLAT_TOP_SPEF)' --tile-spef '$(FLAT_TILE_SPEF)' \
		--jobs $(FLAT_JOBS) --out $(OWN_CHECKS)/flat_timing

slvt-check:
	openroad -no_init -exit -python scripts/check_slvt.py --tile $(SLVT_TILE_DB) --top $(SLVT_TOP_DB)
