Temari-D2D interface
====================

This manual gives every pin of the top and of the port partition, the ring
frame format, the register map and the outcome wherever two requests meet on
one address or resource. Formats of vectors and flits are in the
specification.

Top pins
--------

All ``core_clk`` pins are sampled and driven on the rising edge. Handshake
outputs come from flops, and ``out_ready`` goes only into flops. Once
``out_valid`` is high it stays high, with ``out_data``, ``out_bitmap``,
``out_profile`` and ``out_err`` unchanged, until the rising edge at which
``out_ready`` is high. A window restart does not end it, and only
``core_rst_n`` does.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``tx_clk``
     - in
     - 1
     -
     - link clock, 1.25 GHz
   * - ``tx_clk90``
     - in
     - 1
     -
     - link clock, 200 ps after ``tx_clk``
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - reset of both transmit clocks, low active
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - a vector is offered
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - the vector is accepted at this edge if ``in_valid`` is high
   * - ``in_data``
     - in
     - 2048
     - ``core_clk``
     - containers
   * - ``in_bitmap``
     - in
     - 64
     - ``core_clk``
     - valid bitmap
   * - ``in_profile``
     - in
     - 8
     - ``core_clk``
     - profile ID
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - a vector leaves
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - the switch takes the vector at this edge
   * - ``out_data``
     - out
     - 2048
     - ``core_clk``
     - containers
   * - ``out_bitmap``
     - out
     - 64
     - ``core_clk``
     - stored bitmap OR receive default map
   * - ``out_profile``
     - out
     - 8
     - ``core_clk``
     - profile ID
   * - ``out_err``
     - out
     - 1
     - ``core_clk``
     - the vector was lost or damaged on the link
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``txP_lane``
     - out
     - 64
     - ``txP_fclk``
     - transmit lanes of port P (P = 0 to 3), DDR
   * - ``txP_fclk``
     - out
     - 1
     -
     - forwarded clock of port P
   * - ``rxP_lane``
     - in
     - 64
     - ``rxP_fclk``
     - receive lanes of port P, DDR, center-aligned
   * - ``rxP_fclk``
     - in
     - 1
     -
     - receive clock of port P, from the sibling
   * - ``rxP_rst_n``
     - in
     - 1
     - async
     - reset of port P's receive clock domain, low active
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 40
     -
     - scan chain inputs: 8 for the top, 8 for each port
   * - ``scan_out``
     - out
     - 40
     -
     - scan chain outputs

Port partition pins
-------------------

