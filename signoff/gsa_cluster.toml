include = ["signoff/gsa_cluster.limits.toml", "signoff/gsa_cluster.bumps.toml"]
design = "designs/gsa_cluster.json"

# sixteen tiles read flat take the decks and timing past the default time-outs
patience = 3

[vars]
tile_views = "build/gsa_tile/views"
tile_results = "build/gsa_tile/results/asap7/gsa_tile/base"

[files]
synth = "build/gsa_cluster/results/asap7/gsa_cluster/base/1_2_yosys.v"
odb = "build/gsa_cluster/results/asap7/gsa_cluster/base/6_final.odb"
gds = "build/gsa_cluster/results/asap7/gsa_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsa_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsa_cluster.sdc"]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan chains, half a period on each side in shift, a token 1% in function mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# host stream and status in scan shift, as in function mode
[[timing.port]]
name = "host_in_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "host_out_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[macro]]
name = "gsa_tile"
lef = "$tile_views/gsa_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/gsa_tile_ss.lib", typical = "$tile_views/gsa_tile_tt.lib", fast = "$tile_views/gsa_tile_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# host stream and reset handshakes
[[crossing]]
scheme = "synchroniser"
from = [
  "u_host_if.u_in_fifo.write_gray",
  "u_host_if.u_in_fifo.read_gray",
  "u_host_if.u_out_fifo.write_gray",
  "u_host_if.u_out_fifo.read_gray",
  "u_host_if.u_in_fifo.write_pointer[3]",
  "u_host_if.u_in_fifo.read_pointer[3]",
  "u_host_if.u_out_fifo.write_pointer[3]",
  "u_host_if.u_out_fifo.read_pointer[3]",
  "u_host_if.host_request",
  "u_host_if.host_acknowledge",
  "u_host_if.core_request",
  "u_host_if.core_acknowledge",
  "u_host_if.status_taken_host",
]
reason = "FIFO pointers cross in Gray code, one bit changing per step, and the binary pointer's top bit is the Gray code's top bit, which synthesis keeps in one register; each reset request and acknowledge is a level held until the other side answers; the status-taken toggle changes once per status word, and the core side reads it only while no other status word is outstanding"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_in_fifo.g_word*.word_data", "u_host_if.u_out_fifo.g_word*.word_data"]
reason = "a FIFO word is written before the Gray write pointer that passes it, and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each domain that uses them; the registers that a reset clears take its assertion from that synchronizer, and every other register sees it only through two more flops in its own domain, so that it steps whole on a clock edge at any phase of the assertion"

[[inserted]]
hold = { scan_en = 0, "u_tile[0]/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after synthesis and are stitched after placement: chain k of 0 to 7 runs from scan_in[k] through the clk flops west of the row's middle into tile 0's scan_in[k], on through the sixteen tiles, and from tile 15's scan_out[k] through the clk flops east of the middle to scan_out[k], so tile 0's scan inputs are rewired from the ports to the last west flop of each chain. They are held rather than listed, since they are a block's pins and not ports, and in function mode the tile reads them only at its scan flops' scan inputs, which scan_en at 0 deselects; chain 8 runs through the host_clk flops from scan_in[8] to scan_out[8], in place of the RTL's constant"
