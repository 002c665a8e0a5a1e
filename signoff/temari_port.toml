include = "signoff/temari_port.limits.toml"
design = "designs/temari_port.json"

[files]
synth = "build/temari_port/synth/synth.v"
def = "build/temari_port/final/final.def"
gds = "build/temari_port/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/temari_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/temari_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the scan ports with outputs tied low"

# port budgets, derived from the top's in the integration manual
[[timing.port]]
name = ["dn_*", "up_*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.374]
output_ns = [0.0, 0.374]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tx_lane*"]
modes = ["func"]
output_ns = [-0.170, 0.170]
both_edges = true
against = "pin"

[[timing.port]]
name = ["rx_lane*"]
modes = ["func"]
input_ns = [0.135, 0.265]
both_edges = true
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["core_clk", "tx_clk", "tx_clk90", "rx_fclk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["tx_lane*", "tx_fclk"]
load_ff = 2

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
