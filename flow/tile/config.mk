export ADT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = adt_tile
export DESIGN_NICKNAME = adt_tile

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ADT_ROOT)/rtl/common/adt_pkg.sv \
                       $(ADT_ROOT)/rtl/common/adt_clock_gate.sv \
                       $(sort $(wildcard $(ADT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(ADT_ROOT)/constraints/adt_tile.sdc

# SYNTHESIS
# LVT comes first, so flops, ties, taps and clock buffers are LVT. Flat
# synthesis placed 32 ps better than hierarchical synthesis with every module
# kept, with 6% less area and 19% SLVT against 33% (runs/tile_place_01.rst).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The bounding box is 129.87 um by 69.12 um and the notch 40 um deep. The
# notch width makes it a quarter of the box (width times height over 160),
# and the size gives 58% of the L-shaped core after the scan swap.
export DIE_AREA = 0 0 129.87 69.12
export CORE_AREA = 1.08 1.08 128.79 68.04
export TILE_NOTCH_WIDTH = 56.106
export TILE_NOTCH_DEPTH = 40
export FOOTPRINT_TCL = $(ADT_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(ADT_ROOT)/flow/tile/floorplan.tcl
export PDN_TCL = $(ADT_ROOT)/flow/tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(ADT_ROOT)/flow/tile/global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ADT_ROOT)/flow/tile/connect_supplies.tcl
export PLACE_DENSITY = 0.65
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/adt_tile.chains

# TIMING CORNERS
# Every repair step sees SS and FF together, so hold is fixed at the fast
# corner, where it binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
# The constraints are read again after the tree (post_cts.tcl), and the flow
# has unset SDC_FILE by then, so the path is kept under a name of our own.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(ADT_ROOT)/flow/tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ADT_ROOT)/flow/tile/post_cts.tcl
export TILE_FLOW_SDC = $(SDC_FILE)

# Hold is repaired to 10 ps, so that at least 5 ps remains inside the tile
# after routing for the shift paths between tile and top trees. The top adds
# its own 4 to 6 ps.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 10 ps. With no margin, the re-pinned tile routed to
# -4.5 ps at SS (three endpoints in the MAC array, from the tag register),
# and a tile's paths read a few ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 10

# Slew and capacitance are repaired to 80% of their limits: round 15's tile,
# repaired to the limits on global-route estimates, routed to 15 pins over
# the slew limit at FF (0.325 ns against 0.32 ns), all on one net.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
