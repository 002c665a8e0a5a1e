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
     - 8 or 16, set from the first synthesis (built at 8)
     - containers packed per core cycle in a port
   * - transmit buffer
     - 32 flits
     - dual-clock FIFO from ``core_clk`` to ``tx_clk``
   * - receive buffer
     - 32 flits
     - an 8-flit dual-clock FIFO from ``rx_fclk`` to ``core_clk`` and a
       24-flit buffer on ``core_clk``
   * - port input buffer
     - 8 beats at ``B = 8``, 12 beats at ``B = 16``
     - whole vectors, held by beat credit (see Throughput)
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
       link, modulo 64; free in a training flit
   * - 31:24
     - release count
     - the sender die's cumulative count of released reassembly entries,
       modulo 256; free in a training flit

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
(4 beats, counting a credit that returns in the same cycle), and the top's
count of its free flit slots is at least 11. Among
eligible ports, the one with the most free flit slots wins, and ties go round
robin starting after the last port chosen. The accepted vector takes the next
sequence number (8 bits). One cycle after acceptance the masked bitmap is
known, and the chosen port's free slot count is charged with
``flits(masked bitmap)``.

The top keeps, per port, a free flit slot count (0 to 32, reset to 32) and a
beat credit count (0 to the port input buffer's depth, reset to that depth).
Slots come back through ``cr_slot_ret`` and beat credits through
``cr_beat_ret``. A window restart or a port whose
``dn_ready`` falls does not touch these counts: the port returns every slot and
credit that it was charged, whether it sends or drops the vector.

Down beats
^^^^^^^^^^

Ports 0 and 1 form the west half and ports 2 and 3 the east half. One 600-bit
down trunk runs from the middle of the top to each half. A skewed staging line
holds beats 1 to 3 of a vector while beat 0 leaves, and the trunk carries one
beat per cycle to the down station of the chosen port. Beat 0 carries the
vector's masked bitmap, sequence number and profile, and the port takes them
from beat 0 alone. The same fields of beats 1 to 3 carry no meaning. The four beats of a vector go out in order, on four consecutive cycles.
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

The packer takes the chunks of the next vector right behind those of the
last one, into the next whole flit of its accumulator. A vector's start flit
waits until the last vector's data flits have been built, so the flits of
each vector stay together and in order. The start flit's fields stay in the
input buffer, where the port's own registers on the beat credit's way out and
the next beat's way in keep them for at least three cycles after the packer
has taken the vector's last beat. The packer therefore takes a vector's last
chunk ahead of its start flit only when every flit before that start flit
has left the packer by the end of the cycle, and the start flit follows
within two cycles. The next vector's chunks can be taken meanwhile.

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

The port's copies of the top's release count and next sequence number
(``cr_release`` and ``cr_next_seq``) move one step a cycle towards the top's
values the short way round, and the link enters READY once each copy is at
most one step behind. The release count and next sequence number stamped
into a flit can therefore be one step behind the top's, also in the first
flits after the link enters READY. After a window restart takes a count
from 140 to 0, say, the copy comes up through 255, so the first idle flits
in READY can carry 255 while the top drives 0. The receiver's rules ignore
such a value: a release report is taken only within
``(next_seq - peer_released) mod 256`` of ``peer_released``, and the head
timer counts a next sequence number ``n`` only when
``1 <= (n - head) mod 256 <= 128``.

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
the write side of the receive FIFO. Framing tries each of the four bit-time
offsets in turn until four consecutive training flits pass their CRC, and
then holds that offset. Four consecutive flits that fail their CRC lose the
alignment. A flit that fails its CRC is discarded and counted.

Good vector flits are written into the receive FIFO while the link is OPEN.
The receive FIFO is a dual-clock FIFO of 8 flits into ``core_clk``. It keeps
the header's kind, sequence and profile or index fields and slots 1 to 6,
because the count fields and the CRC are used in the receive domain only. In
the core domain each flit moves on into a buffer of 24 flits as soon as that
buffer has room, and the flit extractor takes the flits from there in order.
The FIFO and the buffer together are the receive buffer of 32 flits. The
expansion network rebuilds the vector's four beats with every container in
its own position and absent containers zero. Beats leave on the up bus in
order, with ``up_last`` on beat 3. The extractor follows one vector at a time.

The FIFO's writer sees an entry free again about 5.3 ns after writing it:
the write pointer's synchronizer into ``core_clk`` and the move (2.1 ns), and
the read pointer's synchronizer into ``rx_fclk`` and its register (3.2 ns).
At one flit every 1.6 ns the FIFO then holds four flits at most while the
buffer has room. While the buffer is full, every flit in the FIFO and the
buffer is within the credit of 32 flits, which the two hold together, so the
FIFO never refuses a flit that the credit admitted.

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

A beat with sequence number ``q`` is accepted only while ``(q - r) mod 256`` is
below 128, where ``r`` is the read pointer (see Egress) with a read issued in
the same cycle counted. Any other beat belongs to an earlier lap, is dropped
and is counted. This is the epoch check: bit 7 of the sequence number is the
entry's epoch. The check is applied while a beat waits in its station, so a
beat whose entry is read before the beat is written is dropped and counted.

Beat 0 writes the entry's bitmap, its profile ID and its epoch. Entries with
an even number keep their bitmap in the ``fakeram7_128x64`` macro, and entries
with an odd number keep it in a 64 x 64 flop array, so that the egress and
the stations never wait for each other on one bitmap port for long. The
macro's write waits for a cycle in which the egress does not read it. The
beat with ``up_last`` marks the entry complete, with its error flag.

Egress
^^^^^^

The head is the oldest entry whose vector has not yet been taken on
``out_*``. A vector is released, and the head moves on, at the rising edge at
which it leaves on ``out_*`` with ``out_valid`` and ``out_ready`` high. The
read pointer is the entry that the egress reads next, and it runs up to four
entries ahead of the head. The entry at the read pointer is read as soon as
it is complete, whatever ``out_ready`` says, and vectors leave one per cycle
while entries are complete and ``out_ready`` is high. The read reaches the
eight macros of the entry's bank one cycle after it is issued, and their
words are taken into flops in the next cycle, the only one in which they are
valid (see Memory reads). The skid buffer that takes them is the output
register, whose flops drive the ``out_*`` pins, and a queue of three vector
registers. A vector whose words arrive while the output register is free and
the queue is empty goes straight into the output register, and any other
vector enters the queue. The output register takes the oldest vector of the
queue whenever it is free. A read is issued only while fewer than four
vectors are between the read and the pins, counting one that leaves in the
same cycle, so every vector finds a free register. Four
vectors cover the loop from ``out_ready`` through the read to the output
register, which is what one vector per cycle needs. ``out_ready`` reaches
only flops and the enables of clock gates.

The containers come from the eight macros of the entry's bank. The profile's
receive default map and, for an even entry, the stored bitmap are read one
cycle before the data read is issued and kept in flops until it is. The
output bitmap is the stored bitmap OR the default map word. A container
valid only by default is zero, and so is every container that the stored
bitmap does not mark.

A vector whose entry carries the error flag, or whose head timer expired,
leaves with ``out_err`` high, zero containers and a zero bitmap, with its
profile if its start flit arrived and zero otherwise. Each vector that leaves
counts one release, except a vector read before a window restart (see
Restart).

Memory reads
^^^^^^^^^^^^

Every macro sits behind a wrapper with the ports ``enable``, ``write``,
``address``, ``write_data`` and ``read_data``. An access in a cycle with
``enable`` high puts the addressed word on ``read_data`` after the clock edge,
and a write puts the old contents of the word there while it stores
``write_data``. ``read_data`` is valid only in the cycle after a read access.
A write changes it and a cycle without an access leaves it unknown, so every
user takes it into flops in that cycle. The mask map's word is used in the
cycle after acceptance, a ring read of either map is captured in the cycle
after its access, and the egress keeps the default map word, the bitmap and
the containers in flops as described above. The models of the three macros
behave in this way, as the kit's own model of ``fakeram_256x64`` does.

Head timer
^^^^^^^^^^

Each port reports the latest next sequence number that it has seen from the
sibling: the sequence number of a start or data flit plus one, or the sequence
field of an idle flit. Only flits that arrive while the port's link is OPEN or
READY count. Until such a flit has arrived after the link entered OPEN, the
port's report is not valid and the top ignores it, together with the port's
release count. The head timer runs while the read pointer equals the head,
the head entry is not complete and some port's report ``n`` satisfies
``1 <= (n - head) mod 256 <= 128``, which means the sibling has accepted the
head vector. It counts ``core_clk`` cycles and is cleared when the read
pointer moves. When the timer starts, the furthest report ``m`` is captured.
When the timer reaches the head timeout setting, the head and every following
entry below ``m`` that is not complete leave as lost vectors, one per cycle,
because the sibling accepted all of them at least one timeout earlier. Any
beats of them that arrive later fail the epoch check.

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
failed flit at once, a vector flit when it leaves the receive buffer. A
vector flit leaves the receive buffer when the extractor takes it. The core
side keeps a count of these flits, which a count crossing (see Resets) brings
into ``rx_fclk``, where the finished count is kept. Training flits are not
counted. The receiver stamps its finished count into every flit
that it sends the other way.

The sender may send a vector flit only while ``(sent - heard) mod 64`` is below
32, the receive buffer's depth, where ``heard`` is the finished count of the
newest good idle, start or data flit from the receiver. The count fields of
training flits are never taken. Idle flits need no credit. Counts travel as
cumulative values, so a discarded header loses nothing.

The credit round trip is about 26 ns: a flit time and its flight, capture,
CRC check and FIFO write (5.6 ns), the FIFO's pointer synchronizer into
``core_clk``, the move into the buffer and the extractor's take (3.5 ns), the
count of taken flits through its handshaked crossing into ``rx_fclk`` and
the finished count (3.9 ns), the finished count's crossing into ``tx_clk``
(2.4 ns), a wait for the next flit slot (1.6 ns), the return flit and its
flight (3.2 ns), and its capture, decode and synchronizer into ``tx_clk``
(5.6 ns). That is 16 flit times, and a receive buffer of 32 flits keeps the
link busy with a margin of 2.0.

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
port, whose copy of it is stamped into each outgoing flit and can be one step
behind (see Port transmit).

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
     - training flits with state SYNC, none when the link moves on to OPEN
       at once
   * - OPEN
     - in SYNC and the sibling sends SYNC or OPEN; the receive buffer is empty
       and the finished count restarts from 0
     - training flits with state OPEN, at least two
   * - READY
     - in OPEN, two OPEN training flits sent, and the sibling shows OPEN (an
       OPEN training flit, or any good idle or vector flit); the sent count
       and the heard finished count restart from 0
     - idle and vector flits

The link leaves OPEN when it returns to TRAIN from OPEN or READY. Entering
READY is no leave, so the receive side, the reports and ``cr_report_valid``
treat OPEN and READY alike.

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

A window restart empties this die's sequence window, every reassembly entry
that the egress has not read, and the counters (``next_seq``,
``peer_released``, ``head`` and every port's seen and release reports), and
flushes every link of the die. Vectors whose read the egress has issued, at
most four, stay in the skid buffer and leave in order with the usual
handshake, ahead of every vector of the new window, so ``out_valid`` never
falls without a handshake. They count in ``VECTORS_OUT``, and in
``VECTORS_LOST`` with ``out_err``, but not as releases: ``head`` restarts at 0
and moves only when a vector of the new window leaves. The top ignores beats
on the up buses for 16 cycles after a restart, while the ports drop what they
hold. The two dies agree on restarts through the restart number in training
flits.

The die keeps a restart number ``g`` (4 bits) and a propose flag in its core
domain. A ``core_clk`` reset sets ``g = 0``, which means fresh: the die's window is
empty and it needs the sibling to restart too. ``next(g)`` is ``g + 1``, and
``next(15)`` is 2, so ``next()`` makes the numbers 2 to 15. The number 1 is
made only by a fresh pair and is older than every other non-zero number.
Numbers from 2 to 15 are compared in serial order: ``h`` is newer than ``g``
when ``(h - g) mod 14`` is 1 to 6. Of two different non-zero numbers at most
one is newer than the other. For each link the top also keeps a flag ``heard[p]``, set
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
   * - ``g``
     - ``h`` newer than ``g``, ``hp``
     - the sibling restarted: restart, ``g = h``, propose
   * - ``g``, propose
     - ``h`` newer than ``g``, not ``hp``
     - the sibling holds a newer number: restart, ``g = next(h)``, propose
   * - ``g``
     - any other
     - none

A restart clears every ``heard[p]``, and adopting a number does not set it,
because the proposal may be an old flit from before the sibling's last reset.
The die proposes the adopted number until it hears it back, so the sibling
follows even then. No link of a proposing die carries vectors, so a further
restart while it proposes loses nothing. The top clears the flag a few cycles
after a port has heard the number back, and that port may already be in
SYNC, so a link's first SYNC flit can still carry the propose flag. A fresh
pair starts again at 1, below every number that ``next()`` makes, so a die
that proposes 1 restarts past any other number that it hears, and no die
that holds a number adopts 1.

Links carry vectors only between dies with equal, non-zero restart numbers.
A die with such a link restarts its window only for a ``core_clk`` reset of
the sibling, once for each, as long as the links keep to the skew bound in
Timing assumptions. When both dies are reset within a link round trip, a die
without a working link can restart more than once. With two links the model
finds no more restarts than the dies were reset, but with four links a stale
proposal that arrives on two links can add one restart, at which no link is
working. A ``tx_clk`` or ``rx_fclk`` reset retrains links
without a window restart, and the vectors it loses are released as lost by
the sibling's head timer.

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
be held until the sibling's lanes run again.

The receive side watches its clock from the core domain. A heartbeat flop in
the receive domain toggles every four ``rx_fclk`` cycles and crosses on a
two-flop synchronizer, and when no toggle has been seen for 32 core cycles
alignment counts as lost. The framer then searches for the flit boundary
afresh when the clock returns. A stop is the time between the last rising
edge of ``rx_fclk`` before it and the first after it. Because a stop lengthens
one heartbeat interval to the stop plus three clock periods, and each toggle
is seen one cycle early or late, the watch always sees a stop of 34 core
cycles less three ``rx_fclk`` periods or longer (21.7 ns at nominal clocks)
and never sees one of 31 core cycles less three periods or shorter (19.6 ns).
Between the two it depends on the phase.

The watch's flag crosses into the receive domain on a two-flop synchronizer.
A flag set before the first rising edge of ``rx_fclk`` after the stop
reaches the receive side on the second, which is when the first flit put
together across the stop is checked, and no flit from then on is counted.
The flag is set 35 core cycles after the synchronizer's first stage takes the
last toggle, and that stage takes it at most two core cycles after it (one
cycle late), so with the toggle on the last rising edge before the stop the
flag is set at most 37 core cycles after that edge. A stop
of 37 core cycles or longer (26.2 ns at nominal clocks) therefore adds no
``CRC_ERRORS``. Every shorter stop, whether the watch sees it only after the
clock has come back or not at all, cuts the flit in flight while the framer
keeps its offset, so it can add up to four ``CRC_ERRORS`` before the flag
arrives or four failures in a row drop the alignment.

Each dual-clock FIFO and each request and acknowledge crossing takes both
sides' synchronized resets. Either side's reset is carried into the other side
by a synchronizer, and the FIFO stays empty and not ready until both sides are
out of reset.

A count that crosses from a domain that can be reset alone (the finished and
returned counts into ``tx_clk``, the taken count into ``rx_fclk``, the sent,
received and error counts into ``core_clk`` and the open count into
``tx_clk``) crosses in Gray code under the same reset handshake. A reset of
either side stops both sides: the source holds its count until the
destination has stopped, and only then clears it, and the destination holds
the value that it shows, which only its own reset clears. When both sides are out of reset the destination
takes the source's count as its new base and goes on from the value that it
held, so the count that it shows never jumps or steps back. Steps that the
source makes while the handshake is stopped are not carried across. Every
such reset takes the link out of READY, so no vector flit is lost that way.
While the other side's clock does not run, the handshake stays stopped and
the destination shows its held count (0 from power-up).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - empties the top and the ports' core sides, initializes both maps
       (mask all ones, default zero) over 256 cycles, returns port settings
       and counters to their reset values, sets the restart number to 0 and
       takes every link through training; the sibling restarts its window. The
       training payload crosses into ``tx_clk`` by a request and acknowledge
       handshake that the reset stops, so training flits keep the restart
       number and propose flag from before the reset, state TRAIN, while
       ``core_clk`` is in reset. The 0 reaches the lanes only after the
       release, within 9 ``core_clk`` and 13 ``tx_clk`` cycles (16.8 ns at
       nominal clocks), and the sibling restarts its window when it arrives. A
       map write that the reset meets before it is done is lost, and the map
       reads back as initialized
   * - ``tx_rst_n``
     - flushes every port's transmit buffer and serializer and stops the lanes
       and forwarded clocks; every link retrains. The flit in flight is cut
       at any bit time. ``tx_fclk``, whose reset is taken on ``tx_clk90``,
       can stop up to two edges earlier or later than the lane data.
       ``FLITS_SENT`` counts a vector flit whose last bit time was launched,
       so a flit whose forwarded clock stopped first can be counted
   * - ``rxP_rst_n``
     - flushes port P's capture, framing and receive FIFO; link P retrains,
       and the rest of the receive buffer drains as the link leaves OPEN
   * - ``ring_rst_n``
     - loses the ring frames in flight and keeps settings, counters and both
       maps; an access already passed to the core domain completes. The
       interface manual gives the outcome at each edge (section Ring reset)

Floorplan
---------

The die is a rectangle of 1,072.818 x 229.230 um, 4.68 to 1, fixed at RTL
freeze (see Sizes from measured areas), whose long south edge faces the
sibling die. It is built in horizontal bands that follow the
data flow from the lanes at the south edge to the vector pins at the north
edge. The lane band holds one buffer for every lane pin, and the four ports
stand on it in order from west to east, each above its own feed points. Over
the ports the station band holds the stations that exchange beats with each
port and the trunks between them. The storage row holds the reassembly
memories in eight pairs, with a gap in the middle for the ingress, the maps
and the entry and egress control, and a narrow north band holds the egress
output registers under the vector pins. The 40 x 40 um keep-out takes the
south-east corner, east of port 3.

The outline follows the port's footprint, which grew from 243.864 x
96.660 um in run r1 to 244.674 x 96.930 um at RTL freeze. The other figures
of this section come from run o15 of the run
table (recorded as "Top: global route overflow, placement by query and the
power mesh"), which placed and globally routed the top on the port of run r1
(recorded as "First route of the port"). The port's own figures are those of
r1. The memories are stand-in macros with abstract views and typical timing
only, so every figure that contains their area is an estimate.

.. list-table:: Main dimensions of the die (run o15)
   :header-rows: 1

   * - Item
     - Size (um)
     - Place (um)
   * - die
     - 1,067.634 x 228.960
     - origin at the south-west corner
   * - core
     - 1,065.474 x 226.800
     - 1.08 from every edge of the die
   * - lane band
     - 3.24 high
     - y = 1.08 to 4.32
   * - row of ports
     - four ports of 243.864 x 96.660, 10.0 apart
     - y = 4.32 to 100.98, x = 1.104 to 1,006.584
   * - station band
     - 70.09 high
     - y = 100.98 to 171.07
   * - storage row
     - 46.80 high
     - y = 171.07 to 217.87
   * - north band
     - 10.01 high
     - y = 217.87 to 227.88
   * - middle gap of the storage row
     - 150.0 wide
     - x = 458.8 to 608.8
   * - keep-out
     - 40 x 40
     - x = 1,027.634 to 1,067.634, y = 0 to 40

The height is the sum of the bands: 3.24 + 96.66 + 70 + 46.8 + 10 = 226.70 um,
plus 0.05 um of placement grid, rounded up to 840 rows of 0.27 um, which gives
226.80 um of core. The width is the row of ports with its channels, two more
channel widths between port 3 and the keep-out, and the keep-out:
4 x 243.864 + 3 x 10 + 2 x 10 + 40 = 1,065.46 um, rounded up to whole sites.
Neither figure depends on the utilization at present (see Sizes from measured
areas).

Lane band
^^^^^^^^^

The lane band lies between the south edge of the core and the ports. It is
set at 3 um and comes out at 3.24 um (12 rows), because the ports' origins
lie on a 2.16 um grid in y, the pitch at which the rows and the M4 and M5
tracks of the port and the top coincide. Every lane, forwarded-clock and
received-clock pin of the top is wired through exactly one ``BUFx4`` cell
to the port pin straight above it, placed in SLVT. The stage after routing
may step the transmit lane buffers or the forwarded-clock buffer of a port
to LVT or RVT (Timing repair). The buffer is fixed
in the first row of the band under its pin and kept from repair, 520 in all
(4 x 130). Each lane pin of the top lies directly below the port pin that it
serves, so that every stub from feed point to port pin has the same cell and
the same length. The receive resets pass the band without a buffer.

Ports
^^^^^

The ports ``u_port0`` to ``u_port3`` are placed unrotated (R0) at x = 1.104,
254.976, 508.848 and 762.720 um and y = 4.32 um, with origins on the 0.048 um
pitch of M4 and M5 so that the port's pins lie on the top's tracks. The
channels between them are 10.0 um wide, against the specification's limit of
12 um, and each carries the ring hop from one port to the next. Port 3 ends
21.0 um west of the keep-out, so its lanes lie above their feed points like
those of the other ports.

.. list-table:: Pin sides of a port (run r1, spans from the west or south end)
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layer
   * - north
     - down bus ``dn_*``
     - 2.6 to 114.5
     - M5
   * - north
     - ``core_clk``, ``core_rst_n``, credits and reports ``cr_*``
     - 114.8 to 129.1
     - M5
   * - north
     - up bus ``up_*``
     - 129.4 to 241.4
     - M5
   * - south
     - ``tx_lane[31:0]``, ``tx_clk``, ``tx_fclk``, ``tx_clk90``,
       ``tx_lane[63:32]``, ``tx_rst_n``
     - 5.7 to 116.3
     - M5
   * - south
     - ``rx_lane[31:0]``, ``rx_fclk``, ``rx_rst_n``, ``rx_lane[63:32]``
     - 127.7 to 238.1
     - M5
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 6.3 to 51.8
     - M4
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - 59.6 to 90.3
     - M4
   * - east
     - ``ring_out_*``
     - 59.9 to 90.0
     - M4

Keep-out
^^^^^^^^

The keep-out covers the 40 x 40 um at the south-east corner of the die and
is reserved for the link PLL and its regulator. The rows end at its west
edge, a placement blockage covers it, and routing obstructions cover it on
M1 to M5, so it holds no cell, pin or wire below M6. Wires and straps on M6
to M9 may cross it (o15 has power straps on M6 to M9 there). ``tx_clk``,
``tx_clk90`` and ``tx_rst_n`` enter on the south edge 1.5 um apart, starting
6 um west of the keep-out (x = 1,021.6 to 1,024.7 um), next to the link PLL
that drives them.

Station band
^^^^^^^^^^^^

The station band holds each port's down station and up station over that
port. The two down trunks run along it from the vector pins in the middle to
the stations of each half, and so do the shared cross word buses and the
ports' reports. The registers behind each group of a port's north pins are
found by tracing every pin through repeaters, and are held in a region over
that group. A region starts 6 um above the port, which leaves 2 um beside
the port and a 4 um strip to the pins' own wiring, and is sized so that its
registers fill about a third of it, which leaves room for the logic between
them.

.. list-table:: Regions over each port (run o15)
   :header-rows: 1

   * - Pin group
     - Registers
     - Width x height (um)
   * - down bus ``dn_*``
     - 595
     - 112.0 x 5.67
   * - credits and reports ``cr_*``
     - 22
     - 10.3 x 2.43
   * - up bus ``up_*``
     - 1,193
     - 111.8 x 11.34

The reset synchronizer of ``core_rst_n`` stands in a 5.4 um square region in
the middle of the band, centred under ``in_ready`` at x = 533.8 um and y =
136.0 um. Its reset gates ``in_ready``, whose 320 ps budget leaves the gate
the least time, and from the middle its reset reaches the whole die soonest.
The synchronizer of ``ring_rst_n`` stands beside its pin at the west edge.

The band was first set at 43 um. With that setting and a north band of 6 um,
the bands add up to 195.7 um, less than the core height that 62% utilization needs, so the utilization
set the height and the band took what remained, about 61 um in the run before
o15 (a die of 1,069.6 x 215.7 um). Far more wires cross the line beside the
middle gap than the first estimate of about 1,400. In o15, 2,146 nets cross
the west edge of the gap, 2,763 the middle of the die and 2,286 the east edge,
mostly the trunks to the down stations (513 to 572 at each cut), the entry
control and the words from the hubs to the pairs. The global route trials of
o15 gave 108 tracks of overflow with a 64 um band and an 8 um north band and
75 with 70 um and 10 um, and the last changes of that run brought the overflow
to 26 tracks. The band is therefore set at 70 um, which now sets the height of
the die. The middle cut then loads 53% of its 5,739 usable tracks, and the
edges of the gap 36% and 41% of 6,549.

Storage row
^^^^^^^^^^^

The storage row holds the sixteen ``fakeram7_64x256`` macros (33.25 x 46.8 um)
in eight pairs, pairs 0 to 3 over the west half and pairs 4 to 7 over the
east half. Pair ``k`` is macro ``k`` of bank 0 and macro ``k`` of bank 1, which
hold containers ``8*k`` to ``8*k+7``, so pairs 0 to 3 hold beats 0 and 1 and
pairs 4 to 7 beats 2 and 3. Bank 0 is mirrored (MY) and bank 1 unrotated (R0),
so that the pins of both face the 18 um channel between them, from which
both macros are written and read. A pair is 2 x 33.25 + 18 = 84.5 um wide.
Each half is cut into four slots of 114.4 um, and each pair
stands at the outer end of its slot, so that 29.9 um lie between the pairs
and between the innermost pairs and the gap, where the trunks come down.

.. list-table:: Memories of the storage row (run o15, y = 171.07 um)
   :header-rows: 1

   * - Memory
     - Orientation
     - West edge x (um)
   * - pair 0, bank 0 and bank 1
     - MY, R0
     - 1.08, 52.33
   * - pair 1
     - MY, R0
     - 115.51, 166.75
   * - pair 2
     - MY, R0
     - 229.93, 281.18
   * - pair 3
     - MY, R0
     - 344.36, 395.66
   * - mask map, ``fakeram_256x64``
     - MY, pins east towards the middle
     - 466.83
   * - entry bitmaps, ``fakeram7_128x64``
     - MY, pins east
     - 525.47
   * - receive default map, ``fakeram_256x64``
     - R0, pins west towards the middle
     - 584.12
   * - pair 4
     - MY, R0
     - 638.71, 689.96
   * - pair 5
     - MY, R0
     - 753.14, 804.38
   * - pair 6
     - MY, R0
     - 867.56, 918.81
   * - pair 7
     - MY, R0
     - 981.99, 1,033.24

The mask map stands at the west end of the gap, beside the ingress, and the
default map at the east end, beside the egress control, both with their pins
towards the middle. The entry bitmaps stand in the middle of the gap with
their pins east, where the placer puts most of the entry control. The north
band above the row holds the egress output registers under the ``out_*``
pins.

Pins of the top
^^^^^^^^^^^^^^^

.. list-table:: Pins of the top (run ci13)
   :header-rows: 1

   * - Pins
     - Edge
     - Place (um)
     - Layer
   * - ``in_profile``, ``in_bitmap``
     - north
     - x = 467.0 to 472.0, by the mask map
     - M5 and M7
   * - ``in_data`` with ``in_valid`` and ``in_ready`` in its middle
     - north
     - x = 472.0 to 616.1
     - M5 and M7
   * - ``out_valid``, ``out_ready``, ``out_err``, ``out_profile``
     - north
     - x = 616.2 to 616.9, by the default map
     - M5 and M7
   * - ``out_data[256*k+255:256*k]``, ``out_bitmap[8*k+7:8*k]``
     - north
     - 20.2 um centred on the channel of pair ``k``
     - M5 and M7
   * - ``txP_lane``, ``txP_fclk``, ``rxP_lane``, ``rxP_fclk``, ``rxP_rst_n``
     - south
     - straight below the same pin of port P
     - M5
   * - ``tx_clk``, ``tx_clk90``, ``tx_rst_n``
     - south
     - x = 1,037.9 to 1,040.8
     - M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y = 3.7 to 99.8, beside port 0
     - M4
   * - ``core_clk``, ``core_rst_n``
     - west
     - y = 136.4 and 138.4, the middle of the station band
     - M4
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - y = 173.8 to 225.9, beside the storage row
     - M4

The north pins alternate between M5 and M7. The four beats of each data bit
stand side by side (``in_data[j]``, ``in_data[512+j]``, ``in_data[1024+j]``,
``in_data[1536+j]``), so that each trunk's multiplexer and staging for one bit
lie under its four pins. In bit order the four pins of a bit would stand
37.5 um apart, and both trunks would cross the middle of the die nearly
whole. Each 256-bit slice of ``out_data`` stands over the channel of the pair
that holds the same containers, where the egress reads them, with the eight
bits of ``out_bitmap`` that mark those containers. The slice takes 20.2 um,
a little more than the channel, because its pins stand two tracks apart on
M5 and M7. With the bitmap bits in the middle of the die, each egress lane's
registers stood in two places up to 570 um apart, and the tree builder gave
the lane's clock gates trees deep enough to clock them about 256 ps ahead of
their registers, which came off the enable path from ``out_ready``.

Port layout
^^^^^^^^^^^

The port's core is 241.704 x 94.500 um and its die 243.864 x 96.660 um
(r1). The transmit path runs from the down bus pins on the west half of the
north edge south to the transmit lanes under the west half, and the receive
path from the receive lanes under the east half north to the up bus pins on
the east half. Each transmit lane's two launch flops and XOR gate, the
forwarding pair and its XOR, and each receive lane's capture flops with their
input buffers are fixed in the three rows along the south edge, each lane
under its pin. One row holds only about 180 scan flops, so neighbouring lanes
take turns over the three rows. The rest of the port, the transmit and
receive clock domains included, is placed by the placer.

The receive buffer's storage is not held in a southern band. A fence that
held the ``tx_clk``, ``tx_clk90`` and ``rx_fclk`` registers in the southern
15 um contained about 8,600 registers, most of them the receive buffer's
storage, so some 8,000 wires to the read multiplexers outside it crossed one
horizontal line. The port's global route then overflowed by 22,785 tracks
(M3 12,437, M5 10,155), and by 19,764 with a 30 um band. The fence was
replaced by the lane rows alone and by a receive tree that serves the capture
flops on a branch of their own (see Clock trees). Without the fence the
placed port routed globally with 53 tracks of overflow, and detailed routing
ended with no router or antenna violation (r1).

Routing layers and supplies
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Power
     - Kept back at global route
   * - port
     - M2 to M6
     - M4 to M6
     - rails on M1 and M2 and straps on M5 and M6 on a 5.4 um pitch, whose
       M6 straps are the port's supply pins
     - 25%
   * - top
     - M2 to M7
     - M4 to M7, the transmit trunks M5 and M6
     - as in the port, with M7 straps over the ports' M6 pins and the mesh on
       M8 and M9
     - 20% on M2 to M4, 15% on M5 to M7

M1 carries only the rails and the cells' own pins at both levels. M8 and M9
carry the top's power mesh, fed at VDD and VSS bumps that stand on a 50 um
square pitch for each supply, the VSS array 25 um from the VDD array in both
directions. Run o15 has 84 VDD and 88 VSS bumps. The mesh and its bumps are
described in the integration manual (Power).

Timing repair
^^^^^^^^^^^^^

After the clock trees and again on the global routes, setup is repaired
first, then hold at both corners in mode ``func``, then hold in mode
``shift``. The hold repair of ``func`` keeps the setup that it finds, but that
of ``shift`` sees only ``shift``'s setup checks. While it runs, the nets of
every path within 100 ps of ``func``'s setup at the slow corner are held, so
that its padding goes on branches that only ``shift`` needs. The lane chains,
lane buffers and trunks are held through every repair.

The routes of the repaired netlist come from an incremental update of the
first global route. At the top that update has left several times the
overflow of a full route, and a full route of the repaired netlist has
sometimes left more than the update. The top therefore routes the repaired
netlist again in full and keeps whichever of the two routes leaves fewer
tracks over the reserved share.

Detailed routing is followed by a stage of changes on the routed database,
judged on extracted wires at both corners, whose new cells are routed
incrementally:

* At the top, a memory input pin that routing left short of its hold
  requirement gets ``HB4xp67`` cells in front of it, enough for the deficit
  at the fast corner counted at 36 ps each, where its setup spares 85 ps for
  each cell at the slow corner.
* At the top, each port's transmit window is centred. The trunks reach the
  ports with ``tx_clk`` and ``tx_clk90`` a few picoseconds apart, which
  tilts the lanes' window towards setup or hold. The stage reads each port's
  lane setup and hold at both corners from the detailed route's reports,
  made in one timing session per corner, because a session with both
  corners mixes the forwarded clocks' latencies. It measures on one lane
  what an LVT and an RVT ``BUFx4`` add to the SLVT one. It then gives the
  port's 64 lane buffers one flavour and its forwarded-clock buffer one
  flavour, the pair that leaves the best worst figure of the four. The
  lanes move later by their buffers' added delay less the forwarded clock
  buffer's. The footprint is the same, so no wire changes.
* In the port, a transmit lane whose hold slack is below its setup slack at
  some corner has its pin buffer, then its XOR, stepped from SLVT to LVT, as
  long as its setup at every corner stays 0.3 ps above the worst lane's. The
  swap keeps the footprint, so the lane's wires stay.

Sizes from measured areas
^^^^^^^^^^^^^^^^^^^^^^^^^

Each level is sized from its synthesized netlist, with every flop counted as
the scan flop that replaces it. Utilization at the top is the area of the
top's cells, the memories and the four port footprints over the core less the
keep-out. The port starts at 64% and the top at 62%. The outline is fixed at
RTL freeze by the same derivation from that netlist's areas.

The outline is fixed at RTL freeze (tag ``rtl-freeze``) from the netlists
of that RTL as the flow builds them after the scan swap (run fz1 of the run
table). The port's cells take 14,673.4 um2 (63,993 cells). At 64% they need
14,673.4 / 0.64 = 22,927.3 um2 of core. With the height at 0.39 of the
width, the shape of the first estimate, whole sites and rows make the core
242.514 x 94.770 um, 63.8% used, and the 1.08 um margins give a footprint of
244.674 x 96.930 = 23,716.3 um2.

The top's cells take 19,613.1 um2 (88,068 cells) and the memories
26,663.2 um2 (estimate): sixteen of 33.25 x 46.8 um, one of 16.72 x 21.6 um
and two of 16.72 x 42.0 um. With the four footprints of 94,865.0 um2 the top
counts 141,141.4 um2. At 62% that needs 227,647.4 um2, plus 1,600 um2 of
keep-out, 229,247.4 um2 of core. At 5 to 1 this is 1,070.6 x 214.1 um. The
row of ports needs 4 x 244.674 + 3 x 10 + 2 x 10 + 40 = 1,068.70 um, which
whole sites make 1,070.658 um, so the width is the same either way. The
bands need 3.24 + 96.93 + 70 + 46.8 + 10 = 226.97 um, which 841 rows of
0.27 um make 227.07 um, and they set the height. The top therefore starts at
141,141.4 / (1,070.658 x 227.070 - 1,600) = 58.4% (estimate), below the
specification's 62%. Its cells would have to grow by about 8,600 um2 before
the utilization set the height again.

.. list-table:: Outline at RTL freeze (run fz1)
   :header-rows: 1

   * - Figure
     - Port
     - Top
   * - cells, flops as scan flops
     - 14,673.4 um2
     - 19,613.1 um2
   * - memories
     -
     - 26,663.2 um2 (estimate)
   * - port footprints
     -
     - 4 x 23,716.3 um2
   * - starting utilization
     - 64%
     - 62%
   * - core at that utilization
     - 242.514 x 94.770 um
     - 1,070.658 x 214.1 um (estimate)
   * - core of the bands
     -
     - 1,070.658 x 227.070 um
   * - core used
     - 242.514 x 94.770 um
     - 1,070.658 x 227.070 um
   * - die
     - 244.674 x 96.930 um
     - 1,072.818 x 229.230 um, 4.68 to 1
   * - die area
     - 23,716.3 um2
     - 245,922.1 um2
   * - utilization at the start
     - 63.8%
     - 58.4% (estimate)

The widths and heights of this table are the outline from RTL freeze on.
The port's rise after routing comes from the clock trees, the pin buffers,
the delay cells of hold repair and the other repairs (72.3% in run r3).

Clock trees
-----------

Every clock enters at a pin of the top, and no clock is divided. Each port
has its own trees from its clock pins, built and measured on the routed port
(r1, and r4 for the receive tree). The top's trees carry each clock from its
pin to the ports' clock pins and the top's own registers; they were first
built and routed in run c2 on the RTL before the freeze. On the layout of
run ci13 the clock-target script reads the die's ``core_clk`` insertion at
571.4 ps with 71.4 ps of skew across the hierarchy, ``tx_clk`` and
``tx_clk90`` at 449.8 and 436.7 ps with the launch flops within 19.0, 22.5,
21.3 and 16.8 ps of the forwarding flops at ports 0 to 3, and the receive
clocks at 155.8 ps with 17.4 ps of spread (slow corner, nominal arrivals).

.. list-table:: Trees by clock
   :header-rows: 1

   * - Clock
     - At the top
     - In the port (built in r1)
   * - ``core_clk``
     - the tree builder's tree of SLVT ``BUFx8``, ``BUFx12f`` and
       ``BUFx16f`` cells from the west pin over 34,662 registers, with the
       ports' ``core_clk`` pins as sinks balanced by their views' insertion
       and each memory clocked from a copy of its nearest register leaf's
       buffer (c2); the top's clock gates are the SLVT ``ICGx1``
     - one tree over 19,886 registers
   * - ``tx_clk``, ``tx_clk90``
     - two chains of ``BUFx12f`` SLVT cells in the second and fourth rows
       of the lane band, a repeater under each port's ``tx_clk`` pin and
       one between, with a tap under each port pin (c2), both routed on M6
       with M5 for the steps and 0.2 um clear of other wires
     - trees over the transmit domains, and short branches for the 128
       launch flops and the 2 forwarding flops
   * - ``rxP_fclk``
     - one lane buffer from the feed point to port P's ``rx_fclk`` pin,
       placed in o15
     - two roots in the middle of the receive domain over its 2,566 clock
       sinks, the nine wide clock gates driving their leaves, and the
       capture flops' branch from the pin, delayed to the tree's earliest
       register (ci11)
   * - ``ring_clk``
     - the tree builder's tree over 512 registers and the ports' pins (c2),
       with a chain of ``BUFx4`` SLVT cells in front of each leaf of the
       top's own ring registers
     - a plain tree over 384 registers

In mode ``shift`` every root carries the test clock, so the same trees serve
both modes. Paths between two roots are then timed like paths inside one
clock, and their hold needs the roots' insertion to match. The top's ring
registers would otherwise reach ring_clk about 140 ps before its registers
reach core_clk, and every path from the ring node into the core side would
take that much hold padding on nets that the crossing's one-period bound
also times. After the tree is built, one ``BUFx4`` is put in front of each
leaf of the top's ring registers at a time until their mean arrival lies
within half a buffer's delay of the mean arrival of the top's ``core_clk``
registers at the slow corner. The ports' ``ring_clk`` pins keep their place
in the tree, since each port's own crossings were closed against its pins.

The router is held to M6 for both transmit trunks, with M5 for the steps to
the cells, because it otherwise put segments of one trunk on M4, whose
resistance made that clock later at every port downstream of the segment.
A non-default rule keeps other wires 0.2 um from both trunks. Without it the
router laid other M6 wires two tracks from one trunk or the other, 333 um
beside ``tx_clk`` in one layout and 266 um beside ``tx_clk90`` in the next,
and the coupling moved ``tx_clk90`` against ``tx_clk`` at port 0 by about
30 ps between them.

The top's clock gates are the kit's SLVT ``ICGx1``, swapped for the RVT cell
that the RTL's wrapper names before placement, because the enable of the
SLVT gate needs about 35 ps of setup at the slow corner against about 60 ps.
The egress gates take ``out_ready`` from the north edge across the storage
row (review rows 47 and 73).

Port trees
^^^^^^^^^^

The trees are built from SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f`` and
``BUFx16f``, with a ``BUFx16f`` at each root), with a non-default rule on the
upper half of the levels and a skew bound of 30 ps, and are routed on M4 to
M6. In r1 the tree builder placed 3,169 buffers for 28,842 sinks.

Sign-off holds the ``core_clk`` registers behind the port's pins within 35 ps
of their mean arrival. They are given no branch of their own. The tree's skew
bound holds the 1,263 registers behind the ``dn_*``, ``up_*`` and ``cr_*``
pins within 11.5 ps of their mean at the slow corner (r1).

Before the tree is built, each lane's chain is made equal to the forwarded
clock's. An inverter in front of an XNOR is folded into an XOR, the launch
and forwarding flops become ``x4`` SLVT scan flops and the gate an ``x2`` SLVT
XOR, and each flop's other loads move behind a ``BUFx2`` beside it, so that
flop and XOR drive the pin alone. After the tree is built, the lane flops
leave it for branches of their own, each a ``BUFx16f`` root at the clock pin
and ``BUFx8`` leaves over 16 flops each, taken in order of x. The transmit
branch carries two ``BUFx2`` and a ``BUFx12f`` between root and leaves, which
brings the launch flops to the mean arrival of ``tx_clk``, from which the
shift mode's pin budget counts. The forwarding branch carries five ``BUFx2``,
which centres the lanes' setup and hold at the slow corner. The receive
branch serves the 128 capture flops from the ``rx_fclk`` pin. The chains and
branches are held as built through every later repair.

The receive tree is built again after the stock trees and the lane
branches. Two ``BUFx16f`` roots stand in the middle of the receive domain and
are fed from the ``rx_fclk`` pin. The nine clock gates that serve more than
16 registers (the receive FIFO's eight entries and the framer's flit
register) are placed beside them as ``ICGx8DC`` SLVT cells and drive
``BUFx12f`` leaves of at most 16 registers directly. The small gates are
``ICGx2`` SLVT cells on one leaf of their own, and the ungated registers hang
on leaves behind a buffer and one ``BUFx16f`` driver for each compact part of
at most eight leaves. Each register is measured at the edge that triggers it.
In each round the latest register sets the mark again, a gate, leaf or root
whose registers arrive more than 14 ps before it gets a ``BUFx2`` in front,
and a cell that takes its group past the mark comes out again. The capture
branch gets cells in front of its root until it reaches the tree's earliest
register, and a cell comes out again if it overshoots by more than the
branch was short, because each ps of later capture takes a ps of the receive
lanes' hold margin. Each lane carries one ``BUFx2`` between its pin buffer
and its capture flops.

At the top, sign-off counts the ``in_*`` and ``out_*`` budgets from the mean
arrival of the top's own registers, which the ports' views do not enter, so
those budgets hold wherever the registers on the pin paths stand near that
mean. The share of the ``core_clk`` tree ahead of each port's pin is then
that mean less the port's own insertion: 573 - 215 = 358 ps at the slow
corner after routing in c2.

Measured figures
^^^^^^^^^^^^^^^^

The figures below are nominal arrivals without derates on the routed and
extracted layout of run ci12, from the target scripts' run on that layout,
except the rows marked r1, which come from run r1's own corner reports and
count the 5% derate. The targets are the specification's, and those of
insertion and of skew across the hierarchy apply to the die.

.. list-table:: Clock trees of the port
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``core_clk`` insertion from the port's pin
     - under 650 ps
     - 227.5 ps
     - 141.0 ps
   * - ``core_clk`` skew within the port
     - under 60 ps
     - 26.4 ps
     - 17.5 ps
   * - pin registers from their mean arrival (r1)
     - within 35 ps
     - 11.5 ps
     - 9.6 ps
   * - ``tx_clk`` and ``tx_clk90`` insertion
     - under 380 ps
     - 156.3, 131.0 ps
     - 96.3, 73.7 ps
   * - launch flops against the forwarding flops
     - within 20 ps
     - 12.0 ps
     - 4.9 ps
   * - ``rx_fclk`` insertion
     - under 180 ps
     - 131.1 ps
     - 82.1 ps
   * - ``rx_fclk`` spread over all 2,566 sinks
     - under 25 ps
     - 17.3 ps
     - 15.7 ps
   * - ``rx_fclk`` at the 128 capture flops
     -
     - 113.8 to 124.3 ps
     - 66.8 to 72.3 ps
   * - ``ring_clk`` arrival (r1)
     - slew only
     - 147.1 to 157.9 ps
     - 95.4 to 102.3 ps

The receive tree meets its targets at both corners. Its 128 capture flops
arrive within 10.5 ps of each other at the slow corner, at the early end of
the tree, so the receive lanes keep their hold margin.

Shares left to the top
^^^^^^^^^^^^^^^^^^^^^^

The port's figures fix what is left to the top's trees at the slow corner.

* The ``core_clk`` trunk from the west pin to each port's ``core_clk`` pin has
  650 - 227.5 = 422.5 ps of insertion, and the differences between the four
  port pins and the top's own registers have 120 - 26.4 = 93.6 ps of skew.
* The ``tx_clk`` and ``tx_clk90`` trunks have 380 - 156.3 = 223.7 ps to the
  farthest port, port 0, whose clock pins lie about 962 um from the die's,
  and may differ by 20 - 12.0 = 8 ps at any port's pins.
* The ``rxP_fclk`` stubs from the bump to the port's pin have
  180 - 131.1 = 48.9 ps of insertion.

These shares are derived, not measured. The die's insertion, skew across the
hierarchy, transmit match and receive figures, and the transmit window at the
feed points, are measured only once the top's trees are built and the die is
routed.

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
flits (``s = 4``, then 28 containers in five data flits), so each link carries
one vector per 9.6 ns and the four links 0.42 vectors per ns. The links set
the throughput at typical fill. The top delivers at most one vector every two
cycles (0.5 vectors per cycle, 0.71 vectors per ns), because each half's down
trunk carries a vector in four cycles and the halves take turns.

At ``B = 8`` a port packs a beat as two chunks of eight containers, one chunk
per cycle whether or not it holds a valid container, so it takes a vector in
eight cycles. With the vectors spread evenly, the four ports take 0.5 vectors
per cycle, which is exactly the top's rate. Two conditions hold the ports
at that rate:

* The chunks of a vector follow those of the vector before it without a
  gap. A vector's last chunk can wait for the flits ahead of its start flit
  (see Port transmit), and at ``B = 8`` these have left the packer by then.
* The input buffer covers the beat credit loop. Nine cycles pass from the
  packer's take of a beat to the arrival of a beat that its credit pays for:
  two registers in the port and two at the top on the way back, then the
  steering register, the ingress register, the down station, the port's pin
  register and the buffer write. Steering counts a credit in the cycle in
  which it arrives and needs credit for a whole vector, so the buffer holds
  the three beats after the one whose credit is pending and the
  ``ceil(9 B / 16)`` beats that the packer takes meanwhile, rounded up to
  whole vectors: 8 beats at ``B = 8`` and 12 at ``B = 16``. At
  ``B = 16`` the 12 beats cover the loop with no cycle to spare, so a port
  alone takes a vector every four cycles, or as fast as its link carries the
  vectors where that is slower, which is the case for every vector of two
  flits or more.

A link carries ``1 / (1.6 ns * flits)`` vectors per ns. The top and the ports
set the throughput, at 0.5 vectors per cycle, when the four links together
can carry more than 0.71 vectors per ns, which is when a vector takes fewer
than 3.5 flits. A vector of three flits holds at most ``12 + s`` valid
containers, where ``s`` is the count of its start flit, so the top and the
ports set the throughput at 12 valid containers or fewer in any vector, and
at 16 or fewer when beat 0 holds at least four (13 containers in beats 1 to
3 take four flits). Neither has a cycle to spare there, so every cycle in
which ``in_ready`` is low for another reason (a ring access to the mask map,
a full sequence window, a port out of READY) is lost at low fill. The
testbench's low-fill run (0 to 6 valid containers, ``B = 8``) counts the
vectors accepted in a window of 500 ns, about 705 cycles, and measures 0.501
vectors per cycle. One vector more or less at the ends of the window moves
that figure by 0.0014, so it reads as the top's rate of 0.5.

The up stations need one word per 8 valid containers per link, below one
word a cycle in every case, and the cross buses carry at most half of two
ports' words, so the receive side never limits below the top.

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
  an ``rxP_fclk`` reset in any state. Traffic may stop at any point. Each
  port's flits keep their order on its own link, and the links deliver in
  any order between them.
* ``reassembly.m`` is the top's reassembly pipeline cycle by cycle: the entry
  flops (epoch, complete, error, profile valid), the bitmap macro for even
  entries and flops for odd ones, two data banks, two up stations that hold
  ``up_ready`` from a one-beat register, the one-cycle egress read into a
  two-entry skid buffer and the head timer. The design's skid buffer holds
  four vectors in flops (see Egress), and the model keeps the earlier two;
  the testbench's back-pressure run and the egress assertions cover the
  four. Its only stalls are the ones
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

* Each link keeps its flits in order, but the links differ in delay, because
  each has its own receive clock and report crossing and the top takes the
  ports' reports in turn. The difference must stay below one link latency
  (at least the 5.6 ns of launch, flight and capture in Flow control, plus
  the crossing into ``core_clk``), so that a flit always arrives before the
  sibling's answer to a later flit of the same die. The model lets a flit be
  overtaken by any number of later flits of its die on other links, but not
  by such an answer. The design's worst skew against this bound is not yet
  derived.
* Restart numbers are compared in serial order, which holds while fewer than
  seven numbers are made by ``next()`` during the life of a flit on a link.
  Under the skew bound a die makes such a number only after a reset of the
  sibling or by passing a number already on its way. With two ``core_clk``
  resets the model makes at most two (``link_restart_progress``,
  ``fault_next_limit``), passes with three numbers made by ``next()``
  (``link_restart_range``) and fails with two (``fault_serial_range``).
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
  credit round trip (16) give at most 48. The model counts vector flits only,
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
     - superseded by the serial-order rows below
   * - a die without a proposal adopts any proposal other than 0 and ``g``,
       and a proposing die adopts only a larger number
     - with links of unequal delay, die 0 proposes 7 and die 1 proposes 1.
       Die 1 adopts 7 from link 0, and die 0 hears it back and clears its
       proposal. Die 1's earlier proposal of 1 then arrives on link 1 and die
       0 restarts to 1. Die 0 holds 1 and die 1 holds 7, neither proposes,
       and no row applies
     - numbers are compared in serial order and only a newer proposal is
       adopted
   * - a die adopts a newer proposal without proposing it
     - both dies are reset within a round trip. Die 1's proposal of 2 from
       before its reset reaches die 0 after die 0 proposed 1, and die 0
       adopts 2. Fresh die 1 proposes 1 and clears the proposal on die 0's
       earlier (1, propose). Neither proposes again
     - the adopted number is proposed until the die hears it back
   * - a proposing die ignores a newer number held without a proposal
     - fresh die 0 takes die 1's proposal of 2 from before die 1's reset,
       while fresh die 1 has seen a 0 of die 0 and proposes 1. Die 0 ignores
       1 as older, and die 1 ignores 2 because it is not proposed
     - the proposing die restarts with ``next(h)`` and proposes it
   * - a fresh pair starts at 1, inside the serial order of ``next()``
     - a pair on 7. Die 1 is reset, so die 0 restarts to 8 and proposes, and
       is reset with the proposal on the links. Fresh die 1 takes 8, and
       fresh die 0 sees an earlier 0 and proposes 1. Die 1 restarts to 9 on
       die 0's 0 and then adopts 1, which is newer than 9, while die 0 passes
       8 and lands on 9. Each clears its proposal on the other's earlier
       flit: die 0 holds 9, die 1 holds 1, neither proposes, and no row
       applies (``link_restart_pair``, ``fault_pair_bottom``)
     - 1 is kept for the fresh pair and is older than every other number,
       and ``next()`` runs over 2 to 15
   * - adopting a proposal sets ``heard[p]``
     - die 0 adopts die 1's pre-reset 2 on link 1 and marks link 1 heard.
       Die 1's 0, sent after that reset and already answered on link 0, then
       restarts die 0 again, and die 1 restarts a third time for two resets
     - adopting leaves every ``heard[p]`` clear
   * - the epoch check compares a beat with the read pointer of the current
       cycle
     - the head timer releases entry 0 in the cycle in which a station
       writes the last beat of vector 0; the beat passes the check and lands
       in the entry just freed
     - the check uses the read pointer after this cycle's read, so a beat
       whose entry is read in the same cycle is dropped

The epoch check tells a late beat from a new one only while the read pointer
is less than a window (128) past it. A beat later than that passes the check
and is written into an entry that a later vector owns. The head timer starts
only when the sibling has accepted the vector, so with a ``HEAD_TIMEOUT``
above the longest link delay no beat can be that late. A smaller setting is
not protected by the epoch check.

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
       flits on the links and 2 on any one link and direction, open count of
       1 bit, restart numbers 0 to 15 (0 to 4 in ``link_restart_range``)
     - one beat per station, one queued vector per port, skid buffer 2
   * - start
     - both dies paired on restart number 1 (8 and 14 in two runs) and every
       link READY, or the first step of the out-of-order trace
       (``link_trace``); power-up of two fresh dies is two ``core_clk``
       resets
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
     - 6,707,739
     - 55 s
   * - ``link_traffic_progress``
     - none
     - 6
     - safety and progress
     - 2,110,354
     - 94 s
   * - ``link_restart``
     - 2 ``core_clk`` resets
     - 1
     - safety
     - 10,045,684
     - 88 s
   * - ``link_restart_progress``
     - 2 ``core_clk`` resets
     - none
     - safety and progress, at most two numbers made by ``next()``
     - 1,439,294
     - 47 s
   * - ``link_restart_vector``
     - 2 ``core_clk`` resets
     - 1 of one flit, 2 flits on the links
     - safety and progress
     - 1,662,310
     - 49 s
   * - ``link_restart_half``, ``link_restart_wrap``
     - 2 ``core_clk`` resets, starting at 8 and 14
     - none
     - safety and progress
     - 1,269,969 and 1,109,965
     - 39 s and 31 s
   * - ``link_restart_range``
     - 2 ``core_clk`` resets, restart numbers 0 to 5
     - none
     - safety and progress
     - 1,339,680
     - 40 s
   * - ``link_trace``
     - none, from the out-of-order trace
     - none
     - safety and progress
     - 25,073
     - 1 s
   * - ``link_lanes``
     - 1 damaged flit, ``tx_clk`` or ``rxP_fclk`` reset
     - 2
     - safety
     - 7,413,856
     - 61 s
   * - ``link_lanes_progress``
     - 1 damaged flit, ``tx_clk`` or ``rxP_fclk`` reset
     - 1
     - safety and progress
     - 520,617
     - 16 s
   * - ``link_mixed``
     - 1 ``core_clk`` reset and 1 lane fault
     - none
     - safety and progress
     - 3,406,020
     - 104 s
   * - ``reassembly``
     - damaged vectors, lost vectors, timeouts
     - 5
     - safety
     - 1,185,234
     - 120 s
   * - ``reassembly_progress``
     - damaged vectors, lost vectors, timeouts
     - 4
     - safety and progress
     - 288,197
     - 144 s

Every run found no error. The progress runs prove the progress property from
every state reached after the run's last fault.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

A run that took longer than 300 s was cut down, and the cut-down runs leave
these cases unchecked:

* ``link_mixed`` alone combines a ``core_clk`` reset with a lane fault,
  without vectors; no run has three faults or two lane faults. Progress
  after two ``core_clk`` resets is proved without vectors, or with one
  single-flit vector at two flits on the links. Runs with faults carry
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
