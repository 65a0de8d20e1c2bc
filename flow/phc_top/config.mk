export DESIGN_NAME = phc_top
export DESIGN_NICKNAME = phc_top
export PLATFORM = asap7

FLOW_DIR := $(PHC_ROOT)/flow
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF = $(PLATFORM_DIR)/lef
SLICE_VIEWS ?= $(PHC_ROOT)/build/phc_slice/views

# SYNTHESIS
# The slice is a hardened block here, read as a black box with its RTL's ports.
export VERILOG_FILES = $(PHC_VERILOG_FILES)
export SDC_FILE = $(FLOW_DIR)/phc_top/phc_top.sdc
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_BLACKBOXES = fakeram_256x128 fakeram7_64x21 fakeram7_64x256 phc_slice
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_REGISTERS = 4

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram7_64x256.lef $(SLICE_VIEWS)/phc_slice.lef
# The slice's SRAM views are read too, because the slice's RTL names them even as a black box.
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram7_64x256.lib $(PLATFORM_LIB)/fakeram_256x128.lib \
  $(PLATFORM_LIB)/fakeram7_64x21.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/phc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/phc_slice_fast.lib

# FLOORPLAN
# top_outline.tcl sets the outline from the slice size, the spine and the strips.
# The spine carries about 1,500 wires west of the packet-buffer column on M4 and M6 (36 tracks
# a um), so it takes 70 um at 60% use; at 44 um global routing did not converge. Each engine
# strip spreads the four slices' responses to its engines' selects.
export SLICE_CHANNEL = 9.5
export SPINE_HEIGHT = 70.0
export ENGINE_STRIP = 16.0
export DIE_ASPECT = 1.6
export DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# KEEP-OUTS
export SRAM_HALO = 1.0
# The power grid comes this much closer to a macro than the rows (top_pdn.tcl), so that the
# first row's rails get their vias.
export PDN_HALO_INSET = 0.1
export SRAM_PIN_ROOM = 5.0
export SRAM_PIN_DENSITY = 40
export TAP_DISTANCE = 25

# SCAN
# Chains 0 to 15 run through the slices (four a slice), 16 to 22 hold top registers only, all on
# clk, and chain 23 holds the reg_clk registers. Top registers fill up the slice chains only where
# that keeps every clk chain near the same length. SCAN_BLOCK_CHAIN is the longest chain of the
# slice's own run.
SLICE_SCAN_REPORT ?= $(PHC_ROOT)/build/phc_slice/reports/asap7/phc_slice/base/scan_chains.txt
export SCAN_DOMAINS = clk 23 reg_clk 1
export SCAN_FIRST_CHAIN = 0
export SCAN_BLOCK_CHAIN = $(shell awk '{ if ($$4 > longest) longest = $$4 } END { print longest }' $(SLICE_SCAN_REPORT))
export SCAN_CHAIN_LIMIT = 1600
export SCAN_BAND = 5
export SCAN_SYNC_FIRST_STAGE = *.stage1*
# Port buffers beside their pins (top_after_global_place.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_after_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/before_resize.tcl

# PLACEMENT
# Cells fill about an eighth of the free core, so the placer may spread them to ease routing.
export PLACE_DENSITY = 0.45
# Repair holds data slew to 120 ps, as in the slice.
export SLEW_MARGIN = 20
export ADDITIONAL_GDS = $(SLICE_VIEWS)/phc_slice.gds

# FLOW CONSTRAINTS
# The SDC leaves the scan enable free in the flow (see the SDC's test-mode section).
export PHC_FLOW = 1
export PHC_SDC = $(SDC_FILE)

# CLOCK TREE, ROUTING AND REPAIR
# Settings of the stages after placement, which the flow stamps apart from the ones above.
include $(FLOW_DIR)/phc_top/backend.mk
