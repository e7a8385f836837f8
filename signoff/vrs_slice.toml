include = "signoff/vrs_slice.limits.toml"
design = "design.json"
# one flat level of about 60,000 instances: every tool gets three times its usual time
patience = 3

# the group clocks come from one tester timing set, 1.25 ns apart
related_clocks = [["scan_clk_g0", "scan_clk_g1", "scan_clk_g2", "scan_clk_g3"]]

[vars]
results = "build/flow/results/asap7/vrs_slice/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit ships only an empty stub of this one
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Static IR in the functional peak: the workload's stretch in which all eight
# banks write and returns arrive at one per cycle (the bench prints its
# bounds as peak_start_ns and peak_end_ns). Bumps are 16 um pads 50 um
# apart, centred on the die, each over the M9 straps of its own net; three
# points along every strap that lies whole under the pad stand for it. The
# sources are generated: flow/bump_sources.py prints them from the
# floorplan's database.
[power]
mode = "func"
workload = "+test=workload"
from_ns = 2379.3
to_ns = 2605.6
sources.VDD = [
  ["M9", 8.610, 17.440], ["M9", 8.610, 23.440], ["M9", 8.610, 29.440],
  ["M9", 8.610, 117.440], ["M9", 8.610, 123.440], ["M9", 8.610, 129.440],
  ["M9", 14.860, 17.440], ["M9", 14.860, 23.440], ["M9", 14.860, 29.440],
  ["M9", 14.860, 117.440], ["M9", 14.860, 123.440], ["M9", 14.860, 129.440],
  ["M9", 58.610, 67.440], ["M9", 58.610, 73.440], ["M9", 58.610, 79.440],
  ["M9", 64.860, 67.440], ["M9", 64.860, 73.440], ["M9", 64.860, 79.440],
  ["M9", 108.610, 17.440], ["M9", 108.610, 23.440], ["M9", 108.610, 29.440],
  ["M9", 108.610, 117.440], ["M9", 108.610, 123.440], ["M9", 108.610, 129.440],
  ["M9", 114.860, 17.440], ["M9", 114.860, 23.440], ["M9", 114.860, 29.440],
  ["M9", 114.860, 117.440], ["M9", 114.860, 123.440], ["M9", 114.860, 129.440],
  ["M9", 158.610, 67.440], ["M9", 158.610, 73.440], ["M9", 158.610, 79.440],
  ["M9", 164.860, 67.440], ["M9", 164.860, 73.440], ["M9", 164.860, 79.440],
  ["M9", 208.610, 17.440], ["M9", 208.610, 23.440], ["M9", 208.610, 29.440],
  ["M9", 208.610, 117.440], ["M9", 208.610, 123.440], ["M9", 208.610, 129.440],
  ["M9", 214.860, 17.440], ["M9", 214.860, 23.440], ["M9", 214.860, 29.440],
  ["M9", 214.860, 117.440], ["M9", 214.860, 123.440], ["M9", 214.860, 129.440],
]
sources.VSS = [
  ["M9", 5.460, 67.440], ["M9", 5.460, 73.440], ["M9", 5.460, 79.440],
  ["M9", 11.710, 67.440], ["M9", 11.710, 73.440], ["M9", 11.710, 79.440],
  ["M9", 55.460, 17.440], ["M9", 55.460, 23.440], ["M9", 55.460, 29.440],
  ["M9", 55.460, 117.440], ["M9", 55.460, 123.440], ["M9", 55.460, 129.440],
  ["M9", 61.710, 17.440], ["M9", 61.710, 23.440], ["M9", 61.710, 29.440],
  ["M9", 61.710, 117.440], ["M9", 61.710, 123.440], ["M9", 61.710, 129.440],
  ["M9", 105.460, 67.440], ["M9", 105.460, 73.440], ["M9", 105.460, 79.440],
  ["M9", 111.710, 67.440], ["M9", 111.710, 73.440], ["M9", 111.710, 79.440],
  ["M9", 155.460, 17.440], ["M9", 155.460, 23.440], ["M9", 155.460, 29.440],
  ["M9", 155.460, 117.440], ["M9", 155.460, 123.440], ["M9", 155.460, 129.440],
  ["M9", 161.710, 17.440], ["M9", 161.710, 23.440], ["M9", 161.710, 29.440],
  ["M9", 161.710, 117.440], ["M9", 161.710, 123.440], ["M9", 161.710, 129.440],
  ["M9", 205.460, 67.440], ["M9", 205.460, 73.440], ["M9", 205.460, 79.440],
  ["M9", 211.710, 67.440], ["M9", 211.710, 73.440], ["M9", 211.710, 79.440],
]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 0.8

# fixed burst shape, and the one response bit that tells an error
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every density map is one INCR burst of four 16-byte beats"

[[allow]]
what = "constant_output"
names = ["quad_data[6]", "quad_data[12]"]
reason = "bit 0 of the quad origin in x and y, always 0 because a quad is at least two fine pixels wide and high and aligned to its size"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "SLVERR and DECERR set bit 1 and OKAY clears it, so bit 1 alone marks an error"


# core_clk and axi_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_fetch.fetch_request", "u_front.u_reader.fetch_acknowledge", "u_front.u_fifo.read_acknowledge_q", "u_front.u_fifo.read_request_q", "u_front.u_fifo.write_acknowledge_q", "u_front.u_fifo.write_request_q", "u_front.u_fifo.read_gray_q", "u_front.u_fifo.write_gray_q", "u_front.u_fifo.read_binary_q[2]", "u_front.u_fifo.write_binary_q[2]"]
reason = "fetch request and acknowledge, the FIFO flush handshake and the Gray pointers (whose top bit synthesis shares with the binary count), each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fetch.fetch_address"]
to = ["u_front.u_reader.axi_araddr"]
reason = "the map address is held from one fetch request to the next, and the AXI side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fifo.g_entry[*].word_q"]
to = ["u_front.u_fetch.beat_data_q", "u_front.u_fetch.beat_error_q"]
reason = "a FIFO word is written before the Gray write pointer that exposes it, and is read only after that pointer has passed its synchronizer"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its own two-stage reset synchronizer"
