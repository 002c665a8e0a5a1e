Temari-D2D specification
========================

Temari-D2D carries packet header vectors between the two dies of a switch.
A header vector is 64 containers of 32 bits, a 64-bit valid bitmap and an
8-bit profile ID. The block takes one vector per core cycle from the switch
core, masks its containers by a per-profile map, and steers whole vectors to
four port partitions. Each port packs the valid containers into 256-bit flits
and sends them over 64 DDR lanes with a forwarded clock. The same block on the
sibling die checks the flits, rebuilds the vectors and releases them to its
core in sequence order.

The pins, registers and ring frames are given in the interface manual. The
integration manual covers clocks, resets, bumps and hand-off views. The review
table of the design lists the faults found in the plan and how they were
fixed.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``temari_d2d``
     - 1
     - ingress, mask map, steering, sequence window, down stations, up
       stations, reassembly memories, entry control, egress, top ring node
   * - port partition
     - ``temari_port``
     - ``u_port0`` to ``u_port3``
     - packing, flit builder, transmit buffer, serializer, lane launch and
       capture, receive buffer, expansion, link control, port ring node

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``B``
     - 8 to 16, set from the first synthesis
     - containers packed per core cycle in a port
   * - transmit buffer
     - 32 flits
     - dual-clock FIFO from ``core_clk`` to ``tx_clk``
   * - receive buffer
     - 32 flits
     - dual-clock FIFO from ``rx_fclk`` to ``core_clk``
   * - port input buffer
     - 8 beats
     - two whole vectors, held by beat credit
   * - sequence window
     - 128 vectors
     - outstanding vectors from this die to the sibling
   * - reassembly entries
     - 128
     - entry ``e`` is the sequence number modulo 128

Vector format
-------------

Container ``i`` occupies bits ``32*i+31`` to ``32*i`` of ``in_data`` and
``out_data``. Bit ``i`` of the bitmap marks container ``i`` valid. A vector
moves inside the block as four beats of 16 containers. Beat ``b`` carries
containers ``16*b`` to ``16*b+15``, with container ``16*b+j`` at bits
``32*j+31`` to ``32*j`` of the beat's 512-bit data field.

Flit format
-----------

A flit is eight 32-bit slots, 256 bits. Slot ``s`` occupies flit bits
``32*s+31`` to ``32*s``. Slot 0 is the header and slot 7 is the CRC.

.. list-table:: Header (slot 0)
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 1:0
     - kind
     - 0 idle, 1 training, 2 start, 3 data
   * - 9:2
     - sequence
     - the vector's sequence number; in an idle flit the sender's next
       sequence number; zero in a training flit
   * - 17:10
     - profile or index
     - profile ID in a start flit, flit index (1 to 10) in a data flit, zero
       otherwise
   * - 23:18
     - finished count
     - the sender's cumulative count of flits that it has finished on this
       link, modulo 64
   * - 31:24
     - release count
     - the sender die's cumulative count of released reassembly entries,
       modulo 256

Bits 31:18 are the count fields. They are written by the serializer as the
flit leaves, and every other field is written by the flit builder.

A start flit carries the vector's masked bitmap in slot 1 (bits 31:0) and
slot 2 (bits 63:32), and the first ``s`` valid containers of the vector in
slots 3 to 6, where ``s = min(4, popcount(bitmap[15:0]))``. A data flit
carries the next six valid containers in slots 1 to 6. Valid containers are
taken in increasing container number. Unused slots are zero. A vector with
``k`` valid containers therefore takes

    ``flits(bitmap) = 1 + ceil(max(0, k - s) / 6)``

flits, from one flit for an empty vector to 11 flits for a full one. The top,
the ports and the reference model use this formula. The start flit is built
from beat 0 alone, so the flit count does not depend on when the packer
produced each container.

An idle flit has zero in slots 1 to 6 and carries the sender's next sequence
number, which is the sequence number that the sender's top will give to the
next vector it accepts.

A training flit carries the link state in slot 1.

.. list-table:: Training payload (slot 1 of a training flit)
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 3:0
     - restart number
     - the die's restart number, 0 while the die is fresh
   * - 4
     - propose
     - the die has started this restart number and waits for the sibling to
       take it
   * - 6:5
     - link state
     - 0 TRAIN, 1 SYNC, 2 OPEN
   * - 31:7
     - zero
     -

