export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = flow_counter
export DESIGN_NICKNAME = flow_counter
export NUM_CORES ?= 4

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/flow_counter.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export CHECKED_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS outright, so the whole list is set here with override.
# DFFHQx4 and DFFLQx4 have no scan twin and stay out of every step. The platform's bar on
# the small xp cells is kept, except for the hold cells HB1xp67 to HB4xp67, so that one
# hold cell can stand where a chain of BUFx2 stood.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The macro Liberty is a build-time copy with the internal power set to zero, because the
# specification's 3 mW a macro is added on its own. Its timing arcs are the platform's.
export MACRO_LIB ?= $(PROJECT_DIR)/build/views/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIB)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOOR_UTILIZATION = 54

# The outline was frozen with the RTL. An RTL change after the freeze keeps it, although
# its cells would size the box a little differently.
export FLOOR_WIDTH = 119.556
export FLOOR_HEIGHT = 130.140
export FLOOR_NOTCH = 0.35 0.45
export FLOOR_CORE_MARGIN = 1.08
export FLOOR_CHANNEL = 10 20
export FLOOR_MACRO_HALO = 2.16
export FLOOR_BANK_REACH = 110
export MACRO_ROWS_HALO_X = $(FLOOR_MACRO_HALO)
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# SCAN
export SCAN_CHAIN_LIMIT = 900
export SCAN_DMA_CLOCK = clk_dma
export SCAN_KEEP_PATTERNS = *u_sync_cell* *reset_sync* *clock_switch*

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# CLOCK TREE
# The tree's own repair is skipped. The port budgets need the built tree, so the hook
# reads the constraints again and then repairs setup and hold at both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The clock switch's source clocks enter through these port buffers, and its merge drives
# the tree's root buffer through this driver. Both are placed beside the switch after the
# tree is built, and the gate and merge cells in the RTL are matched to them, so that the
# path from the clk_hi pin to the merge output rises and falls in the same time.
export SWITCH_PORT_BUFFER = BUFx2_ASAP7_75t_SL
export SWITCH_ROOT_DRIVER = BUFx16f_ASAP7_75t_SL
export FLOW_TIMING_SDC := $(SDC_FILE)

# The register file's view asks 50 ps of hold on every input at every corner, and a write
# register gives about 46 ps of clock-to-output and inverter at the fast corner. Macro
# clock pins are fed, among the nets within reach, to arrive as near as they can to this
# many ps ahead of their leaf's flops there.
export MACRO_CLOCK_LEAD = 25
export MACRO_CLOCK_REACH = 25

# Hold is repaired to 8 ps, since it loses about 5 ps from global routing to extraction.
# The ECO stage mends what is left after routing.
export HOLD_SLACK_MARGIN = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
