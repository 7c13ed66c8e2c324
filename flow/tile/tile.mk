FLOW_HOME ?= /opt/orfs/flow
TILE_CORES ?= 8
TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/adt_tile/base
TILE_VIEWS := $(TILE_WORK)/views
TILE_NOTCH_WIDTH := $(shell sed -n 's/^export TILE_NOTCH_WIDTH = //p' flow/tile/config.mk)
TILE_NOTCH_DEPTH := $(shell sed -n 's/^export TILE_NOTCH_DEPTH = //p' flow/tile/config.mk)

# The platform's list of barred cells is repeated here, because a list given
# to make replaces it. DFFHQx4 is barred so that every flop maps to DFFHQNx1,
# which the scan swap expects.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow runs its steps in order only without a job server, so a
# parallel make of ours must not hand it one.
TILE_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(TILE_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-view-files
.PHONY: tile-check tile-early tile-image tile-route-image tile-clean

# STAGES
# Each stage runs only when the content of its inputs changed, not their
# dates: scripts/stage.py keeps a hash of them, and a stage's hash counts
# among the next stage's inputs.
TILE_STAMPS := $(TILE_WORK)/stamps
tile_stage = scripts/stage.py --stamp $(TILE_STAMPS)/$(1).sha --words "$(TILE_DONT_USE)" $(TILE_CORES) \
	--inputs $(2) --outputs $(addprefix $(TILE_RESULTS)/,$(3)) --

tile-synth:
	$(call tile_stage,synth,rtl/common/*.sv rtl/tile/*.sv flow/tile/config.mk constraints/adt_tile.sdc,\
		1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) $(TILE_FLOW) synth
	flow/scripts/tile_cells.py $(TILE_RESULTS)/1_2_yosys.v

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,$(TILE_STAMPS)/synth.sha flow/tile/pins.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl \
		flow/scripts/scan_swap.tcl,2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
		2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc) $(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(call tile_stage,place,$(TILE_STAMPS)/floorplan.sha flow/tile/global_place.tcl flow/tile/connect_supplies.tcl \
		flow/scripts/scan_stitch.tcl flow/scripts/scan_chains.tcl,3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
		3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc 3_6_place_repair_timing.odb) \
		bash -c '$(TILE_FLOW) place && $(TILE_FLOW) place_repair_timing'

# From the tree on, each stage runs the flow's do- targets, which go by no
# dates: a current stage touches its outputs, and the flow's own make would
# then find every later step out of date and run it again.
tile-cts: tile-place
	$(call tile_stage,cts,$(TILE_STAMPS)/place.sha flow/tile/pre_cts.tcl flow/tile/post_cts.tcl,\
		4_1_cts.odb 4_cts.odb 4_cts.sdc) $(TILE_FLOW) do-cts

tile-grt: tile-cts
	$(call tile_stage,grt,$(TILE_STAMPS)/cts.sha,5_1_grt.odb 5_1_grt.sdc route.guide) $(TILE_FLOW) do-grt

tile-route: tile-grt
	$(call tile_stage,route,$(TILE_STAMPS)/grt.sha,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc) \
		$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final: tile-route
	$(call tile_stage,final,$(TILE_STAMPS)/route.sha,6_1_fill.odb 6_1_fill.sdc \
		6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds) \
		$(TILE_FLOW) do-finish do-gds

# VIEWS
# Each view is rebuilt only when the routed tile or its own script changes.
TILE_FINAL := $(TILE_RESULTS)/6_final.odb
TILE_VIEW_FILES := $(TILE_VIEWS)/adt_tile.lef $(TILE_VIEWS)/adt_tile.chains \
                   $(foreach corner,ss tt ff,$(TILE_VIEWS)/adt_tile_$(corner).lib)

tile-views: tile-final
	$(MAKE) -f flow/tile/tile.mk tile-view-files

tile-view-files: $(TILE_VIEW_FILES)

$(TILE_VIEWS)/adt_tile.lef: $(TILE_FINAL) flow/scripts/tile_abstract.tcl flow/scripts/tile_lef_outline.py
	TILE_DB=$(TILE_FINAL) TILE_VIEWS=$(TILE_VIEWS) \
	TILE_NOTCH_WIDTH=$(TILE_NOTCH_WIDTH) TILE_NOTCH_DEPTH=$(TILE_NOTCH_DEPTH) \
		openroad -no_init -exit flow/scripts/tile_abstract.tcl

# One corner a session, each from the routed tile and its extracted parasitics
$(TILE_VIEWS)/adt_tile_%.lib: $(TILE_FINAL) $(TILE_RESULTS)/6_final.spef flow/scripts/tile_liberty.tcl \
		constraints/adt_tile_view.sdc constraints/adt_tile.sdc
	TILE_DB=$(TILE_FINAL) TILE_SPEF=$(TILE_RESULTS)/6_final.spef TILE_VIEWS=$(TILE_VIEWS) \
	TILE_CORNER=$(shell echo $* | tr a-z A-Z) \
		openroad -no_init -threads $(TILE_CORES) -exit flow/scripts/tile_liberty.tcl

$(TILE_VIEWS)/adt_tile.chains: $(TILE_FINAL) flow/scripts/scan_chains.tcl
	mkdir -p $(TILE_VIEWS)
	SCAN_DB=$(TILE_FINAL) SCAN_CHAIN_FILE=$@ openroad -no_init -exit flow/scripts/scan_chains.tcl

tile-check: tile-place
	CHECK_LEVEL=tile CHECK_RESULTS=$(TILE_RESULTS) CHECK_CONFIG=flow/tile/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/adt_tile.toml --early $(TILE_RESULTS)/3_6_place_repair_timing.odb \
		--out build/signoff_early_tile

tile-image: tile-place
	echo "read_db $(TILE_RESULTS)/3_6_place_repair_timing.odb; write_def $(TILE_WORK)/placed.def" | \
		openroad -no_init -exit
	klayout -zz -r flow/scripts/tile_image.py -rd def_file=$(TILE_WORK)/placed.def \
		-rd image_file=runs/img/tile_place_01.png

tile-route-image: tile-final
	klayout -zz -r flow/scripts/tile_image.py -rd def_file=$(TILE_RESULTS)/6_final.def \
		-rd image_file=runs/img/tile_route_01.png

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_VIEWS)
