Restart table in serial order
============================

The restart table of the top (``temari_restart``) now holds the rows of the
specification's Restart section. Non-zero numbers are compared in serial
order, a die adopts only a newer proposal, proposes it until it hears it back
and leaves every ``heard[p]`` clear, and a proposing die that hears a newer
number without a proposal restarts with ``next(h)``. The ports of the module
are unchanged. The table follows the specification as written, and the runs
below show that the rows as written still deadlock from one pair of restart
numbers.

Unit testbench
--------------

A two-die unit testbench of the table was run outside the repository with
Verilator. Each die holds one copy of ``temari_restart`` behind a behavioural
model of its four ports' link control: TRAIN, SYNC, OPEN and READY as in Link
state, with the 64-cycle hold after a leave, four TRAIN flits before SYNC, two
OPEN flits before READY and the per-port report that a newer one replaces.
Each port sends one flit per 1.6 ns at a random phase. A restart number takes
3 core cycles to the port, 3 into the serializer, 11 through the lanes and the
sibling's capture and 3 to the sibling's table, about 20 cycles one way. Each
link of each direction adds its own delay of 0 to 3 cycles, drawn for every
trial, and keeps its own order.

A trial applies one to three ``core_clk`` resets of 2 to 6 cycles to random
dies, spread over 4, 40, 150 or 500 cycles. It passes when both dies hold the
same non-zero number without a proposal and all eight link ends are READY
within 300 cycles of the last reset, stay so for 400 cycles, and neither
die's window restarted more often than the dies were reset in the trial. The
bound is two handshake round trips of at most 60 cycles and the bring-up
after the last flush: the 64-cycle hold and one trip each for SYNC, OPEN and
READY, 274 cycles in all. The numbers run on from trial to trial, so trials
start from changing pairs and pass the wrap from 15 (101 to 194 times in
10,000 trials). A trial that has not agreed
6,000 cycles after its last reset counts as a stall, and both dies are reset
together before the next one.

Results, five seeds of 2,000 trials each:

.. list-table::
   :header-rows: 1

   * - Table
     - Link delays
     - Failed trials
     - Stalls
     - Trials with extra window restarts
     - Longest agreement
   * - previous rows (``e2e2e70``)
     - 0 to 3 cycles
     - 186
     - 183
     - 3
     - 149 cycles
   * - serial order as specified
     - 0 to 3 cycles
     - 29
     - 13
     - 16
     - 156 cycles
   * - serial order, 1 below every other number
     - 0 to 3 cycles
     - 2
     - 0
     - 2
     - 148 cycles
   * - previous rows
     - 0 to 8 cycles
     - 463
     - 447
     - 82
     - 164 cycles
   * - serial order as specified
     - 0 to 8 cycles
     - 41
     - 6
     - 36
     - 206 cycles
   * - serial order, 1 below every other number
     - 0 to 8 cycles
     - 4
     - 0
     - 4
     - 164 cycles

With the previous rows and 0 to 2 cycles the bench stalled in 14 and 12 of
1,000 trials, against 11 in the unit testbench of review row 35. Every stall
ended with two different numbers and no proposal on either die.

Deadlock from a pair on 7
-------------------------

All 13 stalls of the specified rows at 0 to 3 cycles end with one die on 1
and the other on 9, and so do 5 of the 6 at 0 to 8 cycles. Trace of such a
stall, from both dies paired on 7:

.. code-block:: text

   die 1 reset                       die 0 restarts to 8 and proposes
   die 0 reset                       its (8, propose) still on the links
   die 1, fresh, takes 8             heard[p] set
   die 0, fresh, sees die 1's 0      proposes 1
   die 1 sees die 0's 0              restarts to 9 and proposes
   die 1 sees (1, propose)           1 is newer than 9: restarts to 1, proposes
   die 0 sees (8, no propose)        8 is newer than 1: restarts to 9, proposes
   each sees the other's earlier proposal of its own number and clears its flag
   die 0 holds 9, die 1 holds 1      1 is newer than 9 but not proposed, 9 is
                                     not newer than 1: no row applies

