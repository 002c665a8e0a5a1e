include = "signoff/temari_d2d.limits.toml"
design = "design.json"

[files]
synth = "build/temari_d2d/synth/synth.v"
def = "build/temari_d2d/final/final.def"
gds = "build/temari_d2d/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/temari_d2d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/temari_d2d.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/memory/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/memory/fakeram_256x64.sv"]

[[macro]]
name = "temari_port"
lef = "build/temari_port/views/temari_port.lef"
gds = "build/temari_port/final/final.gds"
lib = { slow = "build/temari_port/views/temari_port_slow.lib", fast = "build/temari_port/views/temari_port_fast.lib", typical = "build/temari_port/views/temari_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the scan ports with outputs tied low"

# shift-mode, driver and load rows that the limits leave to the project
# (the functional mode bounds the scan ports and gives them no budget)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["core_clk", "tx_clk", "tx_clk90", "rx*_fclk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["tx*_lane*", "tx*_fclk"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
