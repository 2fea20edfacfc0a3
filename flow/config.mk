# Wolin-FAU flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# Design and inputs
export DESIGN_NAME = wolin_fau
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/wolin_fau.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so override it.
# DFFHQx4 has no scan twin and must never appear after the scan swap.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# Floorplan
# A 3:2 outline at 54% utilization over the core less the keep-out, from the
# routed layout's 12,849 um2 of cells and taps and 18,522 um2 of macros: a core of
# (12,849 + 18,522) / (0.54 x 11/12) = 63,376 um2. The height is a multiple of
# 2.16 um (rows and M4 tracks), so that macros flush with the north edge keep
# their pins on track, and the width puts the keep-out's west edge between two
# M9 straps.
export DIE_AREA = 0 0 307.8 205.2
export CORE_AREA = 0 0 307.8 205.2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export SCAN_EXCLUDE = u_core_reset_sync* u_lite_reset_sync*

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export LANE_INSTANCES = gen_lane*
export LANE_KEEPOUT_CLEARANCE = 50

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export BUMP_PITCH = 50
export BUMP_SIZE = 16
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bumps.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/flow_checks.tcl
# Every switching port gets a buffer; the clock ports get their trees instead
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
export PORT_BUFFER_EXCLUDE = clk lite_clk
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export TNS_END_PERCENT = 100

# Electrical repair keeps a share of each slew and capacitance limit in hand, since
# the routed wires load their drivers more than the estimates do: on the first routed
# layout, after the flow's repairs on estimated wires, 30 pins were up to 40% over the
# 320 ps limit once extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The tree is built on LVT buffers from BUFx4f to BUFx16f. CTS_TOOL_ARGS carries the
# router's own options (the skew bound) from tools/tools.mk. Timing repair runs in the
# post-tree hook, once the SRAM clocks are hung and the port budgets are read again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export CLOCK_GATE_CELLS = ICG*
export SCAN_ENABLE_MAX_FANOUT = 100

# SRAM clocks lead the registers that drive the SRAM inputs by 40 ps at FF
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# The lite clock mux and the delay chain that matches the lite registers to the core tree,
# with the cells that each stage may take to trim the match
export LITE_CLOCK_MUX = u_lite_clock_mux.u_clock_select
export LITE_CLOCK_MUX_FUNCTIONAL = A1
export LITE_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export LITE_CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL

# Hold repair from the tree on, with the platform's HB delay cells and 5 ps of margin
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5

# Global route
# The flow's own repair after global routing bars the hold cells, so it is
# skipped and the hook repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
# Timing repair there covers hold only. The global route's estimates put long port
# wires 300 to 600 ps short of setup where the extracted layout meets it, and setup
# repair on them kept about 700 buffers more to the end. The post-route ECO repairs
# setup on extracted parasitics instead.
export GLOBAL_ROUTE_REPAIR_ARGS = -hold

# Detailed route and fill
# Decap cells placed after routing break spacing to the wires, so the rows are
# filled with plain filler cells.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl

# Routed clock slew
# Register and macro clock pins held to sign-off's clock-pin limit of 60 ps at the typical
# corner, measured at the slow corner, before the post-route ECO: without this target
# two register clock pins of the level came to 61.4 ps at TT
export ECO_CLOCK_PIN_SLEW = 60

# Post-route ECO
# Slew and capacitance limits keep this share in hand in the repair on extracted
# parasitics, for the difference between the flow's extraction and sign-off's.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# The Liberty's slew limit of the cells, 320 ps, which the electrical check holds. The
# repair on extracted parasitics repairs slew only at pins over the limit that the
# session holds, so the level's repair holds this limit less ECO_SLEW_MARGIN: without
# that, a buffer input that this extraction read at 317.6 ps was left, and sign-off read
# 328.8 ps there.
export ECO_SLEW_LIMIT = 320