The fresh pair's 1 and the 9 that both dies make from the 8 lie seven steps
apart, so the pass row of die 0 and the adoption of die 1 cross. The link
model fails on the same trace when it starts from a pair on 7 (the settings of
``link_restart_half`` with ``START_G=7``, 332,392 states in 4 s):
``window restarted more often than the dies were reset``, at a third restart
of one die for two resets. Starts from 2 to 6, 9 to 13 and 15 pass, as do the
model's own starts at 1, 8 and 14. No run of the model starts at 7.

With links up to 8 cycles apart, still well under one link latency, the
specified rows also cycle through 1, 2 and 9, each newer than the one before,
and one trial restarted a window nine times for three resets. The sixth stall
there ends on 2 and 1 without a proposal.

Candidate rule
--------------

Keeping 1 for the fresh pair alone removes the crossing. ``next()`` runs over
2 to 15 (``next(1) = 2``, ``next(15) = 2``), 1 is older than every other
non-zero number, and numbers from 2 to 15 are compared in serial order with
``h`` newer than ``g`` when ``(h - g) mod 14`` is 1 to 6. A die that proposes
1 then passes any number it hears, and no die adopts 1 over its own. The rows
of the table stay as they are. In the unit testbench the candidate stalled in
none of its 20,000 trials over both ranges of link delay.

The link model with the same change, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``link_restart_progress`` from pairs on 1, 2, 7, 8, 9, 14 and 15
     - pass, 1,439,294 states each, 43 to 58 s
   * - ``link_trace``
     - pass, 25,073 states, 1 s
   * - ``link_restart``
     - pass, 10,045,684 states, 98 s
   * - ``link_restart_vector``
     - pass, 1,662,310 states, 43 s
   * - ``link_mixed``
     - pass, 3,406,020 states, 121 s
   * - ``link_restart_range`` with numbers 2 to 6 (``GN=7``), from pairs on
       1 and 4
     - pass, 1,339,680 states each, 45 and 42 s

The runs that drop the pass row, the adopted number's proposal or the clear
``heard[p]``, or compare by value (``fault_pass``, ``fault_adopt_propose``,
``fault_adopt_heard``, ``fault_serial``), still fail with the change, and
with the change switched off the model fails from a pair on 7 again.
With numbers 2 to 5 (``GN=6``) the safety run still passed in 13 s, so the
model does not show where the candidate's range ends. The serial-order bound
becomes fewer than seven numbers made by ``next()`` during the life of a
flit.

Left in the candidate are two to four trials in 10,000 where a die restarts
once more than the dies were reset. A die adopts the sibling's proposal from
before the sibling's reset, hears the same stale proposal on a second link as
its own number coming back, and restarts again on the sibling's next 0. Two stale
copies on two links behind a fresh 0 on a third need more links than the
model's two. No link was working at any of these restarts.

Top testbench
-------------

``signoff run signoff/temari_d2d.toml --only design,bench`` on copies of
``e2e2e70`` with this table:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Result
   * - as committed, sibling with the previous rows
     - 21 of 22; ``test=reset_core`` fails: no vector flit on any port after
       3,667 ns, and the design holds 2 while the sibling holds 1
   * - sibling with the serial-order rows and skewed links, not yet committed
     - 22 of 22

The failing case is the answer-framed case of ``test=reset_core``. The
restart register shows the design on 2 without a proposal and the sibling on
1, which a fresh sibling with the previous rows proposes. The previous
rows made the design adopt 1. With serial order the sibling's pass row must
move on to 3, and the sibling with the previous rows has none. The table and
the sibling's rows must therefore change together. A later state of the
testbench adds checks that fail in ``test=reset_ring`` and
``test=backpressure`` on the ring node and the skid buffer, which the table
does not touch.

Not checked
-----------

The link control in the unit testbench is a behavioural model of the port
and not its RTL, and its delays are estimates. The design's worst skew
between links is still not derived. The unit testbench seldom reaches the
model's counterexamples for single rows: with the fresh take's ``heard[p]``
left out, adoption setting ``heard[p]`` or adoption without a proposal, it
failed about as often as the specified rows (3 to 12 failed trials in 2,000),
and without the pass row it failed in 2 of 10,000, because the model's trace
for that row needs an order of flits that random skew seldom gives. A
training report that a newer one on the same port replaces before the table
weighs it is lost, as a damaged training flit would be. The link model loses
training flits only in its lane runs, so the loss together with two
``core_clk`` resets is covered by the unit testbench alone.
