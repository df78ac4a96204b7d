# vtc_cluster settings for OpenROAD-flow-scripts

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_FLOW := $(CLUSTER_ROOT)/flow

export DESIGN_NAME = vtc_cluster
export DESIGN_NICKNAME = vtc_cluster
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Tile views
# The tile flow writes the abstract and one Liberty file for each corner. The defaults follow
# its results folder and can be overridden from the command line.
TILE_VIEWS ?= $(CLUSTER_ROOT)/build/vtc_tile/results/asap7/vtc_tile/base
export TILE_LEF ?= $(TILE_VIEWS)/vtc_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/vtc_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/vtc_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# Corners
# From placement on, the flow times and repairs both corners, each with its own tile view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# Synthesis
export SDC_FILE = $(CLUSTER_ROOT)/constraints/vtc_cluster.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan
# The outline, tile places, pins and bump map come from cluster_floorplan.py, which writes
# DIE_AREA, CORE_AREA and the rows' halo around the tiles into floorplan.mk. Its own defaults
# hold the channel, utilization and bump settings.
export CLUSTER_FLOORPLAN_DIR ?= $(CLUSTER_ROOT)/build/vtc_cluster/floorplan
export CLUSTER_FLOORPLAN = $(CLUSTER_FLOORPLAN_DIR)/floorplan.tcl
-include $(CLUSTER_FLOORPLAN_DIR)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scripts/cluster_dont_use.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/scripts/cluster_tiles.tcl
export IO_CONSTRAINTS = $(CLUSTER_FLOW)/scripts/cluster_pins.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scripts/scan_swap.tcl

# Power grid
export PDN_TCL = $(CLUSTER_FLOW)/scripts/cluster_pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/scripts/cluster_pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CLUSTER_SCRIPTS = $(CLUSTER_FLOW)/scripts
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scripts/cluster_global_place.tcl
export CLUSTER_SCAN_CHAINS = 8 clk 9 ring_clk
export CLUSTER_SCAN_COLUMN = 3.0
export CLUSTER_SCAN_GROUP_SPAN = 32.0
export POST_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/scripts/cluster_place_report.tcl

# Clock tree
# The tiles' Liberty views carry their insertion delay (about 175 ps at SS), and the tree
# builder balances the top's own registers against it. The skew bound keeps it from trading
# skew for slack, which would spoil the port budgets and the tile-to-tile hold.
export PRE_CTS_TCL = $(CLUSTER_FLOW)/scripts/cluster_clock_wires.tcl
CLUSTER_TREE_BUFFERS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CLUSTER_TREE_BUFFERS)} -max_skew 40 -may_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/scripts/cluster_cts_repair.tcl
export CLUSTER_SDC_FILE = $(CLUSTER_ROOT)/constraints/vtc_cluster.sdc

# Timing repair, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing layers
# Signals stop at M7, and over the tiles only M6 and M7 are free. M8 and M9 carry the mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/scripts/cluster_route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# Final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/scripts/cluster_mesh_rc.tcl
