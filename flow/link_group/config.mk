# Layout settings of the link-group partition, by stage of the flow

export DESIGN_NAME = link_group
export DESIGN_NICKNAME = link_group
export PLATFORM = ihp-sg13g2

GROUP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
SRAM_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(GROUP_SYNTH)/link_group.v
export SDC_FILE ?= $(GROUP_SYNTH)/link_group.sdc

# Corners: slow for setup, fast for hold; the SRAM's views join each
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds

# Floorplan
# Release 1.1 outline: 152 rows of core, the most that keeps the top's die under its limit (specification, Release
# 1.1 outline). The width holds the gated netlist's standard cells, 520,571 um2 with scan flops counted, grown by
# the clock tree and repair, at 53% of the core less the macros. The growth is the final cell area over the
# synthesized one with scan counted, 583,400 over 520,571 um2 in the first layout of the gated netlist (release
# 1.0 grew by 1.093). outline.tcl repeats the derivation as a check on each netlist and reports the utilization
# it foresees at this core.
# Release 1.2 widens the core by 76 sites (36.48 um) for the spare islands, which count as cells: 40 islands of
# 277.6 um2 at 53% of 574.56 um of height take 36.5 um.
export GROUP_CORE_SIZE = 3001.44 574.56
export GROUP_SPARE_ISLANDS = 40
export GROUP_UTILIZATION = 0.53
export GROUP_LAYOUT_GROWTH = 1.121
export GROUP_DIE_MARGIN = 4.8 3.78
export SRAM_SPACING = 10.0
export SRAM_HALO = 5.0 10.0
export MACRO_PLACE_HALO = $(SRAM_HALO)
export SRAM_MOUTH = 30 60 40
# The width beyond the SRAM row is a full-height column between SRAMs 1 and 2, where the compactor sits between
# the four read stages. Along the east edge it left the band's east half to the compactor, packer and two
# links, and global routing overflowed there (runs/release_1_1_trial.rst).
export SRAM_COLUMN_AFTER = 2
export PRE_FLOORPLAN_TCL = $(GROUP_FLOW)outline.tcl

# Wire and via parasitics: the platform's wires with the technology LEF's via resistance, as sign-off extracts
export LAYER_PARASITICS_FILE = $(GROUP_FLOW)../common/layer_rc.tcl
export MAKE_TRACKS = $(GROUP_FLOW)make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(GROUP_FLOW)macro_place.tcl
export TAPCELL_TCL = $(GROUP_FLOW)tapcell.tcl
export PDN_TCL = $(GROUP_FLOW)pdn.tcl

# Scan: plain flops become scan flops before the grid, and are stitched after global placement.
# Pairs of plain and scan flop; the drive-2 pairs serve flops that repair has sized up before the swap.
export SCAN_SWAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 \
                   sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(GROUP_FLOW)scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GROUP_FLOW)first_placement.tcl

# Spare islands, placed and fixed after the first global placement, ahead of the scan stitch: one beside each
# link clock gate, two rows across the logic band at about SPARE_PITCH, two in the compactor column
export SPARE_PITCH = 175
export SPARE_SEAM_CLEARANCE = 40
export SPARE_DISTANCE = 200
# The band's islands are a quarter of its height (85 um) from its edges, which leaves 100 um across
export SPARE_EDGE_GAP = 100

# Pins: link words on the west edge, everything else on the east, both in the logic band
export PRE_IO_PLACEMENT_TCL = $(GROUP_FLOW)pin_placement.tcl
# Every signal pin where release 1.2's abstract has it
export PARTITION_PINS = $(abspath $(GROUP_FLOW)../../runs/handoff/release_1_2_link_group_pins.tsv)
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
# 0.58: at 0.62 the placer packed one link's bucket writer and holding FIFO to 0.63 at the seam of SRAMs 1 and 2,
# the band's most crossed line, and global routing overflowed there (record: runs/group_global_route.rst).
# 0.56 in release 1.2: the fixed spare islands take about 2% of the band, which the placer's other cells then
# packed around them, and at 0.58 global routing ended 13 gcell edges over west of the column (against 1 at 0.56).
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(GROUP_FLOW)place_repair.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. Repair waits for the constraints to be read
# against the built tree (cts_repair.tcl).
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(abspath $(GROUP_FLOW)../../constraints/link_group_flow.sdc)
export POST_CTS_TCL = $(GROUP_FLOW)cts_repair.tcl
# Each SRAM's clock pins come at least 0.65 ns before its read-data flops at slow (path classes); the tree step
# moves a macro that comes short up the tree until it reaches 0.60 ns on placement wires. Routed, the macros
# came about 0.35 ns earlier than placement wires showed: a target of 0.75 ns gave 1.13 to 1.24 ns, over
# the 1.2 ns that the enable pins' budget allows.
export MACRO_EARLY_TARGET = 0.60
# Repair aims 0.1 ns above each bound: on one layout it left +0.100 ns on global-route wires where sign-off's
# extraction found -0.209 ns (a compactor gate's enable). At 0.2 ns the partition's cells filled 55.4% of its
# core, over the 55% of the utilization band.
export SETUP_SLACK_MARGIN = 0.1

# Hold into the SRAMs needs margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# Routing: signals stay on Metal1 to Metal5, Metal5 crossing the SRAMs; TopMetal1 carries the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(GROUP_FLOW)fastroute.tcl

# Finish: fill cells only, since the decap cells break Metal1 rules in this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
