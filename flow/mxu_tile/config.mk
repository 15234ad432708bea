# =============================================================================
# config.mk  ORFS settings of the hardened tile
# =============================================================================

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR   := $(PROJECT_DIR)/flow/mxu_tile

export PLATFORM         = asap7
export DESIGN_NAME      = mxu_tile
export DESIGN_NICKNAME  = mxu_tile
export WORK_HOME        = $(PROJECT_DIR)/build/mxu_tile

# =============================================================================
# Synthesis
# =============================================================================

TILE_LANES ?= 6

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/rtl/, \
                              mxu_pkg.sv mxu_clock_gate.sv mxu_window.sv mxu_lane.sv mxu_tile.sv)
export VERILOG_TOP_PARAMS = LANES $(TILE_LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/mxu_tile.func.sdc

# Largest transition, in ps at every corner, that the tile's views allow on
# each input but the clock (abstract.tcl): their scalar arcs hold up to it.
export TILE_INPUT_SLEW    = 60

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# =============================================================================
# Timing corners
# =============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the abstract's power view.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

# =============================================================================
# Floorplan
# =============================================================================

# Core 1.5 wide to 1 high, the ratio given as height over width. The scan
# flops that replace the plain ones after floorplan are 5.3% larger in total,
# so the core is sized at 51.3% of the plain netlist to place at 54%.
export CORE_UTILIZATION     = 51.3
export CORE_ASPECT_RATIO    = 0.6667
export CORE_MARGIN          = 0.54

export MAX_ROUTING_LAYER    = M6

export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL              = $(TILE_FLOW_DIR)/pdn.tcl

# Scan flip-flops replace the plain ones before the grid is built
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan/scan_replace.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY = 0.62

# Chains are stitched by location once the pins and cells have places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/scan_stitch.tcl

# =============================================================================
# Clock tree and repair
# =============================================================================

# Hold keeps 5 ps for the port margin that flat timing needs, and 10 ps for
# the gap between the flow's parasitics and extraction at sign-off.
export HOLD_SLACK_MARGIN = 15

export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