Slots 2 to 6 of a training flit hold ``32'hA5C3_5A3C`` each, so that the lanes
toggle during alignment.

CRC
^^^

Slot 7 is the CRC-32 of slots 0 to 6, with the IEEE 802.3 polynomial
``0x04C11DB7``. The register starts at ``0xFFFFFFFF``. The 224-bit message
``{slot6, slot5, slot4, slot3, slot2, slot1, slot0}`` is shifted in from its
most significant bit, without reflection, and the register is stored without
a final inversion. With ``crc_next = {crc[30:0], 1'b0} ^ (crc[31] ^ m ? 32'h04C11DB7 : 0)``
for each message bit ``m``, slot 7 is the register after the last bit
(slot 0 bit 0).

The CRC is affine in the message, so the flit builder computes a partial CRC
with the count fields at zero, and the serializer adds the contribution of
the count fields, which is the same register update started from zero over a
message that holds only the count bits. The two results are XORed.

Lane order
^^^^^^^^^^

A flit takes four bit times on the 64 lanes, two ``tx_clk`` cycles. Flit bit
``j`` is sent on lane ``j mod 64`` in bit time ``floor(j / 64)``. Bit time 0
is launched by a rising ``tx_clk`` edge, bit time 1 by the next falling edge,
and so on. The receiver finds the flit boundary among the four bit-time
offsets during training.

Data flow
---------

Ingress and mask
^^^^^^^^^^^^^^^^

A vector is accepted on the rising ``core_clk`` edge at which ``in_valid`` and
``in_ready`` are both high. The same edge registers the vector and applies
``in_profile`` to the mask map's address, so the map word is read out one cycle
later. The masked bitmap is ``in_bitmap & mask_map[in_profile]``. Masked
containers are never sent.

``in_ready`` is a flop output, low when any of these holds in the cycle:

* ``core_clk`` logic is in reset or the maps are being initialized,
* the sequence window holds 128 vectors,
* no port is eligible for steering,
* the ring accesses the mask map in this cycle (read or write).

Steering
^^^^^^^^

The port for the next vector is chosen from state alone, a cycle ahead of the
vector. A port is eligible when its ``dn_ready`` is high, its down trunk can
take four beats in the next four cycles, it has beat credit for a whole vector
(4 beats), and the top's count of its free flit slots is at least 11. Among
eligible ports, the one with the most free flit slots wins, and ties go round
robin starting after the last port chosen. The accepted vector takes the next
sequence number (8 bits). One cycle after acceptance the masked bitmap is
known, and the chosen port's free slot count is charged with
``flits(masked bitmap)``.

The top keeps, per port, a free flit slot count (0 to 32, reset to 32) and a
beat credit count (0 to 8, reset to 8). Slots come back through ``cr_slot_ret``
and beat credits through ``cr_beat_ret``. A window restart or a port whose
``dn_ready`` falls does not touch these counts: the port returns every slot and
credit that it was charged, whether it sends or drops the vector.

Down beats
^^^^^^^^^^

Ports 0 and 1 form the west half and ports 2 and 3 the east half. One 600-bit
down trunk runs from the middle of the top to each half. A skewed staging line
holds beats 1 to 3 of a vector while beat 0 leaves, and the trunk carries one
beat per cycle to the down station of the chosen port. Every beat carries the
vector's masked bitmap, sequence number and profile; the port takes them from
beat 0. The four beats of a vector go out in order, on four consecutive cycles.
The top therefore delivers two beats per cycle, at most one vector every two
cycles.

Port transmit
^^^^^^^^^^^^^

The port holds arriving beats in its input buffer and returns one beat credit
for each beat that the packer takes. The packing network compacts the valid
containers of each beat in order, ``B`` per cycle. The flit builder starts a
vector with its start flit, which takes ``s`` containers from beat 0, fills
data flits with six containers each, and computes the partial CRC of each
flit. Flits go straight into the transmit buffer, which is the dual-clock FIFO
into ``tx_clk``.

