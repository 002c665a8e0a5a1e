include = "signoff/temari_port.limits.toml"
design = "designs/temari_port.json"
# tx_clk and tx_clk90 come from one PLL at a fixed phase, and the lanes
# launched on tx_clk are timed against the forwarded clock from tx_clk90
related_clocks = [["tx_clk", "tx_clk90"]]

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
input_ns = [0.125, 0.275]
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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain; they drive only scan inputs"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "reset synchronizer: core_rst_n is sampled by the two-flop synchronizer of core_clk, whose output is the domain's synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_tx_reset.stage", "u_tx90_reset.stage"]
reason = "reset synchronizers: tx_rst_n is sampled by one two-flop synchronizer on tx_clk and one on tx_clk90, so that no path runs between the two clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset.stage"]
reason = "reset synchronizer: rx_rst_n is sampled by the two-flop synchronizer of rx_fclk, whose output is the domain's synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "reset synchronizer: ring_rst_n is sampled by the two-flop synchronizer of ring_clk, whose output is the domain's synchronous reset"

# dual-clock buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_txbuf.write_gray", "u_txbuf.read_gray", "u_rxfifo.write_gray", "u_rxfifo.read_gray"]
reason = "two-stage synchronizer of a Gray-coded pointer: the write and read pointers of the transmit buffer and of the receive FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_txbuf.g_entry*.word"]
reason = "FIFO words: each entry of the transmit buffer is written on core_clk and read on tx_clk at a read pointer that advances only behind the synchronized Gray write pointer; a word that the serializer stages while the buffer is empty is marked invalid and dropped"

[[crossing]]
scheme = "qualified"
from = ["u_rxfifo.g_entry*.word"]
reason = "FIFO words: each entry of the receive FIFO is written on rx_fclk and read on core_clk at a read pointer that advances only behind the synchronized Gray write pointer; the receive buffer's entries load the word through clock gates that open only while the synchronized pointers show it written"

# reset handshakes of the buffers and request and acknowledge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_txbuf.u_write_reset.state", "u_txbuf.u_read_reset.state", "u_rxfifo.u_write_reset.state", "u_rxfifo.u_read_reset.state", "u_ring_node.u_ring_reset.state", "u_ring_node.u_core_reset.state", "u_link.u_payload.u_source_reset.state", "u_link.u_payload.u_destination_reset.state", "u_link.u_report.u_source_reset.state", "u_link.u_report.u_destination_reset.state"]
reason = "two-stage synchronizer of the Gray-coded reset handshake state that each side of a dual-clock FIFO or a request and acknowledge crossing shows the other side"

# request and acknowledge handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle", "u_link.u_payload.request_toggle", "u_link.u_payload.ack_toggle", "u_link.u_report.request_toggle", "u_link.u_report.ack_toggle"]
reason = "two-stage synchronizers of the request and acknowledge toggles of the ring node's register access and of the link's payload and report handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request and acknowledge handshake of the ring node: the request fields are written on ring_clk and held while the toggles differ, and the core registers take them only while access_valid, which follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data", "u_ring_node.core_error"]
reason = "request and acknowledge handshake of the ring node: the access result is held on core_clk while the toggles differ, and the ring side loads it only on a change of the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_payload.request_data", "u_link.u_report.request_data"]
reason = "request and acknowledge handshake: the request data register is held while the toggles differ, and the destination loads it only on a change of the synchronized request toggle"

# credit of the receive buffer and link counts
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cross_left.gray", "u_link.u_cross_sent.gray", "u_link.u_cross_received.gray", "u_link.u_cross_errors.gray", "u_link.u_cross_finished.gray", "u_link.u_cross_returned.gray"]
reason = "two-stage synchronizer of a Gray-coded count that steps at most once a source cycle while both sides run: the flits that left the receive buffer into rx_fclk, the sent, received and error counts into core_clk, and the finished and returned counts into tx_clk. A reset of either side stops both sides through a reset handshake, and the code is cleared only once the destination has stopped, so no reset shows the destination a jump"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cross_left.u_source_reset.state", "u_link.u_cross_left.u_destination_reset.state", "u_link.u_cross_sent.u_source_reset.state", "u_link.u_cross_sent.u_destination_reset.state", "u_link.u_cross_received.u_source_reset.state", "u_link.u_cross_received.u_destination_reset.state", "u_link.u_cross_errors.u_source_reset.state", "u_link.u_cross_errors.u_destination_reset.state", "u_link.u_cross_finished.u_source_reset.state", "u_link.u_cross_finished.u_destination_reset.state", "u_link.u_cross_returned.u_source_reset.state", "u_link.u_cross_returned.u_destination_reset.state"]
reason = "two-stage synchronizer of the Gray-coded reset handshake state that each side of a link count crossing shows the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_control.open_count_gray", "u_link.u_control.release_gray", "u_link.u_control.next_sequence_gray"]
reason = "two-stage synchronizer of a Gray-coded count into tx_clk: the open count, and the release count and next sequence number, which step by one a core cycle while the core side runs. A core reset clears them in the same edge as the link code. The serializer holds its open count from the second cycle of ready on, and a release count or next sequence number sampled during the jump reaches only flits chosen after the code has taken the link out of ready, which are training flits whose counts the receiver does not take"

# link state
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_control.link_code", "u_link.u_control.train_toggle", "u_link.u_control.open_toggle", "u_link.u_control.link_open", "u_link.u_serializer.train_epoch", "u_link.u_serializer.train_done", "u_link.u_serializer.open_epoch", "u_link.u_serializer.open_done", "u_link.u_serializer.transmit_up"]
reason = "two-stage synchronizers of link state: the Gray-coded link code and the entry toggles into tx_clk, their echoes (each pair changes one bit at a time) and transmit_up into core_clk, and link_open into rx_fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_framer.aligned", "u_link.u_receive.beat[2]", "u_link.u_receive.receive_up"]
reason = "two-stage synchronizers of single receive-side levels: the alignment flag, the heartbeat (bit 2 of a free-running count) and receive_up into core_clk, and receive_up into tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_control.receive_lost"]
reason = "two-stage synchronizer of a single level into rx_fclk: the core side's verdict that the receive clock stopped, which holds until the framer's cleared alignment flag has come back, so the framer sees it for at least two of its own edges"

# settings
[[crossing]]
scheme = "static"
from = ["cr_port_id"]
reason = "constant input: cr_port_id is tied to a constant for each port instance at the top and sets the ring node number, which is decoded on ring_clk with no register between; it never changes while any clock runs"
