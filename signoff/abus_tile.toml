include = "signoff/abus_tile.limits.toml"
design = "designs/abus_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

# configuration path of u_tile0, through abus_top
[[extra_bench]]
top = "abus_config_tb"
files = ["tests/abus_config_tb.sv"]
plusargs = ["+tile=0 +seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/abus_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abus_tile_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "prod_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bank_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 0.72]

[[timing.port]]
name = "arb_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "ack_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