Each flit in the transmit buffer carries the link's open count (2 bits) of the
moment that its vector's beat 0 was taken. The serializer sends a vector flit
only if its open count is the current one and the link is READY. A flit with an
older open count is read out and discarded, so that a vector taken before the
link left READY is never sent after the link returns. Every flit read from the
transmit buffer, sent or discarded, returns one flit slot to the top.

The serializer sends one flit every two ``tx_clk`` cycles. It stamps the
current finished and release counts into the header as the flit leaves,
completes the CRC, and sends a vector flit only while its credit allows (see
Flow control). It sends an idle flit when the link is READY and it has no
vector flit that it may send, and training flits when the link is not READY.

Lane launch
^^^^^^^^^^^

Each lane's DDR output is two flops, one on each ``tx_clk`` edge, whose outputs
meet in an XOR. The rising-edge flop takes ``bit ^ falling_flop`` and the
falling-edge flop ``bit ^ rising_flop``, so the XOR shows each bit for one bit
time. The forwarded clock ``tx_fclk`` uses the same structure on ``tx_clk90``
with both flops toggling, so its edges sit 200 ps after the data transitions
and data and clock leave through identical cells. When ``tx_clk`` logic is in
reset the lanes and ``tx_fclk`` stop.

Port receive
^^^^^^^^^^^^

Capture flops on both edges of ``rx_fclk`` sample every lane. The receive clock
domain holds the capture flops, framing, the CRC check, header decoding and
the write side of the receive buffer. Framing tries each of the four bit-time
offsets in turn until four consecutive training flits pass their CRC, and
then holds that offset. Four consecutive flits that fail their CRC lose the
alignment. A flit that fails its CRC is discarded and counted.

Good vector flits are written into the receive buffer while the link is OPEN.
In the core domain the flit extractor reads them, and the expansion network
rebuilds the vector's four beats with every container in its own position and
absent containers zero. Beats leave on the up bus in order, with ``up_last`` on
beat 3. The extractor follows one vector at a time.

* A start flit begins a vector. Its flit count comes from its bitmap.
* A data flit whose sequence number and index follow the current vector
  continues it.
* A start flit that arrives while the current vector is incomplete ends the
  current vector with ``up_err`` and then begins its own vector.
* A data flit that does not follow the current vector, or arrives with no
  current vector, is discarded and counted. If a vector was current, it ends
  with ``up_err``.
* When the link leaves OPEN, the current vector is dropped without ``up_err``
  (see Link state).

A vector that ends with ``up_err`` still leaves as four beats, with its
sequence number and profile. Beats completed before the damage carry their
data; the rest are zero, and the top discards the data of an error vector.

Reassembly
^^^^^^^^^^

Sixteen ``fakeram7_64x256`` macros in two banks hold the data of the 128
entries. Entry ``e`` lies in bank ``e[0]`` at word ``e[6:1]``, and macro ``k`` of a
bank holds containers ``8*k`` to ``8*k+7``. Pair ``k`` is macro ``k`` of both banks,
mirrored about one channel. Pairs 0 to 3 (beats 0 and 1) lie over the west half
and pairs 4 to 7 (beats 2 and 3) over the east half.

Each port's up station writes a beat's two 256-bit words into the macros of
its bank, and skips a word that holds no valid container. Inside a half every
station has its own word bus to that half's pairs. One shared cross bus runs
each way across the middle for words that belong to the other half. A macro
takes one access per cycle. The egress read has priority over writes; among
writers the order is free. A station whose word cannot be written holds
``up_ready`` low.

A beat with sequence number ``q`` is accepted only while ``(q - head) mod 256``
is below 128, where ``head`` is the sequence number of the head entry. Any other
beat belongs to an earlier lap, is dropped and is counted. This is the epoch
check: bit 7 of the sequence number is the entry's epoch.

Beat 0 writes the entry's bitmap, its profile ID and its epoch. Entries with
an even number keep their bitmap in the ``fakeram7_128x64`` macro, and entries
with an odd number keep it in a 64 x 64 flop array, so that the egress and
the stations never wait for each other on one bitmap port for long. The
macro's write waits for a cycle in which the egress does not read it. The
beat with ``up_last`` marks the entry complete, with its error flag.

Egress
^^^^^^

