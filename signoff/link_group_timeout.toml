# Sign-off of release 1.3's metal-only change at the partition: the link-silence timeout, rewired in spare
# cells on the rebuilt routed database of release 1.2
include = "signoff/link_group.limits.toml"
name = "link_group_timeout"
design = "build/eco/timeout/link_group.json"
patience = 2

[files]
synth = "build/eco/timeout/synth/link_group.v"
def = "build/eco/timeout/final/link_group.def"
gds = "build/eco/timeout/final/link_group.gds"

# Only metal and vias may change: the cells, their places, the clock tree, ports, pins and outline stay as
# release 1.2 built them
[frozen]
start = "build/flow-group/final/link_group.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: the timeout's logic is made of spare cells that release 1.2 placed, so only their wiring changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "group_id*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "close_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "seg_credit"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 4.2]

# The bench injects a stuck cell through this model to see bist_fail rise
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_fault_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/link_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_group_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/link_group_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/link_group_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# Power over the window in which all 16 links send at full rate while both lanes drain, as the workload run
# marks it; group 0 of the top bench is the partition under test
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"
