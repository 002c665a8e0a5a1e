Top: macro read data held in flops, and restart under back-pressure
===================================================================

The runs below were made on the working tree after commit ``e2e2e70``, with
the uncommitted edits of the same round in place (the restart unit, the ring
node, the register files and the testbench were being changed at the same
time). Synthesis used ``make LEVEL=temari_d2d synth`` with the port as a black
box. The testbench runs are sign-off's ``bench`` check.

Fault
-----

The kit's model of ``fakeram_256x64`` loads ``rd_out`` with the addressed word
at every access, a write included, and makes it unknown after every cycle
without an access. The project's three behavioural models held read data
between accesses and left it alone on a write, and the top relied on that in
three places:

* The egress kept the two vectors after the output register and the skid
  register in the data macros' output registers until the next read of their
  bank (review row 36). A station write to the bank, or a cycle without an
  access, replaced the words.
* The entry control read an even entry's bitmap from the ``fakeram7_128x64``
  macro a cycle ahead of the data read and used the macro's output when
  ``go`` came, which can be many cycles later. A beat 0 write to the macro in
  between replaced it.
* The receive default map was read the same way and held until ``go``.

The mask map's word is used only in the cycle after acceptance, and the ring
reads of both maps are captured in the cycle after their access, so neither
relied on a hold.

With the models changed to the kit's read behaviour (a write still replaces
the word) and the reassembly RTL of ``e2e2e70``, sign-off's bench check on the
top failed 5 of 22 runs, four of them on containers that left with other
words than were sent (the fifth, ``test=reset_ring``, fails on the present
tree too and is not in the reassembly):

.. code-block:: text

   fail run/test=lowfill: ERROR 2158.918 ns: sibling sequence 223: container 4 is 48ccaaf3, expected 82184c3f
   fail run/test=reset_core: ERROR 1552.014 ns: sibling sequence 2: container 1 is f7887ba7, expected 87b039a9
   fail run/test=backpressure: ERROR 3539.341 ns: sibling sequence 82: container 0 is c109dc80, expected 070d8933
   fail run/test=ring_collide: ERROR 1295.356 ns: sibling sequence 10: container 2 is 08025a38, expected 0cef39b9

A unit testbench of the reassembly under back-pressure failed at the sixth
vector in the same way.

Fix
---

The egress takes the macros' words into flops in the cycle after the read.
The skid buffer is the output register and a queue of three vector
registers. A landing vector goes straight into the output register when that
is free and the queue empty, and into the queue otherwise. The read control
already kept at most four vectors between the read and the pins, which is the
loop from ``out_ready`` through the read to the output register, so every
vector finds a free register and one vector per cycle still leaves. Each
queue slot loads only from the landing words on its own clock gate, and the
output register chooses between the landing words and the queue's head.
``out_ready`` reaches only clock gate enables and flops, as before.
``out_valid`` now has a register of its own at the pin that holds the
complement, as the data registers do, so no gate stands between its flop and
the pin (review row 38). The even
bitmap and the default map word are kept in flops from the cycle after their
read until ``go``.

A window restart no longer empties the egress. Vectors whose read was issued
leave with the usual handshake, ahead of the new window, and the read control
counts them as stale so that their leaving does not move ``head``, which
restarts at 0. Counting them would put the release count ahead of the new
window's vectors, and the first of those would then fail the epoch check.

Assertions in ``temari_egress`` and ``temari_reassembly`` check that every
macro of the bank is read at the entry's word in the cycle before its
vector lands, that each register takes exactly its source, that a queue slot
holds its vector until the output register takes it, and that ``out_valid``
and ``out_*`` hold until the handshake.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 83,203
     - 88,530
   * - registers
     - 35,172
     - 39,452
   * - area (um2)
     - 41,238
     - 42,784
   * - worst slack, estimate before repair (ps)
     - -141.7
     - -322.7
   * - worst register path, layout estimate (ps)
     - +4.7
     - -1.8

