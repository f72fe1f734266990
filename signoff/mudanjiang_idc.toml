include = "signoff/mudanjiang_idc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mudanjiang_idc.v"
def = "build/flow/final/mudanjiang_idc.def"
gds = "build/flow/final/mudanjiang_idc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_connectivity[*].u_port.connectivity.u_fifo.read_gray", "g_connectivity[*].u_port.connectivity.u_fifo.write_gray", "u_ring_node.u_request_fifo.read_gray", "u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_response_fifo.read_gray", "u_ring_node.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["g_connectivity[*].u_port.connectivity.u_fifo.storage", "u_ring_node.u_request_fifo.storage", "u_ring_node.u_response_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable for two destination cycles before use"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "connectivity_reset_n", "ring_reset_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-stage reset_sync in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_reset_n", "connectivity_reset_n", "ring_reset_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and the resets are held static while the chains shift"
