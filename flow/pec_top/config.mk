# -----------------------------------------------------------------------------
# config.mk : ORFS configuration of the top level
# -----------------------------------------------------------------------------

export DESIGN_NAME = pec_top
export PLATFORM    = asap7

PEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PEC_FLOW := $(PEC_ROOT)/flow
TOP_FLOW := $(PEC_FLOW)/pec_top

export WORK_HOME ?= $(PEC_ROOT)/build/flow/pec_top
PARTITION_VIEWS  := $(PEC_ROOT)/build/flow/pec_top/views

# =============================================================================
# Partitions and libraries
# =============================================================================

# The lanes and the history are hardened blocks, known to the top only by
# the abstracts of their placed databases.
# The ECO revision names the history's views of its own database
# (TOP_HISTORY_VIEWS) rather than setting ADDITIONAL_LEFS on the command
# line, which would drop the LEFs of the other threshold voltages that the
# platform adds to it: in run 021 the ECO top's GDS then lost its SLVT
# cells, and sign-off's lvs found 666 cells missing.
TOP_HISTORY_VIEWS ?= $(PARTITION_VIEWS)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/pec_lane.lef \
                         $(TOP_HISTORY_VIEWS)/pec_history.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/pec_lane_slow.lib \
                         $(TOP_HISTORY_VIEWS)/pec_history_slow.lib

# The first Vt listed gives the flops and clock buffers
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                      $(PARTITION_VIEWS)/pec_lane_fast.lib \
                      $(TOP_HISTORY_VIEWS)/pec_history_fast.lib

# =============================================================================
# Synthesis
# =============================================================================

# Only the top's own modules are read. The partitions stay black boxes,
# because their Liberty views are among ADDITIONAL_LIBS.
export VERILOG_FILES = $(sort $(wildcard $(PEC_ROOT)/rtl/pec_top*.sv)) \
                       $(PEC_ROOT)/rtl/pec_sync.sv \
                       $(PEC_ROOT)/rtl/pec_reset_sync.sv
export SDC_FILE      = $(PEC_ROOT)/constraints/pec_top.func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PEC_FLOW)/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ADDER_MAP_FILE          =
export CLOCK_GATE_CELL         = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS    = 4

# =============================================================================
# Floorplan
# =============================================================================

# The outline follows from the partitions' sizes and these three values.
# A 21.6 um strip left global route with 17,160 units of overflow after 25
# rounds over the output FIFO, whose own nets filled every horizontal
# track there, so the strip is half as tall again (runs/013).
export TOP_CHANNEL      = 12
export TOP_STRIP_HEIGHT = 32.4
export TOP_CORE_MARGIN  = 2.16

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PEC_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/blocks.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/post_pdn.tcl

# Rows end half a channel from every block, so the channels between lanes
# hold no cells
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
# Clock nets route on M5 to M7, above the south strip's busy M2 to M4. On
# M4 and up, global route detoured the output FIFO's clock nets in the
# strip (one of 75 um took 480 um of guides and 308 ps of wire), and the
# clock reached lane 3's FIFO groups 330 ps after the other lanes'
# (runs/014)
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

# At this density the output FIFO spreads over the east half of the taller
# strip, and global route reached no overflow after 30 rounds (runs/013)
export PLACE_DENSITY          = 0.40
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export TOP_SCAN_PORT_BUFFER   = BUFx2_ASAP7_75t_L

# Timing-driven placement. Its rebuffering stopped with RSZ-2008 (wire
# step options empty) on a port buffer in runs 013 to 015, with views that
# carried no pin limits.
export GPL_TIMING_DRIVEN      = 1

# Slew and load are repaired to 80% and 90% of their limits before
# routing, so that routed wires and the repair on the routed database
# leave no pin over them: run 015 ended with 57 pins over 320 ps at SS,
# on scan-enable and output-FIFO select nets.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# Routability mode is off. The placer's congestion estimate at the top
# stays near 22% of tiles overflowed whatever the few own cells do, and
# the mode cost nine reverts and 11 minutes where 7 suffice.
export GPL_ROUTABILITY_DRIVEN = 0

