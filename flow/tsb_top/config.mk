# Stock-flow settings of tsb_top, by stage

export DESIGN_NAME = tsb_top
export DESIGN_NICKNAME = tsb_top
export PLATFORM = ihp-sg13g2

TSB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TSB_GROUP_VIEWS ?= $(TSB_ROOT)/build/flow-group/views
TSB_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TSB_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TSB_GROUP_GDS ?= $(TSB_ROOT)/build/flow-group/final/link_group.gds
TSB_FLOW = $(TSB_ROOT)/flow/tsb_top

# Design and views
export SDC_FILE = $(TSB_ROOT)/constraints/tsb_top_flow.sdc
export ADDITIONAL_LEFS = $(TSB_SRAM_DIR)/lef/$(TSB_SRAM).lef $(TSB_GROUP_VIEWS)/link_group.lef
export ADDITIONAL_LIBS = $(TSB_SRAM_DIR)/lib/$(TSB_SRAM)_typ_1p20V_25C.lib $(TSB_GROUP_VIEWS)/link_group_typ.lib
export ADDITIONAL_SLOW_LIBS = $(TSB_SRAM_DIR)/lib/$(TSB_SRAM)_slow_1p08V_125C.lib $(TSB_GROUP_VIEWS)/link_group_slow.lib
export ADDITIONAL_FAST_LIBS = $(TSB_SRAM_DIR)/lib/$(TSB_SRAM)_fast_1p32V_m55C.lib $(TSB_GROUP_VIEWS)/link_group_fast.lib
# The partition's GDS joins the merge with the kit's cells left empty (group_gds_for_merge.py, run by
# tsb_top-final), so that each kit cell is drawn once, from the kit's own GDS
export ADDITIONAL_GDS = $(TSB_SRAM_DIR)/gds/$(TSB_SRAM).gds $(WORK_HOME)/link_group_merge.gds
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(TSB_ROOT)/flow/common/layer_rc.tcl

# Floorplan: the frozen outline, checked against the group and SRAM abstracts; macros and pins by script
TSB_OUTLINE := $(shell tclsh $(TSB_ROOT)/flow/tsb_top/plan.tcl $(TSB_GROUP_VIEWS)/link_group.lef \
	$(TSB_SRAM_DIR)/lef/$(TSB_SRAM).lef $(TSB_SRAM))
$(if $(word 8,$(TSB_OUTLINE)),,$(error no outline from flow/tsb_top/plan.tcl for $(TSB_GROUP_VIEWS)/link_group.lef, see its message above))
export DIE_AREA = $(wordlist 1,4,$(TSB_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TSB_OUTLINE))
export FOOTPRINT_TCL = $(TSB_FLOW)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(TSB_ROOT)/flow/link_group/make_tracks.tcl
export TAPCELL_TCL = $(TSB_FLOW)/rows.tcl
export PDN_TCL = $(TSB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TSB_FLOW)/sources.tcl
export TSB_SOURCES = $(RESULTS_DIR)/power_sources.toml
# Signals stop at Metal5, so TopMetal1 and TopMetal2 carry the grid alone. The router once jogged a
# net between two TopMetal1 runs through Metal5, left their ends 0.9 um apart against TopMetal1's
# 1.64, and could not clear it in ten rounds.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(TSB_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TSB_FLOW)/group_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(TSB_FLOW)/global_route_report.tcl

# Scan: the top's flops become scan flops before the grid and are stitched
# into eight top segments after global placement
export SCAN_SWAP = sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                   sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(TSB_ROOT)/flow/link_group/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TSB_FLOW)/global_placed.tcl

# Spare islands, placed and fixed after global placement, ahead of the scan stitch: three across each lane
# band, and islands over the strip chosen by how many cells each reaches within SPARE_REACH. Islands keep out
# of the macros. 40 um channels. A reach of 245 um leaves 5 um of the 250 um rule for legalization and the
# cells that repair adds.
export SPARE_LANE_PITCH = 230
export SPARE_MACRO_CLEARANCE = 40
export SPARE_REACH = 245
export SPARE_BIN = 40
export SPARE_DISTANCE = 250
# The islands take at most 2% of the cell area; reach asked for 33 to 39 islands over the layouts of 140 MHz
export SPARE_SHARE_MAX = 0.02

# Placement
# 0.60, as in release 1.2. At 0.50 global routing of the 140 MHz top ended with no gcell edge over the derated
# capacity, but the spread logic needed 39 spare islands (2.18% of the cell area, over the recipe's 2%) and
# left a clock buffer 502 um from the nearest one.
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree: the leaves obey Liberty's fanout limit of 8, and repair waits
# until the port budgets are read against the built tree.
# Double spacing stays on the upper half of the tree. Unasked, the tree builder gave it to all 408 nets
# above the leaves, because the groups' timing models carry clock tree paths, and those nets took the
# last free tracks in global routing.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export TSB_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TSB_FLOW)/cts_repair.tcl
# Each lane SRAM's clock pins come at least 0.65 ns before its read-data flops at slow (path classes); the
# partition's tree step moves a macro that comes short up the tree until it reaches 0.75 ns on placement wires
export MACRO_EARLY_TARGET = 0.75

# Shift edges: the top's own shift clock is delayed ahead of its mux (shift_delay.tcl)
export PRE_CTS_TCL = $(TSB_FLOW)/shift_delay.tcl
export SHIFT_TOP_DELAY_CELL = sg13g2_dlygate4sd3_1
export SHIFT_TOP_DELAY_CELLS = 1

# Hold into the lane SRAMs needs margin at the fast corner. The ports registered at the top get more
# from the flow's constraints.
export HOLD_SLACK_MARGIN = 0.1

# Finish: fill cells only, since the decap cells break Metal1 rules in this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
