# Render partition, release 2.1 (166.7 MHz, power recovery): the implementation's side of sign-off
include = "signoff/render_part_167_lp.limits.toml"
design = "designs/render_part_167.json"

[files]
synth = "build/render_part/synth/render_part.v"
def = "build/render_part/final/render_part.def"
gds = "build/render_part/final/render_part.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's buffers, for the testbench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/render_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/render_part_shift.sdc"]

# Partition port budgets from the clock plan, against the mean clock arrival
[[timing.port]]
name = ["core_rst_n", "tile_*", "drain_start", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.2, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["drain_valid", "drain_data*", "cfg_rvalid", "cfg_rdata*", "busy"]
modes = ["func"]
output_ns = [-0.2, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports while the functional clock runs, as at the top
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan is added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after synthesis"

# Port kept for the scan interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives already bypassed by the top in test mode, so test_mode only completes the scan port set of the abstract"

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "instance number tied to constants at the top; it only selects read-back data"