# =============================================================================
# Clock tree
# =============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The tree builder puts the clock gates on a tree of their own and by
# default clusters them up to 265 um apart, which left the top's gated
# flops up to 620 ps from the port. Clusters of at most eight gates within
# 50 um brought the worst hold miss before repair from -140 to -95 ps.
#
# The tree builder's non-default rules on the gated trees' root nets came
# out with no layer rules, and global route then charged each of those
# nets about 200 tracks in its tiles (runs/013), so the roots keep the
# default rule.
# Leaves are held to 30 um. Clustered by the buffers' load alone, the
# output FIFO's gated leaves each spanned up to 93 um of one row (12 or 13
# flops), and their wire gave 140.2 ps of slew at SS behind a BUFx24
# (runs/015).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                  -buf_list {$(CTS_BUF_LIST)} \
                  -macro_clustering_max_diameter 50 -macro_clustering_size 8 \
                  -apply_ndr none

export PRE_CTS_TCL            = $(TOP_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Partition clock branch and the delay stages that balance it
export TOP_BRANCH_BUFFER       = BUFx12_ASAP7_75t_L
export TOP_BRANCH_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# ORFS drops SDC_FILE after synthesis, and the repair hook reads it again
export FLOW_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Routing
# =============================================================================

# The flow repairs after global route. With the clock on M4 that repair
# ran for over 40 minutes on hold misses and was left out. With the clock
# above the strip, global route left setup at -60.6 ps, on a stream bus
# net to lane 3 that one INVx4 drives over 104 fF, and hold at -53.0 ps
# (runs/014), which this repair is for.
#
# The flow's own repair runs right after global route, ahead of the
# post-route hook, so in run 020 it added hold buffers against the port
# registers' arrivals before the balance moved them (setup -157.1 ps and
# hold -134.0 ps on the routed top before its repair). The flow's repair
# is therefore skipped, and grt_balance.tcl runs the same repair after
# the balance (TOP_GRT_REPAIR).
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_REPAIR          = 1

# Capacity kept back by layer, read by route_layers.tcl. M2 and M3 carry
# the cells' pin access in the south strip, so global route is pushed up,
# as in the partitions. Above them the top keeps back little: with 0.25 on
# M4 and 0.20 above, the extra rounds that cleared the overflow detoured
# the strip's nets to 551 mm of wire, against 494 mm with these (runs/014).
export TOP_GRT_ADJUSTMENT ?= M2 0.50 M3 0.40 M4 0.10 M5 0.10 M6 0.05 M7 0.05

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_grt.tcl
export TOP_FLOW_DIR          = $(TOP_FLOW)

# A buffer sits in the first row beside each partition input whose driver
# or any other load on its net lies more than 20 um away, so that the
# views' 50 ps limit at the pin is met by placement rather than by the
# repair. The buffers are held from resizing, and as BUFx4 eight of them
# left their pins 1 to 16 ps over the limit at SS (runs/016).
export TOP_PIN_BUFFER        = BUFx6f_ASAP7_75t_L
export TOP_PIN_BUFFER_REACH  = 20
export TOP_PIN_BUFFER_OFFSET = 2.5
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_balance.tcl

# The kit's technology LEF has no antenna rules, so antenna repair finds
# nothing, and at the top it took over ten minutes of global route
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# =============================================================================
# Fill and GDS
# =============================================================================

# The partitions' own GDS is merged in. Their fakeregfile and fakeram
# macros have no layout, so those cells stay empty.
export FILL_CELLS      = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
TOP_PARTITION_VARIANT ?= base
export ADDITIONAL_GDS  = $(PEC_ROOT)/build/flow/pec_lane/results/asap7/pec_lane/$(TOP_PARTITION_VARIANT)/6_final.gds \
                         $(PEC_ROOT)/build/flow/pec_history/results/asap7/pec_history/$(TOP_PARTITION_VARIANT)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Drop estimate
# =============================================================================

# Macro power for analysis (mW each), and the bump grid
export TOP_MACRO_POWER_MW = fakeregfile_32x46 3 fakeram7_64x256 8 fakeregfile_128x64 5
export TOP_BUMP_PITCH     = 50
export TOP_BUMP_SIZE      = 16
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
