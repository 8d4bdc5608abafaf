# Suppressor top level
include = "signoff/stap.limits.toml"
design = "design.json"

# The top places about 58,000 cells beside four tiles and ten SRAMs, so each tool gets longer than a block's time-out.
patience = 3

# axi_clk is a synchronous half of clk from the same source, with aligned rising edges.
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_shift.sdc"]

# Scan ports in functional mode keep a quarter of their clock's period outside, as in shift.
[[timing.port]]
name = ["scan_in[10]", "scan_out[10]"]
modes = ["func"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.17]
output_ns = [0.0, 2.17]

# The line counter's upper bits change a port only after 2^25 cycles of one
# line, which this run holds. It is too long for the listed runs, since
# gate-level simulation would repeat it.
[[extra_bench]]
top = "stap_tb"
files = ["tb/stap_tb.sv"]
plusargs = ["+test=long_line"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "stap_tile"
lef = "build/stap_tile/stap_tile.lef"
gds = "build/stap_tile/6_final.gds"
lib = { slow = "build/stap_tile/stap_tile_slow.lib", typical = "build/stap_tile/stap_tile_typ.lib", fast = "build/stap_tile/stap_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to clk, through the two-flop synchronizer of rst_sync"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to axi_clk, through the two-flop synchronizer of rst_sync"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte offset within a word is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# The top holds over 10,000 cells, so its DRC runs the kit's main deck alone, as a release does; the
# extra decks run flat on one thread each, and on the r05 GDS the latch-up rules LU.c and LU.c1 took 5.3 hours.
[decks]
extra_rules = false

[files]
synth = "build/stap/1_synth.v"
odb = "build/stap/6_final.odb"
gds = "build/stap/6_final.gds"