The head entry is read as soon as it is complete, whatever ``out_ready`` says,
into a skid buffer, and vectors leave one per cycle while entries are complete
and the skid buffer has room. The containers come from the eight macros of
the head's bank, and the profile's receive default map is read in the same
cycle. The output bitmap is the stored bitmap OR the default map word. A
container valid only by default is zero, and so is every container that the
stored bitmap does not mark.

A vector whose entry carries the error flag, or whose head timer expired,
leaves with ``out_err`` high, zero containers and a zero bitmap, with its
profile if its start flit arrived and zero otherwise. Each vector that leaves
frees its entry and counts one release.

Head timer
^^^^^^^^^^

Each port reports the latest next sequence number that it has seen from the
sibling: the sequence number of a start or data flit plus one, or the sequence
field of an idle flit. Only flits that arrive while the port's link is OPEN or
READY count. Until such a flit has arrived after the link entered OPEN, the
port's report is not valid and the top ignores it, together with the port's
release count. The
head timer runs while the head entry is not complete and some port's report
``n`` satisfies ``1 <= (n - head) mod 256 <= 128``, which means the sibling has
accepted the head vector. It counts ``core_clk`` cycles and is cleared when the
head moves. When the timer starts, the furthest report ``m`` is captured. When
the timer reaches the head timeout setting, the head and every following entry
below ``m`` that is not complete leave as lost vectors, one per cycle, because
the sibling accepted all of them at least one timeout earlier. Any beats of
them that arrive later fail the epoch check.

The timeout must exceed the longest legal link delay: a full transmit buffer
(32 flits, 51.2 ns), a full receive buffer on the sibling (32 flits, 51.2 ns),
the pipelines and synchronizers of both dies (about 20 ns) and the flight time.
The reset value, 1024 cycles (726 ns), leaves a margin of about five for a
flight time under 20 ns.

Flow control
------------

Each link direction keeps two counts, both modulo 64. The sender's sent count
counts every idle and vector flit sent while the link is READY. The receiver's
finished count counts every flit received while the link is OPEN: an idle or
failed flit at once, a vector flit when it leaves the receive buffer. Training
flits are not counted. The receiver stamps its finished count into every flit
that it sends the other way.

The sender may send a vector flit only while ``(sent - heard) mod 64`` is below
32, the receive buffer's depth, where ``heard`` is the finished count of the
newest good flit from the receiver. Idle flits need no credit. Counts travel as
cumulative values, so a discarded header loses nothing.

The credit round trip is about 21 ns: a flit time and its flight, capture,
CRC check and buffer write (5.6 ns), the pointer synchronizer into
``core_clk`` and the read (2.8 ns), the finished count's synchronizer into
``tx_clk`` (2.4 ns), a wait for the next flit slot (1.6 ns), the return flit
and its flight (3.2 ns), and its capture, decode and synchronizer into
``tx_clk`` (5.6 ns). That is 13 flit times, and a receive buffer of 32 flits
keeps the link busy with a margin of 2.4.

Both counts restart from zero each time the link opens (see Link state).

Sequence window and releases
----------------------------

The top keeps at most 128 vectors outstanding. ``next_seq`` is the next
sequence number to give; ``peer_released`` is the sibling's release count as
heard on any link. Each port reports the release count of the newest good
idle, start or data flit. The top takes the report ``r`` that is furthest ahead
among those with ``(r - peer_released) mod 256 <= (next_seq - peer_released) mod 256``.
The window is full when ``(next_seq - peer_released) mod 256 = 128``.

The die's own release count is the head's sequence number. It goes to every
port and is stamped into each outgoing flit.

Link state
----------

Each link has these states, kept in the port's core domain.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Sends
   * - TRAIN
     - after any reset, a flush, or a leave event below
     - training flits with state TRAIN
   * - SYNC
     - the receiver is aligned and the sibling's restart number equals the
       die's, and is not 0
     - training flits with state SYNC
   * - OPEN
     - in SYNC and the sibling sends SYNC or OPEN; the receive buffer is empty
       and the finished count restarts from 0
     - training flits with state OPEN, at least two
   * - READY
     - in OPEN, two OPEN training flits sent, and the sibling shows OPEN (an
       OPEN training flit, or any good idle or vector flit); the sent count
       and the heard finished count restart from 0
     - idle and vector flits

