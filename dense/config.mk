# Wolin-FAU flow settings of the dense-memory derivative
#
# The derivative starts from the block's own settings, takes the tree stage of the
# 1.15 GHz grade, and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Macros
# Z1 and Z2 each in one fakeram7_256x256
MACRO_NAMES = fakeram7_256x256 fakeram7_64x256 fakeram_256x64

# Floorplan
# A 3:2 outline at 54% utilization over the core less the keep-out, by the
# specification's formula: 53.1% on the first routed layout, with 12,364 um2 of cells
# and taps and 11,659 um2 of macros, which leaves the closure's cells room within the
# window. The height is a multiple of 2.16 um, so that macros keep their pins on the M4
# tracks.
export DIE_AREA = 0 0 272.16 181.44
export CORE_AREA = 0 0 272.16 181.44

# Macro placement
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/dense/flow/macro_placement.tcl

# Placement
# Put back the input port buffers that the setup repair after placement takes out
export PORT_BUFFERS_AFTER_REPAIR = 1

# Pins
# South pins keep 10 um from a macro's pin edge: on the first routed layout the
# control gap began at the constant table's pins, and rst_n beside them left four
# spacing violations on M4 after detailed routing
export PIN_MACRO_CLEARANCE = 10

# Power grid
# Bump rows centred in the height, so that no row is lost at the north edge, and the
# columns one M9 strap pitch east of the block's, so that the east edge is no farther
# from a bump than the west edge
export BUMP_ROWS_CENTRED = 1
export BUMP_FIRST_COLUMN = 37.5

# Clock tree
# The grade's tree completion, with the port clock balance and the scan chain ends, and
# no adder clock delays, which the grade needs only at 870 ps
export POST_CTS_TCL = $(PROJECT_DIR)/grade/flow/cts_finish.tcl
export ADDER_CLOCK_DELAYS =
export PORT_CLOCK_AIM = 20
export PORT_CLOCK_STEP = 25
export PORT_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export PORT_CLOCK_ROUNDS = 4
export PORT_CLOCK_UNTIMED_INPUTS = test_mode scan_en rst_n lite_rst_n
# Timing repair after the tree aims 40 ps above zero, as in the grade, for the setup
# that routing takes from the tree's estimate
export SETUP_SLACK_MARGIN = 40

# Routed clock slew
# Register clock pins held to sign-off's clock-pin limit of 60 ps at the typical corner,
# measured at the slow corner: with the port buffers put back, three fold registers'
# clock pins came to 62.1 ps at TT (72.8 ps at SS), below the constraints' 94 ps limit
export ECO_CLOCK_PIN_SLEW = 60
