# DESIGN
export DESIGN_NAME = crb_top
export DESIGN_NICKNAME = crb_top
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CRB_TOP_FLOW = $(PROJECT_ROOT)/flow/crb_top

# The RTL list lives in the design description, so synthesis and sign-off read the same files.
VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/crb_top.json))
export VERILOG_FILES
export SDC_FILE = $(PROJECT_ROOT)/constraints/crb_top_flow.sdc
export CRB_TOP_SDC = $(SDC_FILE)

# MACROS
# The four partitions are one hardened block, read through the views that the partition's
# newest database gives.
PART_VIEWS = $(PROJECT_ROOT)/build/crb_part/views
export CRB_PART_VIEWS = $(PART_VIEWS)
export ADDITIONAL_LEFS = $(PART_VIEWS)/crb_part.lef
export ADDITIONAL_SLOW_LIBS = $(PART_VIEWS)/crb_part_slow.lib
# Hold is repaired at the fast corner, so that corner reads the partition's early view, whose
# clock-to-output arcs carry the partition's early clock (scripts/measure/early_view.tcl).
# Its setup and hold arcs are those of the late view.
export ADDITIONAL_FAST_LIBS = $(PART_VIEWS)/crb_part_fast_early.lib
export SYNTH_BLACKBOXES = crb_part
# The partition's RTL is parsed with the top's, and its SRAM wrappers name the kit's macros.
# Their typical Liberty lets synthesis resolve those names, though the partitions stay black boxes.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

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
# The partition step (width plus channel) is 15 TopMetal1 pitches of 75.6 um, so the top's
# straps repeat the partitions' own.
export CRB_TOP_CHANNEL = 30.0
export CRB_TOP_SOUTH_STRIP = 20.0
export CRB_TOP_EDGE = 1.92
export CRB_TOP_ASPECT = 4.0
export CRB_TOP_STRIP_UTILIZATION = 0.45
export CRB_TOP_GROWTH = 1.25
export CRB_TOP_HALO = 2.0
export PRE_FLOORPLAN_TCL = $(CRB_TOP_FLOW)/outline.tcl
export MAKE_TRACKS = $(CRB_TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CRB_TOP_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(CRB_TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CRB_TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(CRB_TOP_HALO) $(CRB_TOP_HALO)
export TAPCELL_TCL = $(CRB_TOP_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(CRB_TOP_FLOW)/strip.tcl
# Scan flops are swapped ahead of the grid, as in the partition.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/crb_part/scan_replace.tcl
export PDN_TCL = $(CRB_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CRB_TOP_FLOW)/straps.tcl

# PLACEMENT
# The chains are stitched by location after global placement, ahead of the resizer, and
# the spares are added after them.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
# One tile above each partition, the height of the north strip. The south strip's rows
# cover an eighth of the tile below them, so it takes no spares.
export CRB_SPARE_TILE = 976 162
export CRB_SPARE_ROW_SHARE = 0.5
export CRB_SPARE_MODULES = u_sequencer u_output.crc u_regs
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CTS
# The trunk repeaters drive runs of at most 400 um of double-width Metal5.
export CRB_TOP_TRUNK_CELL = sg13g2_buf_8
export CRB_TOP_TRUNK_STEP = 400
export CRB_TOP_PIN_BUFFER_CELL = sg13g2_buf_8
export PRE_CTS_TCL = $(CRB_TOP_FLOW)/trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Every clock gate drives at most 25 um of wire: where its output reaches farther, a buffer
# beside it becomes the tree's first stage (clock_gate_roots.tcl, after the tree is built).
export CRB_GATE_ROOTS = $(PROJECT_ROOT)/flow/clock_gate_roots.tcl
export CRB_GATE_ROOT_DISTANCE = 25
export CRB_GATE_ROOT_CELL = sg13g2_buf_16
# A register more than 300 um from its clock driver gets a buffer beside it
# (clock_far_sinks.tcl). The partition's 150 um would take 30 registers here.
export CRB_FAR_SINKS = $(PROJECT_ROOT)/flow/clock_far_sinks.tcl
export CRB_FAR_SINK_DISTANCE = 300
export CRB_FAR_SINK_CELL = sg13g2_buf_4
export POST_CTS_TCL = $(CRB_TOP_FLOW)/post_cts.tcl
# The repairs after the tree and after global routing see the sign-off RC corners, with
# Metal5 calibrated to the extraction (flow/rc_corners.tcl).
export CRB_RC_CORNERS = $(PROJECT_ROOT)/flow/rc_corners.tcl
export CRB_RC_CALIBRATED = Metal5 2.21E-04
# Hold repair works on estimated wires, and the extracted top read up to 0.17 ns of hold
# worse at the partition outputs (run top-final-2), so it keeps a wider margin. A margin of
# 0.2 ns ran out of buffers (RSZ-0060 after 1,222).
export HOLD_SLACK_MARGIN = 0.1
# row_sync, row_first and the write data keep 0.15 ns of hold in shift mode after the tree
# (flow/scan/shift_hold.tcl). s_axi_wdata[5] read -0.002 ns at mask[1] in flat timing of
# run signoff-18.
export CRB_SHIFT_INPUT_HOLD_PORTS = row_sync row_first s_axi_wdata[*]
export CRB_SHIFT_INPUT_HOLD_MARGIN = 0.15
# Setup repair sees the sign-off RC corners (rc_corners.tcl) but still estimated wires, so it
# keeps 50 ps.
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The repair after global routing sees the partition-pin diodes, but on estimated wires. The
# extracted top read slew 10% over the limit at three of them (run top-final-3). The
# platform's layer capacitances give 229 fF where extraction gives 358 fF at the slow corner,
# on a buffer that drives two distant taps (run closure-1), so repair keeps 15% on slew and
# 40% on capacitance.
export SLEW_MARGIN = 15
export CAP_MARGIN = 40

# ANTENNAS
export PRE_GLOBAL_ROUTE_TCL = $(CRB_TOP_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CRB_TOP_FLOW)/post_global_route.tcl
# Each round of the repair after detailed routing reroutes the nets around its diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 10

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The partition layout is streamed in from the views, which hold it only once the partition
# is final.
export ADDITIONAL_GDS = $(PART_VIEWS)/crb_part.gds