A link in OPEN leaves for TRAIN when a training flit arrives with state TRAIN
or with a restart number other than the die's. A SYNC flit in OPEN is the
expected lag of a sibling that has not yet seen this die's OPEN. A link in
READY leaves for TRAIN when a training flit arrives with a state below OPEN or
a restart number other than the die's. In SYNC, OPEN or READY the link also
leaves for TRAIN when alignment is lost, when the top flushes the ports, when
the port's link enable setting is cleared, or when its ``tx_clk`` or ``rx_fclk``
logic is reset. After leaving, the link sends at least four TRAIN flits before
it sends SYNC again, so that the sibling sees the retrain. ``dn_ready`` is high
only in READY. After leaving READY the link stays out of READY for at least 64
core cycles, so every beat that the top steered to it before ``dn_ready`` fell
has arrived and been dropped. The link's open count advances each time it
enters READY.

While the link is not READY, the port drops every vector that arrives on the
down bus, returns its beat credits at once and its ``flits(bitmap)`` slots, and
the serializer discards every flit in the transmit buffer. A flush of the
transmit buffer by a reset returns the slots of every flit in it.

When the link leaves OPEN, the port drains its receive buffer, drops the
extractor's current vector and every beat that the top has not yet taken,
without sending them, and drops vector flits until it is OPEN again. Beats of
a dropped vector that already reached the top leave its entry incomplete, and
the head timer releases it as lost. The release count and the next sequence
number reported to the top come only from flits that arrive while the link is
OPEN or READY.

The receiver starts its finished count at the first good idle or vector flit
after it enters OPEN. A flit lost before that point is never counted on
either side, so the credit can only be short by the flits damaged in that gap,
and is exact again after the next retrain.

Restart
-------

