include = "signoff/mudanjiang_idc_d0.limits.toml"
name = "mudanjiang_idc_d0"
# B0's sources with C1's patches and D0's
design = "build/d0/design.json"

[files]
synth = "build/d0/synth/mudanjiang_idc.v"
def = "build/d0/final/mudanjiang_idc.def"
gds = "build/d0/final/mudanjiang_idc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["d0/macros/fakeregfile_128x64.sv"]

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
sources.VDD = [["M9", 8.784, 4.060], ["M9", 8.784, 6.060], ["M9", 8.784, 8.060], ["M9", 8.784, 10.060], ["M9", 8.784, 12.060], ["M9", 8.784, 14.060], ["M9", 8.784, 16.060], ["M9", 8.784, 18.060], ["M9", 8.784, 20.060], ["M9", 8.784, 43.660], ["M9", 8.784, 45.660], ["M9", 8.784, 47.660], ["M9", 8.784, 49.660], ["M9", 8.784, 51.660], ["M9", 8.784, 53.660], ["M9", 8.784, 55.660], ["M9", 8.784, 57.660], ["M9", 8.784, 59.660], ["M9", 8.784, 83.260], ["M9", 8.784, 85.260], ["M9", 8.784, 87.260], ["M9", 8.784, 89.260], ["M9", 8.784, 91.260], ["M9", 8.784, 93.260], ["M9", 8.784, 95.260], ["M9", 8.784, 97.260], ["M9", 8.784, 99.260], ["M9", 54.864, 4.060], ["M9", 54.864, 6.060], ["M9", 54.864, 8.060], ["M9", 54.864, 10.060], ["M9", 54.864, 12.060], ["M9", 54.864, 14.060], ["M9", 54.864, 16.060], ["M9", 54.864, 18.060], ["M9", 54.864, 20.060], ["M9", 54.864, 43.660], ["M9", 54.864, 45.660], ["M9", 54.864, 47.660], ["M9", 54.864, 49.660], ["M9", 54.864, 51.660], ["M9", 54.864, 53.660], ["M9", 54.864, 55.660], ["M9", 54.864, 57.660], ["M9", 54.864, 59.660], ["M9", 54.864, 83.260], ["M9", 54.864, 85.260], ["M9", 54.864, 87.260], ["M9", 54.864, 89.260], ["M9", 54.864, 91.260], ["M9", 54.864, 93.260], ["M9", 54.864, 95.260], ["M9", 54.864, 97.260], ["M9", 54.864, 99.260], ["M9", 100.944, 4.060], ["M9", 100.944, 6.060], ["M9", 100.944, 8.060], ["M9", 100.944, 10.060], ["M9", 100.944, 12.060], ["M9", 100.944, 14.060], ["M9", 100.944, 16.060], ["M9", 100.944, 18.060], ["M9", 100.944, 20.060], ["M9", 100.944, 43.660], ["M9", 100.944, 45.660], ["M9", 100.944, 47.660], ["M9", 100.944, 49.660], ["M9", 100.944, 51.660], ["M9", 100.944, 53.660], ["M9", 100.944, 55.660], ["M9", 100.944, 57.660], ["M9", 100.944, 59.660], ["M9", 100.944, 83.260], ["M9", 100.944, 85.260], ["M9", 100.944, 87.260], ["M9", 100.944, 89.260], ["M9", 100.944, 91.260], ["M9", 100.944, 93.260], ["M9", 100.944, 95.260], ["M9", 100.944, 97.260], ["M9", 100.944, 99.260], ["M9", 135.504, 4.060], ["M9", 135.504, 6.060], ["M9", 135.504, 8.060], ["M9", 135.504, 10.060], ["M9", 135.504, 12.060], ["M9", 135.504, 14.060], ["M9", 135.504, 16.060], ["M9", 135.504, 18.060], ["M9", 135.504, 20.060], ["M9", 135.504, 43.660], ["M9", 135.504, 45.660], ["M9", 135.504, 47.660], ["M9", 135.504, 49.660], ["M9", 135.504, 51.660], ["M9", 135.504, 53.660], ["M9", 135.504, 55.660], ["M9", 135.504, 57.660], ["M9", 135.504, 59.660], ["M9", 135.504, 83.260], ["M9", 135.504, 85.260], ["M9", 135.504, 87.260], ["M9", 135.504, 89.260], ["M9", 135.504, 91.260], ["M9", 135.504, 93.260], ["M9", 135.504, 95.260], ["M9", 135.504, 97.260], ["M9", 135.504, 99.260], ["M9", 181.584, 4.060], ["M9", 181.584, 6.060], ["M9", 181.584, 8.060], ["M9", 181.584, 10.060], ["M9", 181.584, 12.060], ["M9", 181.584, 14.060], ["M9", 181.584, 16.060], ["M9", 181.584, 18.060], ["M9", 181.584, 20.060], ["M9", 181.584, 43.660], ["M9", 181.584, 45.660], ["M9", 181.584, 47.660], ["M9", 181.584, 49.660], ["M9", 181.584, 51.660], ["M9", 181.584, 53.660], ["M9", 181.584, 55.660], ["M9", 181.584, 57.660], ["M9", 181.584, 59.660], ["M9", 181.584, 83.260], ["M9", 181.584, 85.260], ["M9", 181.584, 87.260], ["M9", 181.584, 89.260], ["M9", 181.584, 91.260], ["M9", 181.584, 93.260], ["M9", 181.584, 95.260], ["M9", 181.584, 97.260], ["M9", 181.584, 99.260]]
sources.VSS = [["M9", 37.584, 23.860], ["M9", 37.584, 26.146], ["M9", 37.584, 28.431], ["M9", 37.584, 30.717], ["M9", 37.584, 33.003], ["M9", 37.584, 35.289], ["M9", 37.584, 37.574], ["M9", 37.584, 39.860], ["M9", 37.584, 63.460], ["M9", 37.584, 65.460], ["M9", 37.584, 67.460], ["M9", 37.584, 69.460], ["M9", 37.584, 71.460], ["M9", 37.584, 73.460], ["M9", 37.584, 75.460], ["M9", 37.584, 77.460], ["M9", 37.584, 79.460], ["M9", 37.584, 103.060], ["M9", 37.584, 105.060], ["M9", 37.584, 107.060], ["M9", 37.584, 109.060], ["M9", 37.584, 111.060], ["M9", 37.584, 113.060], ["M9", 37.584, 115.060], ["M9", 37.584, 117.060], ["M9", 37.584, 119.060], ["M9", 72.144, 23.860], ["M9", 72.144, 26.146], ["M9", 72.144, 28.431], ["M9", 72.144, 30.717], ["M9", 72.144, 33.003], ["M9", 72.144, 35.289], ["M9", 72.144, 37.574], ["M9", 72.144, 39.860], ["M9", 72.144, 63.460], ["M9", 72.144, 65.460], ["M9", 72.144, 67.460], ["M9", 72.144, 69.460], ["M9", 72.144, 71.460], ["M9", 72.144, 73.460], ["M9", 72.144, 75.460], ["M9", 72.144, 77.460], ["M9", 72.144, 79.460], ["M9", 72.144, 103.060], ["M9", 72.144, 105.060], ["M9", 72.144, 107.060], ["M9", 72.144, 109.060], ["M9", 72.144, 111.060], ["M9", 72.144, 113.060], ["M9", 72.144, 115.060], ["M9", 72.144, 117.060], ["M9", 72.144, 119.060], ["M9", 118.224, 23.860], ["M9", 118.224, 26.146], ["M9", 118.224, 28.431], ["M9", 118.224, 30.717], ["M9", 118.224, 33.003], ["M9", 118.224, 35.289], ["M9", 118.224, 37.574], ["M9", 118.224, 39.860], ["M9", 118.224, 63.460], ["M9", 118.224, 65.460], ["M9", 118.224, 67.460], ["M9", 118.224, 69.460], ["M9", 118.224, 71.460], ["M9", 118.224, 73.460], ["M9", 118.224, 75.460], ["M9", 118.224, 77.460], ["M9", 118.224, 79.460], ["M9", 118.224, 103.060], ["M9", 118.224, 105.060], ["M9", 118.224, 107.060], ["M9", 118.224, 109.060], ["M9", 118.224, 111.060], ["M9", 118.224, 113.060], ["M9", 118.224, 115.060], ["M9", 118.224, 117.060], ["M9", 118.224, 119.060], ["M9", 164.304, 23.860], ["M9", 164.304, 26.146], ["M9", 164.304, 28.431], ["M9", 164.304, 30.717], ["M9", 164.304, 33.003], ["M9", 164.304, 35.289], ["M9", 164.304, 37.574], ["M9", 164.304, 39.860], ["M9", 164.304, 63.460], ["M9", 164.304, 65.460], ["M9", 164.304, 67.460], ["M9", 164.304, 69.460], ["M9", 164.304, 71.460], ["M9", 164.304, 73.460], ["M9", 164.304, 75.460], ["M9", 164.304, 77.460], ["M9", 164.304, 79.460], ["M9", 164.304, 103.060], ["M9", 164.304, 105.060], ["M9", 164.304, 107.060], ["M9", 164.304, 109.060], ["M9", 164.304, 111.060], ["M9", 164.304, 113.060], ["M9", 164.304, 115.060], ["M9", 164.304, 117.060], ["M9", 164.304, 119.060], ["M9", 210.384, 23.860], ["M9", 210.384, 26.146], ["M9", 210.384, 28.431], ["M9", 210.384, 30.717], ["M9", 210.384, 33.003], ["M9", 210.384, 35.289], ["M9", 210.384, 37.574], ["M9", 210.384, 39.860], ["M9", 210.384, 63.460], ["M9", 210.384, 65.460], ["M9", 210.384, 67.460], ["M9", 210.384, 69.460], ["M9", 210.384, 71.460], ["M9", 210.384, 73.460], ["M9", 210.384, 75.460], ["M9", 210.384, 77.460], ["M9", 210.384, 79.460], ["M9", 210.384, 103.060], ["M9", 210.384, 105.060], ["M9", 210.384, 107.060], ["M9", 210.384, 109.060], ["M9", 210.384, 111.060], ["M9", 210.384, 113.060], ["M9", 210.384, 115.060], ["M9", 210.384, 117.060], ["M9", 210.384, 119.060]]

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

# D0 keeps C0's abstract: its ports, the place of every pin and their order along each edge, and the outline.
# The start is C0's routed DEF without its eight one-port timeline SRAMs and its nets
# (make build/d0/c0_frozen_start.def), because D0's sign-off loads no view of that SRAM.
[frozen]
start = "build/d0/c0_frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision D0 is a new layout in C0's slot, whose abstract must stay C0's"
