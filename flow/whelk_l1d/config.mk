# ---------------------------------------------------------------------------
# config.mk  Layout settings of the whelk_l1d top level
# ---------------------------------------------------------------------------
export DESIGN_NAME     = whelk_l1d
export DESIGN_NICKNAME = whelk_l1d
export PLATFORM        = asap7

TOP_FLOW ?= flow/whelk_l1d

# ---------------------------------------------------------------------------
# Netlist and libraries
# ---------------------------------------------------------------------------
# Flip-flops and clock buffers come from the first threshold named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export SYNTH_NETLIST_FILES ?= build/top/synth.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE             = sdc/whelk_l1d/layout.sdc
export TOP_LAYOUT_SDC       = $(SDC_FILE)

# The bank's abstract, layout and views; mk/top.mk names the files
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_LIB)
export ADDITIONAL_GDS  = $(TOP_BANK_GDS)

# Setup is repaired at the slow corner and hold at both, each with the
# bank's own view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Channels in steps of 1.728 um. The west, east and south edges keep 6.9 um,
# the channels between banks 10.4 um, and the north edge 10.4 um for the
# load-store pins and their buffers.
export EDGE_CHANNEL_STEPS  = 4
export BANK_CHANNEL_STEPS  = 6
export NORTH_CHANNEL_STEPS = 6

# Worst east-west cut of the spine, which sets its height: nets that cross a
# vertical line through the spine, counted on the placed top (make top-cut)
export SPINE_CUT_NETS = 2541

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/outline.tcl

# Scan flip-flops are swapped in after the floorplan and stitched after the
# global placement, each only once its script is in place.
export POST_FLOORPLAN_TCL            = $(wildcard $(TOP_FLOW)/scan_swap.tcl)
export POST_GLOBAL_PLACE_TCL         = $(wildcard $(TOP_FLOW)/scan_stitch.tcl)

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(TOP_FLOW)/taps.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export PLACE_DENSITY         = 0.50
export GPL_TIMING_DRIVEN     = 1
export SKIP_REPORT_METRICS   = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The trunk, the spine distribution and the bank branches are built by
# clock_tree.tcl, which runs the builder on the leaf nets below them with
# CTS_ARGS and -clk_nets, pads every group to one arrival and leaves the
# stage's own call -keep_tree. Cells are SLVT, as in the bank. Trunk
# buffers stand at most CLOCK_TRUNK_SPACING um apart, leaf cells span at
# most CLOCK_LEAF_SPAN um, and a bank's register farther than
# CLOCK_BRANCH_REACH um from its clock pin hangs on its column. A bank
# branch's cells are split into clusters of at most CLOCK_CLUSTER_SIZE
# registers, each behind a CLOCK_CLUSTER_BUFFER, in place of a builder's
# tree. A pad buffer adds about CLOCK_PAD_DELAY ps at SS.
export PRE_CTS_TCL             = $(TOP_FLOW)/clock_tree.tcl
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_PAD_BUFFER        = BUFx4f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING     = 175
export CLOCK_LEAF_SPAN         = 100
export CLOCK_BRANCH_REACH      = 175
export CLOCK_TRUNK_LAYERS      = M5-M7
export CLOCK_PAD_DELAY         = 15
export CLOCK_CLUSTER_BUFFER    = BUFx12f_ASAP7_75t_SL
export CLOCK_CLUSTER_SIZE      = 40

CTS_BUFFERS = BUFx4f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS               = $(CTS_SKEW_BOUND) 40 -repair_clock_nets \
                                -buf_list {$(addsuffix _ASAP7_75t_SL,$(CTS_BUFFERS))}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl

# ---------------------------------------------------------------------------
# Routing and final stage
# ---------------------------------------------------------------------------
export FASTROUTE_TCL        = $(TOP_FLOW)/fastroute.tcl

# The repair after global routing keeps 15 ps of setup and 20 ps of hold in
# hand. With none, the designed tree's routed top read +6.1 ps of setup at a
# skid buffer's count and +3.4 ps of hold on scan paths between the response
# crossbar's registers, both under the sign-off's earlier +32.7 and +7.0 ps,
# and with 8 ps of hold the scan paths still read 0.0 ps: their registers
# sit on leaves that are balanced at SS and part by up to 67 ps at FF.
export SETUP_SLACK_MARGIN   = 15
export HOLD_SLACK_MARGIN    = 20

# Slew is repaired 10% inside the kit's limit: the sign-off's extraction
# read 337 ps against the 320 ps limit on ten inputs of the skid buffers
# where the layout's own had met it.
export SLEW_MARGIN          = 10
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_settings.tcl

# Hold is repaired once more on the extracted wires of the detailed route,
# before the fillers (eco_hold.tcl), with ECO_HOLD_MARGIN ps in hand at
# each corner, and setup after it with ECO_SETUP_MARGIN ps in hand on the
# layout tool's own extraction.
export PRE_FILLCELL_TCL     = $(TOP_FLOW)/eco_hold.tcl
export ECO_HOLD_MARGIN      = 15
export ECO_SETUP_MARGIN     = 10
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl

# The kit's fakeram views inside the bank come with an empty layout.
export GDS_ALLOW_EMPTY = fakeram.*