Every bus that crosses the top to port boundary leaves a flop on one side and
enters a flop on the other. All ``dn_*``, ``up_*`` and ``cr_*`` pins belong to
``core_clk``, except ``cr_port_id``, which is tied.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Function
   * - ``dn_valid``
     - in
     - 1
     - a beat is sent to the port; the top sends a beat only with beat credit
   * - ``dn_beat``
     - in
     - 2
     - beat number
   * - ``dn_seq``
     - in
     - 8
     - sequence number
   * - ``dn_profile``
     - in
     - 8
     - profile ID
   * - ``dn_bitmap``
     - in
     - 64
     - masked bitmap of the whole vector
   * - ``dn_data``
     - in
     - 512
     - the beat's 16 containers; containers not in the bitmap are ignored
   * - ``dn_ready``
     - out
     - 1
     - the port's core side is out of reset and its link is READY
   * - ``up_valid``
     - out
     - 1
     - a beat leaves the port
   * - ``up_ready``
     - in
     - 1
     - the top takes the beat at this edge
   * - ``up_beat``
     - out
     - 2
     - beat number, 0 to 3 in order
   * - ``up_seq``
     - out
     - 8
     - sequence number
   * - ``up_profile``
     - out
     - 8
     - profile ID
   * - ``up_bitmap``
     - out
     - 64
     - bitmap of the whole vector, zero with ``up_err``
   * - ``up_data``
     - out
     - 512
     - the beat's 16 containers in position, absent containers zero
   * - ``up_last``
     - out
     - 1
     - beat 3
   * - ``up_err``
     - out
     - 1
     - with ``up_last``: the vector was damaged
   * - ``cr_beat_ret``
     - out
     - 1
     - one beat credit returned
   * - ``cr_slot_ret``
     - out
     - 4
     - flit slots returned in this cycle
   * - ``cr_release``
     - in
     - 8
     - the die's release count, stamped into outgoing flits
   * - ``cr_next_seq``
     - in
     - 8
     - the die's next sequence number, carried by idle flits
   * - ``cr_rnum``
     - in
     - 4
     - the die's restart number
   * - ``cr_prop``
     - in
     - 1
     - the die's propose flag
   * - ``cr_flush``
     - in
     - 1
     - one-cycle pulse: window restart, the link leaves READY
   * - ``cr_peer_valid``
     - out
     - 1
     - one-cycle pulse with the fields of the newest good training flit. A
       pulse follows as soon as the previous report has crossed from
       ``rx_fclk``, so training flits that arrive meanwhile are not reported
       on their own. At the nominal rate about two in five are reported
   * - ``cr_peer_rnum``
     - out
     - 4
     - the sibling's restart number from that flit
   * - ``cr_peer_prop``
     - out
     - 1
     - the sibling's propose flag from that flit
   * - ``cr_peer_release``
     - out
     - 8
     - release count of the newest good idle, start or data flit; 0 after the
       link leaves OPEN
   * - ``cr_seen_next``
     - out
     - 8
     - newest next sequence number seen (see Head timer); 0 after the link
       leaves OPEN
   * - ``cr_report_valid``
     - out
     - 1
     - ``cr_peer_release`` and ``cr_seen_next`` come from a good idle, start
       or data flit received since the link entered OPEN; low after the link
       leaves OPEN, and the top ignores both reports while it is low
   * - ``cr_port_id``
     - in
     - 2
     - the port's number, tied at the top. The port's ring node is node
       1 + ``cr_port_id`` at all times, also while the core domain is in
       reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north edge
   * - ``tx_clk``, ``tx_clk90``, ``tx_rst_n``
     - in
     - 1
     - south edge
   * - ``rx_fclk``, ``rx_rst_n``
     - in
     - 1
     - south edge
   * - ``tx_lane``, ``tx_fclk``
     - out
     - 64, 1
     - south edge, west half
   * - ``rx_lane``
     - in
     - 64
     - south edge, east half
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_valid``
     - in
     - 1, 1, 8, 1
     - west edge
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - east edge
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - west edge
   * - ``scan_out``
     - out
     - 8
     - west edge

Ring
----

The ring is byte wide on ``ring_clk``. It runs from ``ring_in_*`` through the top
node (node 0), ports 0 to 3 (nodes 1 to 4) and back through one register in
the top to ``ring_out_*``. Every node delays the byte stream by exactly 16 ring
cycles and acts on the frames addressed to it, so the ring's latency is 81
cycles whatever it carries.

A frame is 12 bytes with ``valid`` high, and frames are separated by at least
one byte with ``valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bits 3:0 node, bits 5:4 operation (0 read, 1 write), bits 7:6 zero
   * - 1, 2
     - register address, high byte first
   * - 3 to 10
     - data, least significant byte first: write data, or read data on return
   * - 11
     - status: 0 sent, 1 done, 2 no such register, 3 not done in time

A node takes the address from bytes 1 and 2 and starts a read at byte 3. A
write starts at byte 11, once its data has arrived. The node replaces the data
bytes of a read and the status byte of every frame addressed to it as they
leave. Frames for other nodes pass unchanged. A write to a read-only register
returns status 1 and changes nothing. A read that returns status 2 carries
zero data, and the data of a read that returns status 3 has no meaning.

A node runs one access at a time. It is busy from the start of an access until
the core domain answers it, which can be after the access's frame has left. A
frame whose access would start while the node is busy is not started, returns
status 3 and is not made. An access that has started is made, and it returns
status 3 if it is not finished when its frame's bytes leave.

A result that reaches the ring side in the cycle in which its frame's status
byte leaves is dropped, and the frame returns status 3.

Core-domain registers and memories are reached by a request and acknowledge
crossing, which takes at most 6 ring cycles when the core does not stall it.

A node's ring side runs on while its core domain is in reset, and it always
decodes its own node number. While the core domain is in reset, and at
power-up until ``core_clk`` has run with ``core_rst_n`` asserted, the node
takes every frame addressed to it and returns status 3 without making the
access. Frames for other nodes pass unchanged. The crossing runs again at most
8 ring cycles after ``core_rst_n`` is released, and an access that would start
before then is refused in the same way. A register read whose byte 0 arrives 5
ring cycles or more after the release is therefore served. An access that the
core reset meets before it is done is lost, and one that is done just before
the reset can be made and still return status 3. At node 0 a map access after
a core reset also waits for the maps' initialization (see Top registers).