A window restart empties this die's sequence window, reassembly entries,
skid buffer and counters (``next_seq``, ``peer_released``, ``head`` and every
port's seen and release reports) and flushes every link of the die. The top
ignores beats on the up buses for 16 cycles after a restart, while the ports
drop what they hold. The two
dies agree on restarts through the restart number in training flits.

The die keeps a restart number ``g`` (4 bits) and a propose flag in its core
domain. A ``core_clk`` reset sets ``g = 0``, which means fresh: the die's window is
empty and it needs the sibling to restart too. ``next(g)`` is ``g + 1``,
skipping 0 (1 to 15). For each link the top also keeps a flag ``heard[p]``, set
when the sibling has carried the die's current ``g`` on link ``p``, and cleared by
a restart.

For a good training flit on link ``p`` carrying the sibling's number ``h`` and
propose flag ``hp``:

.. list-table::
   :header-rows: 1

   * - Die
     - Flit
     - Action
   * - fresh
     - ``h = 0``
     - both dies are fresh: ``g = 1``, propose
   * - fresh
     - ``h != 0``, ``hp``
     - take ``h``: ``g = h``, no propose, ``heard[p] = 1``
   * - fresh
     - ``h != 0``, not ``hp``
     - none; the sibling must restart
   * - ``g``
     - ``h = g``
     - ``heard[p] = 1``; a propose flag is cleared
   * - ``g``, propose
     - ``h = 0``
     - none; the sibling has not taken ``g`` yet
   * - ``g``, no propose
     - ``h = 0``, ``heard[p]``
     - the sibling was reset: restart, ``g = next(g)``, propose
   * - ``g``, no propose
     - ``h = 0``, not ``heard[p]``
     - none; the flit was sent before the sibling took ``g``
   * - ``g``, no propose
     - ``h`` not 0 and not ``g``, ``hp``
     - the sibling restarted: restart, ``g = h``, ``heard[p] = 1``
   * - ``g``, propose
     - ``h`` not 0 and not ``g``, ``hp``, ``h > g``
     - restart, ``g = h``, no propose, ``heard[p] = 1``; a proposing die has no
       link past TRAIN, so the second restart loses nothing
   * - ``g``
     - any other
     - none

Links carry vectors only between dies with equal, non-zero restart numbers,
so a window restarts once for each reset of the sibling's ``core_clk``, however
many links deliver the news and in whatever order. A ``tx_clk`` or ``rx_fclk``
reset retrains links without a window restart, and the vectors it loses are
released as lost by the sibling's head timer.

Resets
------

Each clock domain has its own reset input. A reset synchronizer in the domain
samples the input on two flops and drives the domain's synchronous reset, so
both assertion and release are synchronous and every flop of the domain
enters and leaves reset on one clock edge. The ready outputs and FIFO
not-full signals are gated by the synchronized reset, so no interface accepts a
transfer while the logic behind it is in reset.

A domain enters and leaves reset only on edges of its own clock, so each
reset input must stay asserted until its clock has run for at least four
cycles. For ``rxP_rst_n`` that clock is the sibling's forwarded clock, which
stops while the sibling's ``tx_clk`` logic is in reset: the receive reset must
be held until the sibling's lanes run again. The receive side also treats 32
core cycles without a sign of life from its clock as lost alignment.

Each dual-clock FIFO and each request and acknowledge crossing takes both
sides' synchronized resets. Either side's reset is carried into the other side
by a synchronizer, and the FIFO stays empty and not ready until both sides are
out of reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - empties the top and the ports' core sides, initializes both maps
       (mask all ones, default zero) over 256 cycles, returns port settings
       and counters to their reset values, sets the restart number to 0 and
       takes every link through training; the sibling restarts its window
   * - ``tx_rst_n``
     - flushes every port's transmit buffer and serializer and stops the lanes
       and forwarded clocks; every link retrains
   * - ``rxP_rst_n``
     - flushes port P's capture, framing and receive buffer; link P retrains
   * - ``ring_rst_n``
     - loses the ring frames in flight; settings and counters are kept

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - acceptance, mask read, steering charge, staging, trunk, station
     - 3 ``core_clk`` cycles
   * - port input, packing, flit builder, transmit buffer write
     - 3 ``core_clk`` cycles
   * - subtotal
     - 4.25 ns
   * - write pointer synchronizer with worst phase, staging register, read,
       slot alignment, launch
     - 7 ``tx_clk`` cycles, 5.6 ns
   * - clock insertion and pin path
     - about 0.5 ns
   * - total at the worst clock phase
     - about 10.4 ns, against 11 ns

The testbench's latency run measures 8.3 ns at the worst phase it finds, in
RTL simulation without clock insertion or pin delays.

Throughput
----------

Typical fill is 32 valid containers after masking. Such a vector takes six
flits (``s = 4``, then 28 containers in five data flits), so each link carries one
vector per 9.6 ns and the four links 0.42 vectors per ns. The top delivers one
vector every two cycles, 0.71 vectors per ns, and a port at ``B = 16`` packs a
vector in four cycles.

A link carries ``1 / (1.6 ns * flits)`` vectors per ns. The top sets the
throughput when the four links together can carry more than 0.71 vectors per
ns, which is when a vector takes fewer than 3.5 flits, that is at 15 valid
containers or fewer. The up stations need one word per 8 valid containers per
link, below one word a cycle in every case, and the cross buses carry at most
half of two ports' words, so the receive side never limits below the top.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the link protocol and the
reassembly pipeline. They are explored exhaustively by Rumur (``make model``)
at the smallest sizes at which requests collide. Every model checks ownership,
data, order and progress.

* ``link.m`` holds two dies joined by two links. Die 0 sends vectors and die 1
  releases them, and both dies run the link states, the restart handshake,
  the finished and release counts, the reports and the head timer. Flits can
  be damaged, and either die can take a ``core_clk`` reset, a ``tx_clk`` reset or
  an ``rxP_fclk`` reset in any state. Traffic may stop at any point.
* ``reassembly.m`` is the top's reassembly pipeline cycle by cycle: the entry
  flops (epoch, complete, error, profile valid), the bitmap macro for even
  entries and flops for odd ones, two data banks, two up stations that hold
  ``up_ready`` from a one-beat register, the one-cycle egress read into the
  two-entry skid buffer and the head timer. Its only stalls are the ones
  given above: the egress read before writes, ``up_ready``, the epoch check,
  a ring access to the receive default map and the head timeout.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - Link model
     - Reassembly model
   * - ownership
     - a sequence number is given only once its window slot is free; every
       flit slot is free at the top or held by a vector of the port; each
       window of die 1 takes flits from one session of die 0, and each
       session reaches one window
     - a beat writes only an entry that its own vector owns; one access per
       macro per cycle
   * - data
     - the flits that form a vector belong to that vector; a released vector
       comes from the session, lap and sequence number that it is released as
     - every word that a good vector's bitmap marks was written by that
       vector; a good vector has its profile
   * - order
     - vectors leave in sequence order; none leaves twice or before it was
       accepted; a window slot is freed only for a vector that left, with or
       without ``out_err``
     - vectors leave in sequence order, each once; none comes from an
       earlier lap
   * - progress
     - after the last fault the dies agree on a restart number, every link
       is READY, the window is empty and every slot has returned
     - every vector sent leaves and the pipeline empties
   * - messages
     - a receive buffer never overflows, and a link never leaves OPEN on a
       flit of its own handshake
     -

Timing assumptions
^^^^^^^^^^^^^^^^^^

The models have no time, so the bounds that the design relies on are stated as
rules of the model:

* Every link has the same flight time, so flits reach the sibling in the order
  in which they were sent on any link. Without it one flit could stay on a
  link while the other link completes several handshakes.
* A READY link brings a report every flit time, so a release or seen report is
  never more than a fraction of the window old. The model lets a report be at
  most one release old.
* The head timeout exceeds the longest link delay, so the link model releases a
  head as lost only when no flit of it is still on its way, and the reassembly
  model lets a beat arrive after its vector left only while the head is less
  than a window past it.
* A link stays out of READY until every beat steered to it has arrived, and
  its open count does not wrap while a flit of an older count is still queued.
* The sender counts idle flits as well as vector flits, so ``(sent - heard)``
  also grows with idle flits. It stays below 64 because the returning flits
  carry a finished count every flit time: the receive buffer (32) and the
  credit round trip (13) give at most 45. The model counts vector flits only,
  which is the same on both sides.
* Four failures in a row lose the alignment, so failures before the receiver
  starts counting cost at most three flits of credit. The model loses the
  alignment at the second such failure.

Faults found
^^^^^^^^^^^^

Each fault below was found by a model against the rule as first written, and
the models use the corrected rule. Each model keeps the first rule behind a
switch, and ``make -C model/murphi faults`` shows the model failing on it.

.. list-table::
   :header-rows: 1

   * - Rule as first written
     - Counterexample
     - Corrected rule
   * - a link in OPEN leaves on a training flit with a state below OPEN
     - the sibling sends SYNC flits for a round trip; the link enters OPEN on
       the second and leaves on the third, and the two ports retrain for
       ever
     - OPEN leaves only on a TRAIN flit (see Link state)
   * - a port's seen and release reports are 0 after it leaves READY
     - with the head at 2 (of 4 in the model, 128 to 254 in the design) a
       report of 0 starts the head timer, and the head leaves as lost before
       the sibling has accepted it
     - reports are valid only after a flit arrived in OPEN (see Head timer)
   * - the receive side keeps its flits and current vector across a window
       restart
     - die 0 is reset with a vector in die 1's receive buffer; die 1 restarts
       and then releases that vector as the first one of the new window
     - leaving OPEN drains the receive side (see Link state)
   * - a reset flush of the transmit buffer does not return slots
     - a ``tx_clk`` reset with a vector queued leaves the top's slot count short
       for ever
     - the flush returns the slots (see Link state)
   * - the head timer runs only when ``(n - head) mod 256 >= 2``
     - the last vector before an idle gap is lost; the sibling's reports say
       ``head + 1``, and the head never leaves
     - the timer runs from ``n - head = 1`` (see Head timer)
   * - a fresh die takes the sibling's proposal without setting ``heard[p]``
     - die 0 is reset; die 1 restarts and proposes 2 and is reset itself with
       the proposal still on the wire; fresh die 0 takes 2, then discards
       every 0 from fresh die 1 as old, and die 1 waits for a proposal: both
       dies train for ever
     - taking ``h`` also sets ``heard[p] = 1``
   * - a die with a restart number restarts only on ``h = next(g)`` with ``hp``
     - die 1 is reset; die 0 restarts and proposes 2 and is reset with the
       proposal on the wire; fresh die 1 takes 2, while fresh die 0 sees die
       1's earlier 0 and proposes 1. Die 0 proposes 1 and die 1 holds 2
       without proposing, and no row applies
     - a die without a proposal adopts any proposal ``h`` other than 0 and
       ``g``: restart, ``g = h``, ``heard[p] = 1``. A proposing die adopts such a
       proposal only if ``h > g``, and ignores it otherwise. A proposing die has
       no link past TRAIN, so restarting again loses nothing
   * - the epoch check compares a beat with the head of the current cycle
     - the head timer releases entry 0 in the cycle in which a station
       writes the last beat of vector 0; the beat passes the check and lands
       in the entry just freed
     - the check uses the head after this cycle's release, so a beat whose
       entry leaves in the same cycle is dropped

The epoch check tells a late beat from a new one only while the head is less
than a window (128) past it. A beat later than that passes the check and is
written into an entry that a later vector owns. The head timer starts only
when the sibling has accepted the vector, so with a ``HEAD_TIMEOUT`` above the
longest link delay no beat can be that late. A smaller setting is not
protected by the epoch check.

Model sizes and runs
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Link model
     - Reassembly model
   * - window and entries
     - 2, sequence numbers modulo 4
     - 4 entries, two per bank, sequence numbers modulo 8
   * - vectors
     - 1 or 2 flits
     - 2 beats, bitmaps 11 or 10, or ending in ``up_err``
   * - buffers
     - transmit buffer 2 flits, receive buffer 2 flits, counts modulo 4, 3
       flits on the wire, open count of 1 bit, restart numbers 0 to 3
     - one beat per station, one queued vector per port, skid buffer 2
   * - start
     - both dies paired on restart number 1 and every link READY; power-up of
       two fresh dies is two ``core_clk`` resets
     - reset

The runs of ``make model`` (4 threads, 300 s limit each) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Faults per run
     - Vectors
     - Checks
     - States
     - Time
   * - ``link_traffic``
     - none
     - unbounded
     - safety
     - 6,341,787
     - 40 s
   * - ``link_traffic_progress``
     - none
     - 6
     - safety and progress
     - 1,990,626
     - 59 s
   * - ``link_restart``
     - 2 ``core_clk`` resets
     - 1
     - safety and progress
     - 3,121,192
     - 56 s
   * - ``link_lanes``
     - 1 damaged flit, ``tx_clk`` or ``rxP_fclk`` reset
     - 2
     - safety
     - 4,593,970
     - 22 s
   * - ``link_lanes_progress``
     - 1 damaged flit, ``tx_clk`` or ``rxP_fclk`` reset
     - 1
     - safety and progress
     - 289,099
     - 5 s
   * - ``reassembly``
     - damaged vectors, lost vectors, timeouts
     - 5
     - safety
     - 1,185,234
     - 117 s
   * - ``reassembly_progress``
     - damaged vectors, lost vectors, timeouts
     - 4
     - safety and progress
     - 288,197
     - 142 s

Every run found no error. The progress runs prove the progress property from
every state reached after the run's last fault.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

A run that took longer than 300 s was cut down, and the cut-down runs leave
these cases unchecked:

* No run combines a ``core_clk`` reset with a damaged flit or a ``tx_clk`` or
  ``rxP_fclk`` reset, and no run has two of the latter. Runs with faults carry
  one or two vectors, and the reassembly runs four or five vectors, so no
  faulted run wraps its sequence numbers.
* Vectors travel one way. The reverse direction runs the same protocol with
  the roles of the dies swapped.
* A port sends a training flit only when none of its flits is on the wire,
  and an idle flit only when the wire is empty, in which case it arrives at
  once. Repeated training and idle flits carry nothing new, but the model
  does not damage idle flits, and a stale training flit can be at most one
  deep per port.
* Steering may choose any READY port with room, which includes the port that
  the rule in Steering chooses. Beat credits, the link enable setting, the
  ring, the alignment search (one good training flit aligns a port), the
  four TRAIN flits after a retrain and the batch release of the head timer
  are not modelled.
* The reassembly model has one macro per beat and bank and no cross bus,
  and the receive default map is present only as a ring access that stalls
  the egress read.
