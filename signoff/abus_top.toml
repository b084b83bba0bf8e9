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

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset pin enters a two-stage synchronizer on axi_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the spine's chains stitched after synthesis"
