# =============================================================================
# config.mk : OpenROAD-flow-scripts settings of lhotse_sbuf
# =============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = lhotse_sbuf
export DESIGN_NICKNAME = lhotse_sbuf
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Packages first, then one module a file
RTL_PACKAGES := $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)
RTL_MODULES  := $(filter-out $(RTL_PACKAGES), $(wildcard $(PROJECT_DIR)/rtl/*.sv))

export VERILOG_FILES      = $(RTL_PACKAGES) $(RTL_MODULES)
export SDC_FILE           = $(PROJECT_DIR)/flow/constraints/lhotse_sbuf.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Corners and libraries
# -----------------------------------------------------------------------------
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 carry only the grid and have no resistance in the platform
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map and ABC's default flow leave the multiply-accumulate
# too slow at this clock, so adders go through ABC with the speed script.
export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

export SYNTH_UNITS = sbuf_write_port sbuf_encoder sbuf_scheduler sbuf_bank \
                     sbuf_rebuild sbuf_read_port sbuf_config

export SYNTH_DONT_USE = *_ASAP7_75t_SL

export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_FLOPS = 4

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export DIE_UTILIZATION = 46
export DIE_ASPECT      = 1.5
export CORE_INSET      = 0.54

# Outline frozen at RTL freeze, as flow/scripts/die_area.tcl computed it from
# the synthesized netlist of run P3 (5,605.4 um2 of cells and 8,426.9 um2 of
# SRAM at 46%, width 1.5 times height, height in whole row pairs).
export DIE_AREA  = 0 0 213.840 142.560
export CORE_AREA = 0.540 0.540 213.300 142.020

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/die_area.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER_FILE     = $(PROJECT_DIR)/flow/pins/lhotse_sbuf.pins
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl

# Macro row and regions. The west region takes 3/7 of the width left beside
# the row, the ratio of the planned 30 um and 40 um regions.
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/blockages.tcl
export MACRO_CHANNEL        = 14.0
export WEST_SHARE           = 0.43
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.62

# Top-level reservations
export M7_STRIPE_PERIOD = 12.288
export M7_STRIPE_WIDTH  = 4.160
export M7_STRIPE_OFFSET = 4.096
export M8_FREE_BAND     = 1.5

export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS           = 16

export PORT_BUFFER_CELL      = BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export CTS_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT buffers took about 80 ps off the slowest sinks at SS against LVT.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER      = $(CTS_BUF_LIST)

# A fixed trunk from clk feeds six taps (flow/scripts/clock_trunk.tcl), which
# appends the register taps' nets and the gated nets to CTS_ARGS as -clk_nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -distance_between_buffers 50

# ICGx1 drove the first buffer of its tree with 65 ps of slew at SS
export CLOCK_GATE_TREE_CELL   = ICGx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# The write ports' gates drove up to 520 registers over 80 x 80 um, three
# buffer levels and 160 ps below the gate, so gates are cloned by place.
# At 130 registers a copy, write port 1's gate of its 128 word1 registers
# (sinks 335.5 to 380.8 ps) set the balancing target of run F12 (358.1 ps)
# and the insertion delay (361.3 ps); at 64, trial t3 on F12's placement read
# a target of 304.9 ps, 310.1 ps of insertion and 39.0 ps of skew.
export CLOCK_GATE_MAX_SINKS   = 64

# Leaf buffers more than 10 um from their registers' centre are moved there
# (flow/scripts/leaf_move.tcl, from cts_repair.tcl).
export LEAF_MOVE_UM           = 10

# Before that, registers more than LEAF_OUTLIER_UM from their leaf's median
# centre move to the nearest leaf of the same clock within that distance
# (leaf_move.tcl: reassign).
export LEAF_OUTLIER_UM        = 20

# Branches below the taps are balanced on global-route parasitics with
# chains of delay buffers (flow/scripts/clock_tune.tcl, from cts_repair.tcl).
export CLOCK_PAD_BUFFER       = BUFx4_ASAP7_75t_SL
export CLOCK_PAD_STAGE_PS     = 20
export CLOCK_PAD_WINDOW_PS    = 12
export CLOCK_PAD_ROUNDS       = 3

# Then every subtree whose latest sink lies more than 16 ps below the branch
# target gets delay buffers too (clock_tune.tcl: raise_early).
export CLOCK_LEAF_WINDOW_PS   = 16

# Chains are stitched by place after global placement, then restitched in
# the order of the clock tree once it is built (flow/scripts/scan_restitch.tcl,
# from cts_repair.tcl).

# Hold is repaired from the clock tree on. The repair held one endpoint
# (scan_in[7] into its chain) for thousands of iterations and stopped at the
# buffer limit, so the limit is raised (30%), and flow/scripts/hold_patch.tcl
# then puts one buffer a pass in front of each register input still within
# the margin. The iteration bound is passed too, but the hold repair ran past
# it (7,586 iterations on run C2).
export HOLD_SLACK_MARGIN      = 15
export CTS_HOLD_MAX_ITERATIONS = 4000
export HOLD_PATCH_SETUP_ROOM  = 50
export HOLD_PATCH_PASSES      = 6
export HOLD_PATCH_BUFFER      = BUFx2_ASAP7_75t_R

# Inputs that miss hold get up to four delay cells between the pin and its
# port buffer (flow/scripts/port_hold.tcl), about 35 to 50 ps each at FF and
# 70 to 100 ps at SS. The platform's *xp* pattern keeps the HB cells from the
# repairs; insert_buffer places the one named here.
export PORT_HOLD_CELL         = HB4xp67_ASAP7_75t_R
export PORT_HOLD_MAX_STAGES   = 4

# On run F3 two paths from scan_in ports to the first register of their chain
# read +10.2 ps of hold at FF after the repair at global route and -9.9 ps in
# sign-off (scan_in[15] to u_read_port_2/direct_e4[3] SI, through a BUFx16f on
# the long wire from the pin). The paths from the 16 scan inputs are therefore
# mended to a margin of 40 ps at the clock tree and at global route.
export SCAN_IN_HOLD_MARGIN    = 40

# Slew and capacitance are repaired with a margin at every stage. On run F2,
# with no margin, 115 data pins read over the 0.32 ns slew limit at SS once
# routed (worst g_bank[4].u_bank/_188_/A at 0.51 ns), on nets that the repair
# at global route had left within the limit on its own estimate. With 20% (run
# F3), 6 pins read up to 0.3397 ns (g_bank[0].u_bank/addr[4] D), 33% over the
# 0.256 ns that the repair aims at, so the slew margin is 30%.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The flow's own repair at global route is replaced by the same steps with
# the hold repair bounded (flow/scripts/grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR  = 1
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_HOLD_MAX_ITERATIONS  = 500

# Repair on the routed database (make eco). It is bounded: hold buffers up
# to 1% of the cells, and the stage stops if more than 1,500 instances were
# added, resized or moved, since a change of that size belongs before
# detailed routing.
export ECO_HOLD_MAX_ITERATIONS = 500

# Threshold swaps come first (flow/scripts/eco_vt.tcl): hold is mended to
# ECO_HOLD_TARGET where the setup slack through the swapped cell stays at or
# above ECO_SETUP_TARGET (ps). The buffer repair that follows, if anything is
# left, has ECO_SLEW_MARGIN (%) on slew and capacitance.
export ECO_HOLD_TARGET         = 3
# Paths from the input ports are swapped to a hold target of their own. Their
# port budget is set from the register nearest the mean clock arrival, which
# sign-off picks on its own extraction: on run t3r two paths from wr0_data
# read at least +3.4 ps in this stage's estimate and -2.5 ps in sign-off.
export ECO_INPUT_HOLD_TARGET   = 12
export ECO_SETUP_TARGET        = 5
export ECO_SLEW_MARGIN         = 5
export ECO_MAX_BUFFER_PERCENT  = 1
export ECO_MAX_CHANGES         = 1500

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# M1 is used inside the cells only. M8 and M9 carry the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets on M4 to M7, where the tree's wire estimate puts them
# (flow/scripts/clock_layers.tcl)
export CLOCK_MIN_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/clock_layers.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The kit ships no layout for the SRAM, so it stays an empty reference.
export GDS_ALLOW_EMPTY = fakeram_256x128