Ring reset
^^^^^^^^^^

``ring_rst_n`` is sampled on the rising edge of ``ring_clk`` by a synchronizer
in the top and in each port, and every node enters and leaves reset at the
second edge after the first edge that samples the new level. The outcomes
below are exact when the pin changes like ``ring_in_*``, within the ring input
budget. A pin that changes at an edge can reach some nodes one edge later than
others, and the edges of those nodes then move by one.

A node in reset empties its delay line and its result buffer and drives
``valid`` low, so every frame on the ring is lost and ``ring_out_valid`` is low
from the first edge in reset until frames sent after the reset come round.
Settings, counters and both maps are kept. An access that a node has passed to
the core domain before the reset is completed there, so a write that has
started takes effect.

After its reset a node takes bytes only from a frame boundary. A frame whose
``ring_in_valid`` is high at the node's last edge in reset is dropped whole,
and the node drives ``valid`` low for the rest of it, so no byte of it reaches
a later node or ``ring_out_*``. Only node 0 can meet such a frame, because the
other nodes receive no byte for 16 cycles after the reset. A node starts no
access in its first seven edges out of reset, while its request and
acknowledge crossing clears. A read for node 0 whose byte 0 arrives at one of
node 0's first four edges out of reset therefore returns status 3 with zero
data and is not made. A write starts at byte 11 and is not affected.

The table counts ``ring_clk`` edges from the edge at which node 0 samples byte
0 of a frame on ``ring_in_*`` (edge 0). Node n (0 for the top, 1 + P for port
P) samples byte i of the frame at edge 16n + i, starts a read at edge 16n + 3
and a write at edge 16n + 11. Byte i leaves on ``ring_out_*`` at edge 80 + i.
An assertion at edge a means that edge a is the first to sample ``ring_rst_n``
low, so the nodes are in reset from edge a + 2. A release at edge r means that
edge r is the first to sample it high, so edge r + 1 is the last edge in reset
and edge r + 2 the first out of it. The table holds while ``core_clk`` runs out
of reset, when the reset lasts at least four cycles, when the frame follows at
least one cycle with ``ring_in_valid`` low, and when no access from before the
reset is still waiting in the core domain.

.. list-table:: Ring reset against a frame for node n
   :header-rows: 1

   * - ``ring_rst_n``
     - Node n
     - Other nodes
     - ``ring_out_*``
     - Write
   * - asserted at edge 16n or 16n + 1
     - takes the first one or two bytes, loses them at the reset and makes no
       access
     - lose the bytes that they hold; node 0 takes no later byte of the frame
     - no byte of the frame
     - no effect
   * - asserted at edge 16n + 2 or 16n + 3
     - starts a read at edge 16n + 3 and drops its result; makes no write
     - as above
     - no byte of the frame
     - no effect
   * - released at edge 0, 1, 2 or 3 (the same for any edge from -1 to 10)
     - makes no access
     - node 0 drops the whole frame; the others receive none of it
     - no byte of the frame
     - no effect
   * - released at edge -5, -4, -3 or -2 (byte 0 at one of node 0's first four
       edges out of reset)
     - node 0 returns status 3 for a read, with zero data, and makes no access;
       node 0 serves a write; nodes 1 to 4 serve the frame
     - pass the frame unchanged
     - the whole frame, at edges 80 to 91
     - takes effect
   * - released at edge -6 or earlier
     - serves the frame
     - pass the frame unchanged
     - the whole frame, at edges 80 to 91
     - takes effect

For an assertion at any edge a, a write for node n takes effect when a is
16n + 11 or later and not when a is 16n + 9 or earlier. At 16n + 10 the
request and the reset meet in the crossing, and either outcome is allowed.
A read for node n is made in the core domain exactly when a is 16n + 2 or
later. The frame leaves ``ring_out_*`` whole when a is 90
or later. When a is 79 to 89, bytes 0 to a - 79 leave and ``ring_out_valid`` is
low from edge a + 2. Otherwise no byte of the frame leaves.

A map access that waits for the map's initialization after a core reset can
outlast a ring reset. It is completed without an answer. The ring reset clears
node 0's record of it, so node 0 starts the next access for a frame addressed
to it although the core domain is still busy, and that access runs after the
map access. It returns status 3 if it is not done before its frame's bytes
leave, and is still made. This is the one case in which a node starts an
access while an earlier one is still running.

