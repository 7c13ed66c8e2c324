FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
TOP_WORK := $(CURDIR)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/adt_top/base

# The tile's own LEF and Liberty, as the tile's flow writes them.
TOP_TILE_VIEWS ?= $(CURDIR)/build/tile/views

# The platform's list of barred cells is repeated, because a list given to
# make replaces it. DFFHQx4 is barred so that every flop maps to DFFHQNx1,
# which the scan swap expects.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The tile's LEF describes its L with OVERLAP shapes, and the kit's
# technology LEF has that layer only as a comment. OpenDB drops every
# obstruction of a macro that names a missing layer, so the flow reads a
# copy of the technology LEF with the layer in.
TOP_TECH_LEF := $(TOP_WORK)/views/asap7_tech_overlap.lef

$(TOP_TECH_LEF): $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	mkdir -p $(dir $@)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' \
		-e 's/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

# The flow runs its steps in order only without a job server, so a
# parallel make of ours must not hand it one.
TOP_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	TECH_LEF=$(TOP_TECH_LEF) \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(TOP_CORES) \
	TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# The floorplan's own sizes, from the flow's configuration, for the scripts
# that run outside the flow. The tile's size comes from its LEF.
TOP_GEOMETRY = $(foreach name,SPINE_HEIGHT CHANNEL_WIDTH DIE_MARGIN,\
	$(name)=$$(sed -n 's/^export $(name) = //p' flow/top/config.mk))

# The fence table, which spans several lines of the configuration.
TOP_FENCES := $(shell sed -n '/^export TOP_FENCES/,/[^\\]$$/p' flow/top/config.mk | \
	sed -e 's/^export TOP_FENCES = //' -e 's/\\$$//')

.PHONY: top-synth top-floorplan top-global-place top-stitch top-place top-cuts top-check top-overlap-fault top-picture top-clean

top-synth: $(TOP_TECH_LEF) $(TOP_TILE_VIEWS)/adt_tile.lef
	$(TOP_FLOW) synth
	flow/scripts/top_cells.py $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-global-place: top-floorplan
	$(TOP_FLOW) $(TOP_RESULTS)/3_4_place_resized.odb

# SCAN CHAINS
# The chains are stitched by placement between global placement and
# legalization, and traced again from the finished layout for the hand-off.
TOP_TILE_CHAINS = $(abspath $(TOP_TILE_VIEWS))/adt_tile.chains

top-stitch: top-global-place
	TOP_RESULTS=$(TOP_RESULTS) ADT_ROOT=$(CURDIR) TILE_CHAINS=$(TOP_TILE_CHAINS) \
		openroad -no_init -exit flow/scripts/top_scan_step.tcl

# Legalization is the project's own step (flow/scripts/top_detail_place.tcl),
# since the flow's stops on the tiles' bounding boxes.
top-place: top-stitch
	TOP_RESULTS=$(TOP_RESULTS) openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/top_detail_place.tcl

top-cuts: top-place
	$(TOP_GEOMETRY) TOP_RESULTS=$(TOP_RESULTS) ADT_ROOT=$(CURDIR) \
		openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/top_spine_cuts.tcl

top-check: top-place
	openroad -no_init -exit -python scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/3_place.odb \
		--fences "$(TOP_FENCES)"
	openroad -no_init -exit -python scripts/check_l_overlap.py --odb $(TOP_RESULTS)/3_place.odb

# The overlap check must fail on a copy of the placed top with one cell moved
# into the upper rectangle of u_tile_0's L.
top-overlap-fault: top-place
	printf '%s\n' \
		'read_db $(TOP_RESULTS)/3_place.odb' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match DFFHQN* [[$$inst getMaster] getName]]} break }' \
		'set tile [[[ord::get_db_block] findInst u_tile_0] getBBox]' \
		'$$inst setPlacementStatus PLACED' \
		'$$inst setLocation [expr {[$$tile xMax] - 20000}] [expr {[$$tile yMax] - 10000}]' \
		'write_db $(TOP_WORK)/l_overlap_fault.odb' | openroad -no_init -exit
	! openroad -no_init -exit -python scripts/check_l_overlap.py --odb $(TOP_WORK)/l_overlap_fault.odb

top-picture: top-place
	openroad -no_init -exit -python flow/scripts/top_picture.py --odb $(TOP_RESULTS)/3_place.odb \
		--png runs/img/top_place_02.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
