FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
TOP_CORES ?= 7
TOP_WORK ?= $(CURDIR)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/adt_top/base

# The tile's own LEF and Liberty, as the tile's flow writes them.
TOP_TILE_VIEWS ?= $(CURDIR)/build/tile/views
TOP_TILE_GDS ?= $(CURDIR)/build/tile/results/asap7/adt_tile/base/6_final.gds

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
	TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# Detailed routing, here and in the ECO, takes most of the top's run time
# (2 h 20 min at eight threads in round 5), so those two stages run on more
# threads than the others. The count is pinned, since the router's result
# follows it, and those stages' hashes count it.
TOP_ROUTE_CORES ?= 12
TOP_ROUTE_FLOW = $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES)

# The floorplan's own sizes, from the flow's configuration, for the scripts
# that run outside the flow. The tile's size comes from its LEF.
TOP_GEOMETRY = $(foreach name,SPINE_HEIGHT CHANNEL_WIDTH DIE_MARGIN,\
	$(name)=$$(sed -n 's/^export $(name) = //p' flow/top/config.mk))

# The fence table, which spans several lines of the configuration.
TOP_FENCES := $(shell sed -n '/^export TOP_FENCES/,/[^\\]$$/p' flow/top/config.mk | \
	sed -e 's/^export TOP_FENCES = //' -e 's/\\$$//')

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-grt top-route top-route-more top-fill top-eco top-final top-cuts top-check top-overlap-fault top-picture top-clean

# STAGES
# As at the tile, a stage runs only when the content of its inputs changed,
# and a stage's hash counts among the next stage's inputs. The tile's views
# and GDS are inputs of the top.
TOP_STAMPS := $(TOP_WORK)/stamps
top_stage = scripts/stage.py --stamp $(TOP_STAMPS)/$(1).sha --words "$(TOP_DONT_USE)" $(TOP_CORES) \
	--inputs $(2) --outputs $(addprefix $(TOP_RESULTS)/,$(3)) --
top_route_stage = scripts/stage.py --stamp $(TOP_STAMPS)/$(1).sha --words "$(TOP_DONT_USE)" $(TOP_CORES) \
	$(TOP_ROUTE_CORES) --inputs $(2) --outputs $(addprefix $(TOP_RESULTS)/,$(3)) --