Top registers (node 0)
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000`` to ``0x00FF``
     - ``MASK_MAP``
     - RW
     - all ones
     - mask of profile ``address[7:0]``
   * - ``0x0100`` to ``0x01FF``
     - ``DEFAULT_MAP``
     - RW
     - zero
     - receive default map of profile ``address[7:0]``
   * - ``0x0200``
     - ``HEAD_TIMEOUT``
     - RW
     - 1024
     - bits 15:0, head timeout in ``core_clk`` cycles
   * - ``0x0201``
     - ``WINDOW_STATUS``
     - RO
     -
     - 7:0 ``next_seq``, 15:8 ``peer_released``, 23:16 ``head``, 27:24 restart
       number, 28 propose, 35:32 ``dn_ready`` of ports 0 to 3
   * - ``0x0202``
     - ``VECTORS_IN``
     - RO
     - 0
     - vectors accepted, 32 bits, wrapping
   * - ``0x0203``
     - ``VECTORS_OUT``
     - RO
     - 0
     - vectors that left, 32 bits
   * - ``0x0204``
     - ``VECTORS_LOST``
     - RO
     - 0
     - vectors that left with ``out_err``
   * - ``0x0205``
     - ``BEATS_LATE``
     - RO
     - 0
     - beats dropped by the epoch check
   * - ``0x0206``
     - ``RESTARTS``
     - RO
     - 0
     - window restarts

The maps are initialized by ``core_rst_n``, and a map access waits for the end
of initialization. The counters are reset by ``core_rst_n``.

Port registers (node 1 + P)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``LINK_CONTROL``
     - RW
     - 1
     - bit 0 link enable; while 0 the link stays in TRAIN
   * - ``0x0001``
     - ``LINK_STATUS``
     - RO
     -
     - 1:0 state (0 TRAIN, 1 SYNC, 2 OPEN, 3 READY), 3:2 bit-time offset,
       4 aligned, 11:8 sibling's restart number, 13:12 open count (modulo
       4), other bits zero. Bit 4 reads 0 once the receive clock watch sees
       a stop of ``rx_fclk`` (specification, Resets), until the framer has
       found the flit boundary again
   * - ``0x0002``
     - ``FLITS_SENT``
     - RO
     - 0
     - vector flits sent, 32 bits, wrapping. A vector flit is counted once
       its last bit time has been launched. A transmit reset can stop
       ``tx_fclk`` up to two bit times earlier or later than the lanes, so
       each transmit reset can leave one counted flit that the sibling does
       not receive whole
   * - ``0x0003``
     - ``FLITS_RECEIVED``
     - RO
     - 0
     - good vector flits received
   * - ``0x0004``
     - ``CRC_ERRORS``
     - RO
     - 0
     - flits that failed their CRC while aligned
   * - ``0x0005``
     - ``RETRAINS``
     - RO
     - 0
     - times the link left READY
   * - ``0x0006``
     - ``VECTORS_DROPPED``
     - RO
     - 0
     - vectors dropped at the port while the link was not READY
   * - ``0x0007``
     - ``FLITS_DISCARDED``
     - RO
     - 0
     - data flits discarded by the extractor

The port's settings and counters are reset by ``core_rst_n``, also while the
other clock domains run on. Every counter reads 0 after ``core_rst_n`` and
counts no event from before its release.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - mask map
     - ring read or write against the ingress
     - ``in_ready`` is low in the cycle of the ring access. A vector accepted
       before it uses the old word, one accepted after it the new word.
   * - receive default map
     - ring access against the egress
     - the egress read waits one cycle. A vector read from its entry after
       the write uses the new word; up to four vectors already read from
       their entries keep the old one.
   * - one macro pair
     - several stations, or a station and the cross bus
     - one write per macro per cycle; the order among writers is free
   * - one bank
     - egress read against station writes
     - the egress read goes first; the writes wait
   * - bitmap macro
     - egress read against a beat 0 write
     - the egress read goes first; the write waits
   * - one entry
     - a late beat of a timed-out vector
     - dropped by the epoch check and counted in ``BEATS_LATE``
   * - skid buffer
     - window restart against vectors already read
     - vectors whose read was issued leave in order with the handshake,
       ahead of the new window. They count in ``VECTORS_OUT`` but not as
       releases. Entries not yet read are emptied.
   * - release and seen reports
     - several ports report for one sibling
     - the top takes the report furthest ahead within the window
