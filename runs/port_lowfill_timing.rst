Port packing at low fill, and the port's placed timing
======================================================

At ``B`` = 8 the testbench's low-fill run failed: the ingress took 0.377
vectors per cycle against the 0.45 that the run asks for. The pending list
put it down to the port's two-vector input buffer not covering the credit
round trip. Counters on each port's input buffer and packer, read over the
run's 500 ns window (705 cycles), showed another cause first.

Cause
-----

Each port packed 66 or 67 vectors in the window, one per 10.7 cycles against
the 8 that two chunks a beat allow. With a vector at the head of the input
buffer, the packer stood idle in 17 to 19 % of all cycles, and the buffer was
empty in only 5 to 7 %:

.. code-block:: text

   cycles 705 in_valid 705 accepted 266 (0.377/cycle)
   port0 vectors 66 beats 267 buffer empty 0.050 packer waits 0.194 credit below 4 0.759
   port1 vectors 66 beats 262 buffer empty 0.071 packer waits 0.186 credit below 4 0.699

The packer took a new vector only once every data flit of the last one had
been built, so that its start flit would follow them. A vector whose last
valid containers sat in a late chunk kept the packer idle for up to five
cycles while those containers went through the take, select and compaction
stages. No input buffer depth could have hidden that: the packer alone came
to about 10 cycles a vector, 0.39 vectors per cycle for four ports.

With the packer fixed, the credit loop was the next limit, at 0.471 vectors
per cycle with each port's buffer empty 6 % of the time. A beat credit
reached steering four cycles after the packer took the beat, and steering
counted it only from the cycle after. The loop was one cycle longer than the
eight beats, at two cycles a beat, can cover.

Fix
---

The packer now takes the chunks of the next vector right behind the last
one, from the next whole flit of its accumulator. Only the start flit waits
for the last vector's data flits. Each chunk carries a tag of its vector
through the pipeline, so the containers written ahead of the start flit are
counted for the vector behind, and the flit totals wait in a holding register
until the start flit has gone. The vector's last chunk waits for its start
flit, so the head of the input buffer stays on the vector's entries until the
start flit is built. This takes 33 registers a port.

Steering counts a beat credit in the cycle in which it arrives, because an
acceptance at the next edge can use it. An assertion holds every acceptance
to four credits. The port still refuses every beat while its core side is in
reset, since ``dn_ready`` is gated by the reset as before.

A third vector slot in the input buffer (about 2,400 registers a port) was
not needed. Returning the credit when a beat's first chunk is taken also gave
0.501 in a trial, but it relies on the second chunk being taken within the
loop's nine cycles, which stalls of the accumulator do not guarantee, so it
was not kept.

Placed timing
-------------

Commit ``9c40ff9`` read -65.5 ps on the receive clock at placement, on the
framer's CRC check, and -5.2 ps on ``core_clk``, on the extractor's load from
the receive buffer. The same RTL on the flow scripts and library files of
this record, in which the port's link logic is no longer held to the southern
band, reads +7.7 ps and +8.6 ps, so most of that deficit had gone with the
flow change. The changes below add margin on these paths and on the ones
that came near zero during the work:

* The framer takes the CRC of slots 0 to 5 from the flit register's input as
  the flit loads, in two registered parts because slots 4 and 5 can come from
  the capture flops, and adds slot 6, which can come from the falling-edge
  samples, in the check cycle. The flit register has a clock gate of its
  own, so the CRC shares its input without a load multiplexer.
* The extractor reads slots 1 and 2 from its bitmap register only, which
  takes one load off those bits of the receive buffer's read multiplexer and
  saves 64 registers.
* The positions of the first four start containers, in the extractor and in
  the input buffer's start flit, come from saturating counts joined over
  doubling spans. The packing network's prefix counts are formed over
  doubling spans too.
* The packer sums a vector's data containers by halves as it is taken, reads
  its flit counts from a table, loads its gap counts through a clock gate and
  forms its position sums for both kinds of take. The link control forms both
  steps of its release and sequence counts beside the comparison, and the
  slot return forms the remainder after fifteen beside the total.

Results
-------

Both columns are the port flow at ``B`` = 8 (``make LEVEL=temari_port
place``, 4 threads, slow corner, ideal clocks) on the same flow scripts and
library files. Only the port's RTL and steering differ. The low-fill figures
are the sign-off bench runs at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - low-fill ingress (vectors per cycle)
     - 0.377
     - 0.501
   * - synthesized cells
     - 63,610
     - 63,844
   * - registers
     - 28,840
     - 28,875
   * - cell area (um2)
     - 15,064.9
     - 15,101.6
   * - ``core_clk`` worst setup (ps)
     - 8.6
     - 13.5
   * - ``rx_fclk``
     - 7.7
     - 23.8
   * - ``tx_clk``
     - 91.3
     - 73.4
   * - ``tx_clk90``
     - 198.6
     - 200.4
   * - ``ring_clk``
     - 1,191.4
     - 1,123.3
   * - bounded paths (``path``)
     - 112.0
     - 139.3
   * - ``tx_fclk``, the transmit window
     - -32.3
     - -27.6
   * - hold, not repaired before the clock tree
     - -46.4
     - -43.7

Every internal path group has positive setup slack at placement. The worst
``core_clk`` endpoints are the extractor's bitmap register behind the receive
buffer's 32-way read multiplexer (13.5 ps), the packer's write position
(14.3 ps) and the transmit buffer's freed count (17.1 ps), so the aim of
20 ps is not reached on ``core_clk``.

Not checked
-----------

Placement slack moved by up to 50 ps between runs whose RTL differed by a few
cells. Nine placements of intermediate RTL, some of them on flow scripts that
changed in between, read ``core_clk`` from -45 to +14 ps and ``rx_fclk`` from
-71 to +66 ps, so the figures above hold for this RTL and flow only. Nothing
was checked after the clock tree. The packer was also run at ``B`` = 16 in a
unit testbench, but the project's testbench runs ``B`` = 8 only.
