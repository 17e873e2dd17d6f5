# Subsystem top level: the implementation's side of sign-off
include = "signoff/paola_lwr.limits.toml"
design = "designs/paola_lwr.json"

[files]
synth = "build/paola_lwr/synth/paola_lwr.v"
def = "build/paola_lwr/final/paola_lwr.def"
gds = "build/paola_lwr/final/paola_lwr.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened partition, four instances
[[macro]]
name = "render_part"
lef = "build/render_part/views/render_part.lef"
gds = "build/render_part/final/render_part.gds"
lib = { slow = "build/render_part/views/render_part_slow.lib", typical = "build/render_part/views/render_part_typ.lib", fast = "build/render_part/views/render_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/paola_lwr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paola_lwr_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap tied at chip level, stable while the ring is out of reset"

# Scan is added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after synthesis"
