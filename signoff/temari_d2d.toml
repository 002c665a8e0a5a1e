include = ["signoff/temari_d2d.limits.toml", "signoff/temari_d2d.power.toml"]
design = "design.json"
# tx_clk and tx_clk90 come from one PLL at a fixed phase, and the lanes
# launched on tx_clk are timed against the forwarded clocks from tx_clk90
related_clocks = [["tx_clk", "tx_clk90"]]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain; they drive only scan inputs"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_sync_core_rst.stage"]
reason = "reset synchronizer: core_rst_n is sampled by the top's two-flop synchronizer of core_clk, whose output is the domain's synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_sync_ring_rst.stage"]
reason = "reset synchronizer: ring_rst_n is sampled by the top's two-flop synchronizer of ring_clk, whose output is the domain's synchronous reset"

# reset pins of the ports
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_port*.ring_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_port*.tx_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx0_rst_n"]
to = ["u_port0.rx_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx1_rst_n"]
to = ["u_port1.rx_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx2_rst_n"]
to = ["u_port2.rx_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx3_rst_n"]
to = ["u_port3.rx_rst_n"]
reason = "reset synchronizers inside the port: the pin feeds only the port's own two-flop reset synchronizers, which the port's crossings check verifies as resets; the port's view shows the pin as an input, not as a chain"

# ring node of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle", "u_ring_node.u_ring_reset.state", "u_ring_node.u_core_reset.state"]
reason = "two-stage synchronizers of the ring node's request and acknowledge toggles and of the Gray-coded reset handshake state of each side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request and acknowledge handshake of the ring node: the request fields are written on ring_clk and held while the toggles differ, and the core side acts on them only after access_valid, which follows the synchronized request toggle (the request registers of u_registers also load them in idle cycles, and those loads are overwritten before use)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data", "u_ring_node.core_error"]
reason = "request and acknowledge handshake of the ring node: the access result is held on core_clk while the toggles differ, and the ring side loads it only on a change of the synchronized acknowledge toggle"

# scan inputs of the ports
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs in functional mode: scan_en is held low, and inside each port a scan input drives only the scan input of its chain's first flop, which the scan multiplexer then ignores; the port's view keeps these arcs without the scan_en condition, and the port's own crossings check, with the multiplexers held, finds no crossing from them"
