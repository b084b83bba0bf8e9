include = ["signoff/abus_top.limits.toml", "signoff/abus_top.power.toml"]
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abus_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abus_top.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "abus_tile"
lef = "build/tile/views/abus_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/abus_tile_slow.lib", typical = "build/tile/views/abus_tile_typical.lib", fast = "build/tile/views/abus_tile_fast.lib" }

# Scan ports carry nothing in func; a quarter period keeps them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their func budgets.
[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin enters a two-stage synchronizer on clk"

# The AXI reset's first synchronizer stage also gates the bridge's outputs,
# which the reset scheme's structure forbids, so the crossing is taken on its
# reason; tests/abus_axi_reset_tb.sv checks the outcomes.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset pin enters a two-stage synchronizer on axi_clk whose output resets the bridge; the pin, the first stage and the output together clear the next state of the bridge's five ready and response valid registers, so these are low from the first edge that samples the pin low; a fall of the pin near an edge can leave them unsettled in the cycle of that edge, at which the master samples the same reset, and a rise of the pin or of the first stage reaches them only while the synchronizer's output still holds them clear, so no unsettled value passes into them at the release"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the spine's chains stitched after synthesis"

# Register map (doc/interface.rst, "Register map"): bits that no register holds
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the bridge answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[13]", "s_axi_rdata[15]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]",
  "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]",
  "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "no register holds these bits and ID (32'h4142_5553) has them at 0, so every read returns 0 there"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned and bits 1:0 of the address are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
  "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the writable fields are SHADOW's [16] and [11:0] and ERROR's [1:0]; no register stores the other bits"

# configuration path, one run per tile
[[extra_bench]]
top = "abus_config_tb"
files = ["tests/abus_config_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=1 +seed=2", "+tile=2 +seed=3", "+tile=3 +seed=4",
  "+tile=4 +seed=5", "+tile=5 +seed=6", "+tile=6 +seed=7", "+tile=7 +seed=8"]

# AXI resets of one edge and more, with held responses and accesses at the first edge after
[[extra_bench]]
top = "abus_axi_reset_tb"
files = ["tests/abus_axi_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
