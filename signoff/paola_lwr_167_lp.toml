# Subsystem top level, release 2.1 (166.7 MHz, power recovery): the implementation's side of sign-off
include = "signoff/paola_lwr_167_lp.limits.toml"
design = "designs/paola_lwr_167.json"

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
report = "build/signoff/render_part_167_lp/report.json"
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

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge between the ring node and the register file, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_high", "u_ring_node.address_low", "u_ring_node.data_high", "u_ring_node.data_low", "u_ring_node.access_write"]
reason = "address, write data and direction are held in the ring domain from request up to acknowledge, and the register file reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ring_node.out_data"]
reason = "read data is held in the core domain while acknowledge is high, and the ring node loads it only after its synchronized acknowledge"
