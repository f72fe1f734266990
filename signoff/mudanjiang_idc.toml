include = "signoff/mudanjiang_idc.limits.toml"
design = "build/a0/design.json"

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

[power]
# bump footprints on the M9 straps, written by scripts/power_sources.py from the routed layout
sources.VDD = [["M9", 8.784, 5.320], ["M9", 8.784, 7.606], ["M9", 8.784, 9.891], ["M9", 8.784, 12.177], ["M9", 8.784, 14.463], ["M9", 8.784, 16.749], ["M9", 8.784, 19.034], ["M9", 8.784, 21.320], ["M9", 8.784, 49.960], ["M9", 8.784, 51.960], ["M9", 8.784, 53.960], ["M9", 8.784, 55.960], ["M9", 8.784, 57.960], ["M9", 8.784, 59.960], ["M9", 8.784, 61.960], ["M9", 8.784, 63.960], ["M9", 8.784, 65.960], ["M9", 8.784, 94.600], ["M9", 8.784, 96.600], ["M9", 8.784, 98.600], ["M9", 8.784, 100.600], ["M9", 8.784, 102.600], ["M9", 8.784, 104.600], ["M9", 8.784, 106.600], ["M9", 8.784, 108.600], ["M9", 8.784, 110.600], ["M9", 54.864, 5.320], ["M9", 54.864, 7.606], ["M9", 54.864, 9.891], ["M9", 54.864, 12.177], ["M9", 54.864, 14.463], ["M9", 54.864, 16.749], ["M9", 54.864, 19.034], ["M9", 54.864, 21.320], ["M9", 54.864, 49.960], ["M9", 54.864, 51.960], ["M9", 54.864, 53.960], ["M9", 54.864, 55.960], ["M9", 54.864, 57.960], ["M9", 54.864, 59.960], ["M9", 54.864, 61.960], ["M9", 54.864, 63.960], ["M9", 54.864, 65.960], ["M9", 54.864, 94.600], ["M9", 54.864, 96.600], ["M9", 54.864, 98.600], ["M9", 54.864, 100.600], ["M9", 54.864, 102.600], ["M9", 54.864, 104.600], ["M9", 54.864, 106.600], ["M9", 54.864, 108.600], ["M9", 54.864, 110.600], ["M9", 100.944, 5.320], ["M9", 100.944, 7.606], ["M9", 100.944, 9.891], ["M9", 100.944, 12.177], ["M9", 100.944, 14.463], ["M9", 100.944, 16.749], ["M9", 100.944, 19.034], ["M9", 100.944, 21.320], ["M9", 100.944, 49.960], ["M9", 100.944, 51.960], ["M9", 100.944, 53.960], ["M9", 100.944, 55.960], ["M9", 100.944, 57.960], ["M9", 100.944, 59.960], ["M9", 100.944, 61.960], ["M9", 100.944, 63.960], ["M9", 100.944, 65.960], ["M9", 100.944, 94.600], ["M9", 100.944, 96.600], ["M9", 100.944, 98.600], ["M9", 100.944, 100.600], ["M9", 100.944, 102.600], ["M9", 100.944, 104.600], ["M9", 100.944, 106.600], ["M9", 100.944, 108.600], ["M9", 100.944, 110.600], ["M9", 135.504, 5.320], ["M9", 135.504, 7.606], ["M9", 135.504, 9.891], ["M9", 135.504, 12.177], ["M9", 135.504, 14.463], ["M9", 135.504, 16.749], ["M9", 135.504, 19.034], ["M9", 135.504, 21.320], ["M9", 135.504, 49.960], ["M9", 135.504, 51.960], ["M9", 135.504, 53.960], ["M9", 135.504, 55.960], ["M9", 135.504, 57.960], ["M9", 135.504, 59.960], ["M9", 135.504, 61.960], ["M9", 135.504, 63.960], ["M9", 135.504, 65.960], ["M9", 135.504, 94.600], ["M9", 135.504, 96.600], ["M9", 135.504, 98.600], ["M9", 135.504, 100.600], ["M9", 135.504, 102.600], ["M9", 135.504, 104.600], ["M9", 135.504, 106.600], ["M9", 135.504, 108.600], ["M9", 135.504, 110.600], ["M9", 181.584, 5.320], ["M9", 181.584, 7.606], ["M9", 181.584, 9.891], ["M9", 181.584, 12.177], ["M9", 181.584, 14.463], ["M9", 181.584, 16.749], ["M9", 181.584, 19.034], ["M9", 181.584, 21.320], ["M9", 181.584, 49.960], ["M9", 181.584, 51.960], ["M9", 181.584, 53.960], ["M9", 181.584, 55.960], ["M9", 181.584, 57.960], ["M9", 181.584, 59.960], ["M9", 181.584, 61.960], ["M9", 181.584, 63.960], ["M9", 181.584, 65.960], ["M9", 181.584, 94.600], ["M9", 181.584, 96.600], ["M9", 181.584, 98.600], ["M9", 181.584, 100.600], ["M9", 181.584, 102.600], ["M9", 181.584, 104.600], ["M9", 181.584, 106.600], ["M9", 181.584, 108.600], ["M9", 181.584, 110.600]]
sources.VSS = [["M9", 37.584, 27.640], ["M9", 37.584, 29.640], ["M9", 37.584, 31.640], ["M9", 37.584, 33.640], ["M9", 37.584, 35.640], ["M9", 37.584, 37.640], ["M9", 37.584, 39.640], ["M9", 37.584, 41.640], ["M9", 37.584, 43.640], ["M9", 37.584, 72.280], ["M9", 37.584, 74.280], ["M9", 37.584, 76.280], ["M9", 37.584, 78.280], ["M9", 37.584, 80.280], ["M9", 37.584, 82.280], ["M9", 37.584, 84.280], ["M9", 37.584, 86.280], ["M9", 37.584, 88.280], ["M9", 37.584, 116.920], ["M9", 37.584, 118.920], ["M9", 37.584, 120.920], ["M9", 37.584, 122.920], ["M9", 37.584, 124.920], ["M9", 37.584, 126.920], ["M9", 37.584, 128.920], ["M9", 37.584, 130.920], ["M9", 37.584, 132.920], ["M9", 72.144, 27.640], ["M9", 72.144, 29.640], ["M9", 72.144, 31.640], ["M9", 72.144, 33.640], ["M9", 72.144, 35.640], ["M9", 72.144, 37.640], ["M9", 72.144, 39.640], ["M9", 72.144, 41.640], ["M9", 72.144, 43.640], ["M9", 72.144, 72.280], ["M9", 72.144, 74.280], ["M9", 72.144, 76.280], ["M9", 72.144, 78.280], ["M9", 72.144, 80.280], ["M9", 72.144, 82.280], ["M9", 72.144, 84.280], ["M9", 72.144, 86.280], ["M9", 72.144, 88.280], ["M9", 72.144, 116.920], ["M9", 72.144, 118.920], ["M9", 72.144, 120.920], ["M9", 72.144, 122.920], ["M9", 72.144, 124.920], ["M9", 72.144, 126.920], ["M9", 72.144, 128.920], ["M9", 72.144, 130.920], ["M9", 72.144, 132.920], ["M9", 118.224, 27.640], ["M9", 118.224, 29.640], ["M9", 118.224, 31.640], ["M9", 118.224, 33.640], ["M9", 118.224, 35.640], ["M9", 118.224, 37.640], ["M9", 118.224, 39.640], ["M9", 118.224, 41.640], ["M9", 118.224, 43.640], ["M9", 118.224, 72.280], ["M9", 118.224, 74.280], ["M9", 118.224, 76.280], ["M9", 118.224, 78.280], ["M9", 118.224, 80.280], ["M9", 118.224, 82.280], ["M9", 118.224, 84.280], ["M9", 118.224, 86.280], ["M9", 118.224, 88.280], ["M9", 118.224, 116.920], ["M9", 118.224, 118.920], ["M9", 118.224, 120.920], ["M9", 118.224, 122.920], ["M9", 118.224, 124.920], ["M9", 118.224, 126.920], ["M9", 118.224, 128.920], ["M9", 118.224, 130.920], ["M9", 118.224, 132.920], ["M9", 164.304, 27.640], ["M9", 164.304, 29.640], ["M9", 164.304, 31.640], ["M9", 164.304, 33.640], ["M9", 164.304, 35.640], ["M9", 164.304, 37.640], ["M9", 164.304, 39.640], ["M9", 164.304, 41.640], ["M9", 164.304, 43.640], ["M9", 164.304, 72.280], ["M9", 164.304, 74.280], ["M9", 164.304, 76.280], ["M9", 164.304, 78.280], ["M9", 164.304, 80.280], ["M9", 164.304, 82.280], ["M9", 164.304, 84.280], ["M9", 164.304, 86.280], ["M9", 164.304, 88.280], ["M9", 164.304, 116.920], ["M9", 164.304, 118.920], ["M9", 164.304, 120.920], ["M9", 164.304, 122.920], ["M9", 164.304, 124.920], ["M9", 164.304, 126.920], ["M9", 164.304, 128.920], ["M9", 164.304, 130.920], ["M9", 164.304, 132.920], ["M9", 210.384, 27.640], ["M9", 210.384, 29.640], ["M9", 210.384, 31.640], ["M9", 210.384, 33.640], ["M9", 210.384, 35.640], ["M9", 210.384, 37.640], ["M9", 210.384, 39.640], ["M9", 210.384, 41.640], ["M9", 210.384, 43.640], ["M9", 210.384, 72.280], ["M9", 210.384, 74.280], ["M9", 210.384, 76.280], ["M9", 210.384, 78.280], ["M9", 210.384, 80.280], ["M9", 210.384, 82.280], ["M9", 210.384, 84.280], ["M9", 210.384, 86.280], ["M9", 210.384, 88.280], ["M9", 210.384, 116.920], ["M9", 210.384, 118.920], ["M9", 210.384, 120.920], ["M9", 210.384, 122.920], ["M9", 210.384, 124.920], ["M9", 210.384, 126.920], ["M9", 210.384, 128.920], ["M9", 210.384, 130.920], ["M9", 210.384, 132.920]]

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
