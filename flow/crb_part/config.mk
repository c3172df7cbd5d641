# DESIGN
export DESIGN_NAME = crb_part
export DESIGN_NICKNAME = crb_part
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW = $(PROJECT_ROOT)/flow/crb_part

# The RTL list lives in the design description, so synthesis and sign-off read the same files.
VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/crb_part.json))
export VERILOG_FILES
export SDC_FILE = $(PROJECT_ROOT)/constraints/crb_part_flow.sdc
export CRB_PART_SDC = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# KIT
# Every cell view is the kit's own in PDK_ROOT (revision 0.1.4): Liberty at the three corners,
# technology and cell LEF, cell GDS and the cell netlist for LVS. The flow's platform folder
# keeps only its scripts and RC settings. The kit-views check holds these names.
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export TECH_LEF = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)
export GDS_FILES = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export CDL_FILE = $(KIT_CELLS)/cdl/sg13g2_stdcell.cdl

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Width 952.8 um makes the partition step (width plus the 30 um channel) 13 TopMetal1 pitches of 75.6 um.
export CRB_PART_WIDTH = 952.8
export CRB_PART_CORE_MARGIN_X = 9.6
export CRB_PART_CORE_MARGIN_Y = 7.56
export CRB_PART_UTILIZATION = 0.52
export CRB_PART_GROWTH = 1.30
export CRB_PART_MACRO_HALO = 20
export CRB_PART_HISTORY_CHANNEL = 80
export CRB_PART_BANK_CHANNEL = 20
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export MAKE_TRACKS = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PART_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(CRB_PART_MACRO_HALO) $(CRB_PART_MACRO_HALO)
export TAPCELL_TCL = $(PART_FLOW)/rows.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# PLACEMENT
# The north interface has 209 pins east of the coefficient bank, so pins use both upright
# layers. Pins on neighbouring tracks broke Metal2 spacing beside the wide clock wire, so
# they keep every second track.
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The chains are stitched by location after global placement, ahead of the resizer, and
# the spares are added after them.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
# Four by three tiles of 233.4 x 262.1 um. The west part has rows only in its three
# channels, which cover 14 to 20% of a tile there, so a tenth of a tile is enough.
export CRB_SPARE_TILE = 233.4 262.1
export CRB_SPARE_ROW_SHARE = 0.1
export CRB_SPARE_MODULES = u_scheduler.u_even u_scheduler.u_odd
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/post_place.tcl

# CTS
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Every clock gate drives at most 25 um of wire: where its output reaches farther, a buffer
# beside it becomes the tree's first stage (clock_gate_roots.tcl, after the tree is built).
export CRB_GATE_ROOTS = $(PROJECT_ROOT)/flow/clock_gate_roots.tcl
export CRB_GATE_ROOT_DISTANCE = 25
export CRB_GATE_ROOT_CELL = sg13g2_buf_16
# A register more than 150 um from its clock driver gets a buffer beside it
# (clock_far_sinks.tcl), which holds its clock edge under the sign-off limit.
export CRB_FAR_SINKS = $(PROJECT_ROOT)/flow/clock_far_sinks.tcl
export CRB_FAR_SINK_DISTANCE = 150
export CRB_FAR_SINK_CELL = sg13g2_buf_4
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
# The repairs after the tree and after global routing see the sign-off RC corners: 12% more
# wire capacitance at slow and 12% less at fast (flow/rc_corners.tcl).
export CRB_RC_CORNERS = $(PROJECT_ROOT)/flow/rc_corners.tcl
# A margin of 0.05 ns left +0.001 ns at the fast corner after routing (run final-3), which a
# rebuild could lose, so hold is repaired to 0.1 ns on the estimated wires.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CRB_RC_CORNERS)

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