top-synth: $(TOP_TECH_LEF) $(TOP_TILE_VIEWS)/adt_tile.lef
	$(call top_stage,synth,rtl/common/*.sv rtl/top/*.sv flow/top/config.mk constraints/adt_top.sdc \
		$(TOP_TILE_VIEWS)/adt_tile.lef $(TOP_TILE_VIEWS)/adt_tile_ss.lib flow/scripts/top_overlap.tcl,\
		1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) $(TOP_FLOW) synth
	flow/scripts/top_cells.py $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth.sha flow/scripts/top_die.tcl flow/scripts/top_geometry.tcl \
		flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/top_rows.tcl flow/scripts/top_pdn.tcl flow/scripts/top_spine_stacks.tcl \
		flow/scripts/top_stage_b.tcl flow/scripts/scan_swap.tcl flow/scripts/top_scan_swap.tcl,\
		2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
		2_floorplan.odb 2_floorplan.sdc) $(TOP_FLOW) floorplan

top-global-place: top-floorplan
	$(call top_stage,global_place,$(TOP_STAMPS)/floorplan.sha flow/scripts/top_gpl_l.tcl \
		flow/scripts/top_fences.tcl flow/scripts/top_gpl_release.tcl,\
		3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb) \
		$(TOP_FLOW) $(TOP_RESULTS)/3_4_place_resized.odb

# SCAN CHAINS AND LEGALIZATION
# The chains are stitched by placement between global placement and
# legalization, and traced again from the finished layout for the hand-off.
# Legalization is the project's own step (flow/scripts/top_detail_place.tcl),
# since the flow's stops on the tiles' bounding boxes.
TOP_TILE_CHAINS = $(abspath $(TOP_TILE_VIEWS))/adt_tile.chains

top-place: top-global-place
	$(call top_stage,place,$(TOP_STAMPS)/global_place.sha $(TOP_TILE_CHAINS) flow/scripts/top_scan_step.tcl \
		flow/scripts/top_scan_stitch.tcl flow/scripts/top_detail_place.tcl flow/scripts/top_place_check.tcl,\
		3_4_place_stitched.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc) \
		bash -c 'TOP_RESULTS=$(TOP_RESULTS) ADT_ROOT=$(CURDIR) TILE_CHAINS=$(TOP_TILE_CHAINS) \
			openroad -no_init -exit flow/scripts/top_scan_step.tcl && \
			TOP_RESULTS=$(TOP_RESULTS) openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/top_detail_place.tcl'

# The clock tree is a step of our own (flow/scripts/top_cts.tcl) in the
# flow's environment, and the flow's own steps follow from global route on.
top-cts: top-place
	$(call top_stage,cts,$(TOP_STAMPS)/place.sha flow/scripts/top_cts.tcl flow/scripts/top_pre_cts.tcl \
		flow/scripts/top_post_cts.tcl $(TOP_TILE_VIEWS)/adt_tile_ff.lib,4_1_cts.odb 4_cts.odb 4_cts.sdc) \
		$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts.tcl RUN_LOG_NAME_STEM=4_1_cts

# The flow's do- targets run a step without looking at the dates of the
# steps before it, which our own steps wrote.
# The global route stops the build when the clock trunk's guides stray more
# than 20 um from their nets' pins (scripts/check_clock_trunk.py): round 18
# routed the spine's clock net down to the south edge and back, which cost
# about 110 ps of skew at FF between the spine's halves and hundreds of
# hold misses, and a detailed route of more than two hours followed it.
# The trunk's nets are therefore routed alone first, in a session of their
# own (flow/scripts/top_grt_trunk.tcl), and the full route takes their
# routes from there.
# The flow's run target loses the script's exit status, so the stage checks
# that the database was written.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_STAMPS)/cts.sha flow/top/route.mk flow/scripts/top_grt.tcl flow/scripts/top_place_check.tcl \
		flow/scripts/top_grt_layers.tcl flow/scripts/top_grt_trunk.tcl scripts/check_clock_trunk.py,5_1_grt.odb 5_1_grt.sdc route.guide) \
		bash -c '$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_trunk.tcl RUN_LOG_NAME_STEM=5_1_grt_trunk && \
			test -s $(TOP_RESULTS)/5_1_grt_trunk.segs && \
			$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt.tcl RUN_LOG_NAME_STEM=5_1_grt && \
			test -s $(TOP_RESULTS)/5_1_grt.odb && \
			openroad -no_init -exit -python scripts/check_clock_trunk.py --odb $(TOP_RESULTS)/5_1_grt.odb \
				--guides $(TOP_RESULTS)/route.guide'

# Filler cells are placed by a step of our own (flow/scripts/top_fill.tcl),
# since the flow's ends with a placement check that the tiles' bounding boxes
# fail. It is a stage of its own, so that a change to it keeps the detailed
# route.
top-route: top-grt
	$(call top_route_stage,route,$(TOP_STAMPS)/grt.sha flow/scripts/top_drt_layers.tcl,5_2_route.odb) \
		bash -c '$(TOP_ROUTE_FLOW) do-5_2_route'

# The detailed route goes on from the routed database in a stage of its own
# (flow/scripts/top_drt_more.tcl), for TOP_DRT_MORE_ITER iterations, so
# that the first eight iterations are kept when the continuation changes.
# Before it goes on, the spine stacks of the straps in TOP_MEND_STACKS
# (tile-relative ranges, as in flow/scripts/top_pdn.tcl) are taken off, and
# so are the wires of every net that the first route's report names. With
# no iterations, the default, the routed database passes on unchanged: on
# round 22, eight iterations without the mend ended at 415 violations and
# ten with it at 1,896, against the 317 they started from
# (runs/top_route_14.rst, runs/top_route_15.rst).
TOP_DRT_MORE_ITER ?= 0
TOP_MEND_STACKS ?= {2 66.5 67.1} {3 1.5 2.1}
top-route-more: top-route
	scripts/stage.py --stamp $(TOP_STAMPS)/route_more.sha --words "$(TOP_DONT_USE)" $(TOP_CORES) \
		$(TOP_ROUTE_CORES) $(TOP_DRT_MORE_ITER) "$(TOP_MEND_STACKS)" \
		--inputs $(TOP_STAMPS)/route.sha flow/scripts/top_drt_more.tcl flow/scripts/top_drt_retry.tcl flow/scripts/top_drt_layers.tcl \
			flow/scripts/top_geometry.tcl \
		--outputs $(TOP_RESULTS)/5_2_route_more.odb -- \
		bash -c '$(TOP_ROUTE_FLOW) TOP_DRT_MORE_ITER=$(TOP_DRT_MORE_ITER) TOP_MEND_STACKS="$(TOP_MEND_STACKS)" \
			run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_drt_more.tcl RUN_LOG_NAME_STEM=5_2_route_more && \
			test -s $(TOP_RESULTS)/5_2_route_more.odb'

top-fill: top-route-more
	$(call top_stage,fill,$(TOP_STAMPS)/route_more.sha flow/scripts/top_fill.tcl \
		flow/scripts/top_place_check.tcl,5_3_fillcell.odb 5_route.odb 5_route.sdc) \
		bash -c '$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell && \
			test -s $(TOP_RESULTS)/5_3_fillcell.odb && $(TOP_FLOW) do-5_route do-5_route.sdc'

# The timing ECO on the routed top writes the database that the flow's
# final report and GDS start from. TOP_ECO=vt, the default, swaps cells
# between threshold flavours on the routed wires, so that nothing is routed
# again (flow/scripts/top_eco_vt.tcl). TOP_ECO=buffer first repairs slew,
# capacitance, the worst setup endpoint and hold by sizing and buffering,
# routes the touched nets again (flow/scripts/top_eco_buffer.tcl, with the
# retry of flow/scripts/top_drt_retry.tcl on pins without access points)
# and then swaps flavours on its result. TOP_ECO=repair is
# the older form of the buffer ECO, which extracts in the session that
# routes (flow/scripts/top_eco.tcl), and TOP_ECO=none passes the routed
# database on unchanged (flow/scripts/top_eco_none.tcl). The scripts count
# among the stage's inputs, so the ways keep apart.
# The ECOs read parasitics that a session of their own extracts first
# (flow/scripts/top_eco_extract.tcl), since an extraction rewrites the
# wires of the database that it runs on.
TOP_ECO ?= vt
ifeq ($(TOP_ECO),vt)
TOP_ECO_SCRIPT := flow/scripts/top_eco_vt.tcl
TOP_ECO_FIRST := $(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	test -s $(TOP_RESULTS)/5_4_eco_vt.spef &&
else ifeq ($(TOP_ECO),buffer)
TOP_ECO_SCRIPT := flow/scripts/top_eco_vt.tcl
TOP_ECO_MORE := flow/scripts/top_eco_buffer.tcl flow/scripts/top_drt_retry.tcl flow/scripts/top_place_check.tcl
TOP_ECO_FIRST := TOP_ECO_SPEF=5_4_eco_extract.spef \
		$(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	test -s $(TOP_RESULTS)/5_4_eco_extract.spef && \
	$(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_buffer.tcl RUN_LOG_NAME_STEM=5_4_eco_buffer && \
	test -s $(TOP_RESULTS)/5_4_eco_buffer.odb && \
	TOP_ECO_DB=5_4_eco_buffer \
		$(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_buffer && \
	test -s $(TOP_RESULTS)/5_4_eco_vt.spef && TOP_ECO_DB=5_4_eco_buffer
else ifeq ($(TOP_ECO),repair)
TOP_ECO_SCRIPT := flow/scripts/top_eco.tcl
TOP_ECO_FIRST :=
else ifeq ($(TOP_ECO),none)
TOP_ECO_SCRIPT := flow/scripts/top_eco_none.tcl
TOP_ECO_FIRST :=
else
$(error TOP_ECO is vt, buffer, repair or none, not $(TOP_ECO))
endif

top-eco: top-fill
	$(call top_route_stage,eco,$(TOP_STAMPS)/fill.sha $(TOP_ECO_SCRIPT) $(TOP_ECO_MORE) flow/scripts/top_eco_extract.tcl constraints/adt_top.sdc flow/scripts/top_final_names.tcl \
		flow/scripts/top_grt_layers.tcl flow/scripts/top_drt_layers.tcl \
		flow/scripts/top_place_check.tcl,6_1_fill.odb 6_1_fill.sdc) \
		bash -c '$(TOP_ECO_FIRST) $(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco && \
			test -s $(TOP_RESULTS)/6_1_fill.odb'

top-final: top-eco
	$(call top_stage,final,$(TOP_STAMPS)/eco.sha flow/scripts/top_set_rc.tcl flow/scripts/top_final_names.tcl \
		flow/scripts/top_gds_tile.py $(TOP_TILE_GDS),\
		6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds) \
		bash -c '$(TOP_FLOW) do-6_final.sdc do-6_report do-gds && \
			$(PYTHON_EXE) flow/scripts/top_gds_tile.py --gds $(TOP_RESULTS)/6_1_merged.gds \
				--tile $(TOP_TILE_GDS) --out $(TOP_RESULTS)/6_final.gds'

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

# VIEWS
# The chain definitions are traced from the routed top. LEF and each
# corner's Liberty are written in sessions of their own.
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/adt_top.lef $(TOP_VIEWS)/adt_top.chains $(TOP_VIEWS)/adt_top_bist.svf \
                  $(foreach corner,ss ff,$(TOP_VIEWS)/adt_top_$(corner).lib)

.PHONY: top-views top-view-files

top-views: top-final
	$(MAKE) top-view-files

top-view-files: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/adt_top.lef: $(TOP_FINAL)
	mkdir -p $(TOP_VIEWS)
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(TOP_FINAL) $@ | openroad -no_init -exit
	test -s $@

$(TOP_VIEWS)/adt_top.chains: $(TOP_FINAL) flow/scripts/top_scan_chains.tcl $(TOP_TILE_CHAINS)
	mkdir -p $(TOP_VIEWS)
	SCAN_DB=$(TOP_FINAL) SCAN_CHAIN_FILE=$@ TILE_CHAINS=$(TOP_TILE_CHAINS) \
		openroad -no_init -exit flow/scripts/top_scan_chains.tcl

$(TOP_VIEWS)/adt_top_bist.svf: scripts/bist_svf.py
	mkdir -p $(TOP_VIEWS)
	python3 scripts/bist_svf.py --out $@

$(TOP_VIEWS)/adt_top_%.lib: $(TOP_FINAL) $(TOP_RESULTS)/6_final.spef flow/scripts/top_liberty.tcl \
		constraints/adt_top_view.sdc constraints/adt_top.sdc
	mkdir -p $(TOP_VIEWS)
	TOP_DB=$(TOP_FINAL) TOP_SPEF=$(TOP_RESULTS)/6_final.spef TOP_VIEWS=$(TOP_VIEWS) \
	TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) TOP_CORNER=$(shell echo $* | tr a-z A-Z) \
		openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/top_liberty.tcl