The tree before already held edits of other units since the last committed
figure of 83,009 cells. The change adds 4,280 registers, 4,146 of them in the
egress, where the queue's three slots of 2,121 bits replace the one skid
slot and a landing stage replaces the two-entry queue of vector information.
The top stays 1,470 cells under the size bar of 90,000. The count moves by
several hundred cells between runs that differ by a single register: the
same change without the pin register of ``out_valid`` gave 87,673 cells, and
a repeat with another unit's edit gave 88,091.

The worst estimated paths move in the same way, and none of them passes
through the changed logic. They run from a read pointer of an up station
(``completion_cross``, -322.7 ps) or from an odd header register of the entry
control (``odd_behind``, -201.9 to -267.5 ps in the other runs), each through
one inverter with a fanout of 66 or 67 that repair buffers. The synthesis
estimate of layout effects, which assumes that repair, puts the worst
register path in the entry control both before (``commit_found``, +4.7 ps)
and after (``even_behind``, -1.8 ps, and ``commit_found``, -2.1 ps in the
repeat). The new paths from ``out_ready`` to the enables of the queue slots'
clock gates and to the stale count had 34.3 and 29.0 ps in that estimate,
against 25.6 ps from ``out_ready`` to ``in_flight`` before. No placement was
run.

Testbenches
-----------

The unit testbench (kept outside the repository) drives four up buses with
vectors in random order across the ports, ring reads and writes of the
default map, random and long stalls of ``out_ready``, lost and damaged
vectors, a run of 100 complete vectors with ``out_ready`` high, and two
window restarts, one with four read vectors waiting under back-pressure and
incomplete entries behind them. It passed in the four-state simulator on 12
seeds and in Verilator on 6 seeds with random unknowns. One seed counted 72
ring writes to the default map, 1,396 and 1,485 cycles of writes into banks 0
and 1, and 377 bitmap macro writes while vectors waited between the read and
the pins. The 100 vectors left in 100 consecutive cycles. Eight changes to
the RTL, made to check the checks, each failed an assertion or the
testbench: the output register taking the landing words instead of the
queue's head, ``out_valid`` falling without a handshake, a queue slot written
while it held a vector, a landing a cycle late, an egress read that skips
the macros, the bitmap or the default word used without its flops, and
``head`` moving for a vector of the earlier session (the testbench alone
caught the last one). Two more, which write a queue slot that holds no
vector, change no output and failed nothing.

Sign-off's bench check was run four times on the top and twice on the port
while the testbench was being changed. With the testbench of the first runs,
``test=backpressure`` held ``out_*`` while 82 later vectors arrived and the
default map was written, and after the sibling's reset under back-pressure
all four read vectors left. It then failed on the release count:

.. code-block:: text

   note 4296.700 ns: 4 of them left after the window restart, 0 did not
   ERROR 4541.779 ns: port 0: release count 7 in a flit, while 8 to 11 vectors had left

That testbench counted the four vectors of the earlier session as releases
of the new window, and the design counts only the new window's vectors, for
the reason given above. The testbench now counts by window, and the last
runs passed ``test=backpressure`` at both levels. They failed only
``test=reset_ring``, on checks of the ring nodes that the testbench added in
the same round: frames one to three ``ring_clk`` edges after the ring reset
ends returned another status than the check expects, at node 0 (a read of
``HEAD_TIMEOUT`` and a write of the default map) and at node 3. The statuses
come from the ring nodes and their crossings, not from the memories or the
reassembly.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Port
   * - ``e2e2e70`` reassembly, new models
     - 17 of 22
     -
   * - this change, testbench counting old-session releases
     - 21 of 22 (``backpressure``)
     - 17 of 19 (``backpressure``, ``reset_ring``)
   * - this change, last testbench
     - 21 of 22 (``reset_ring``)
     - 18 of 19 (``reset_ring``)
