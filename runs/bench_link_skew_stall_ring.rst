Testbench: skewed links, egress stall, restart under back-pressure and ring reset edges
=====================================================================================

The sibling die of the testbench now follows the serial-order restart rows of
the specification (Restart), with ``next()`` over 2 to 15 and 1 kept for the
fresh pair. Each of its links adds a delay of its own in each direction,
fixed for the run by the seed and the run's name. One link of each direction
has none and another three ``tx_clk`` cycles (2.4 ns), and the other two lie
between, so flits of one die can overtake each other across links. Every run
prints its delays:

.. code-block:: text

   reset_core: out 1.22 2.40 0.00 0.72 ns, in 2.40 1.76 0.00 0.59 ns
   backpressure: out 0.74 0.08 0.00 2.40 ns, in 0.00 0.24 2.40 2.07 ns

The runs below were made with Verilator on snapshots of the working tree
between commits ``e2e2e70`` and ``71028d7``, and with sign-off's bench,
mutant and coverage checks. Each table names the tree it measured.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Run and case
     - Check
   * - every run
     - a vector offered at ``out_*`` stays, unchanged, until the edge at which
       ``out_ready`` is high, except across a core reset (interface manual,
       Top pins)
   * - ``test=reset_core``, close resets: the design and then the sibling
       6 ns apart, and the sibling and then the design 14 ns apart, with
       traffic on every link
     - both dies hold the same restart number, neither proposes, every link
       is READY within the training bound, each die restarts at most three
       times, and at least one restart number of the design reached the
       sibling after a later-sent other number
   * - ``test=backpressure``, egress stall
     - ``out_ready`` low while eight more vectors arrive (station writes into
       both banks and the bitmap macro) and the ring rewrites the default
       map word of a profile that no vector carries; every waiting vector
       must leave with its own containers and bitmap
   * - ``test=backpressure``, sibling reset under back-pressure
     - ``out_valid`` does not fall, the vector at ``out_*`` leaves first, and
       vectors of the ended session that the design had read leave before
       the new window's, without counting as releases; any that the
       design's release count had covered and that never left must be
       counted in ``VECTORS_LOST``
   * - ``test=reset_ring``, at bring-up: a mask write waits for map
       initialization and a ring reset falls while the core side holds it
     - the next write (``HEAD_TIMEOUT``) takes effect with status 1 or 3, and
       the reads after it return their registers' values
   * - ``test=reset_ring``, ring reset edges
     - releases at edges -1, -2 and -6 against a read of node 0, at -2
       against a write of node 0 and a read of node 3; assertions at edge
       16n + j of a write to node n = j + 1 for j = 0 to 3, and at edges 9
       and 10 of a write to node 0. Outcomes, data and the effect of each
       write are held to the interface manual's table (Ring reset)

The training bound after two resets is eight exchanges (fresh numbers, a
proposal, its echo, the two further numbers that two resets may make, SYNC,
OPEN and READY), each a credit round trip of 25 ns plus the longest link
delay both ways, and the 64 core cycles that a link stays out of READY:
8 x (25 + 4.8) + 45.4 = 283.8 ns. The links took 93.0 and 96.0 ns.

Seen to fail
------------

Each new check was run against a tree with the fault it covers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Run
     - Result
   * - ``e2e2e70`` (previous restart rows), this testbench
     - ``test=reset_core``
     - fails: ``RESTARTS reads 2`` after the answer-framed case, ``RESTARTS
       reads 3`` after the 6 ns case
   * - ``e2e2e70`` with the serial-order table and the macro models of
       ``63f5a17``
     - ``test=backpressure``
     - fails in the egress stall (sequences 85 and 86 with wrong containers,
       87 with a wrong bitmap, all with ``out_err`` low) and at the
       sibling's reset (``out_valid fell without a handshake``)
   * - ``e2e2e70`` with the serial-order table
     - ``test=backpressure``
     - the egress stall passes, since the old models hold read data; the
       sibling's reset fails as above
   * - ``e2e2e70`` with the serial-order table
     - ``test=reset_ring``
     - fails: the ``HEAD_TIMEOUT`` write behind the held mask write returns
       status 1 and reads 400 afterwards
   * - scratch copy whose egress output register loads every cycle
     - ``test=lowfill``
     - fails: ``the vector at out_* changed while out_ready was low``
   * - scratch copy whose serializer sends 220 TRAIN flits before SYNC
       instead of 4
     - ``test=reset_core``
     - fails: links READY 363.0 and 365.0 ns after the close resets,
       against the bound of 283.8 ns (135.0 ns with the hold at 120 cycles,
       which passes)
   * - scratch copy with the write gate of transmit buffer entry 24 of port
       0 open without a write (the port's mutant 5 below)
     - ``test=backpressure``
     - fails: ``port 0: vector 21 arrived damaged at the sibling``

.. code-block:: text

   ERROR 3539.341 ns: sibling sequence 85: container 2 is c69e496d, expected 250b180c
   ERROR 6936.160 ns: out_valid fell without a handshake
   ERROR 618.261 ns: HEAD_TIMEOUT reads 0000000000000400 after a ring reset with a map access held

On the working tree with commits ``63f5a17`` and ``5a96332`` every check
above passes except one edge of the ring table:

.. code-block:: text

   ERROR 8638.516 ns: write of node 0, ring reset asserted at edge 10 did not take effect (reads 0000000000000000)

The table says that a write for node n takes effect exactly when the
assertion is at edge 16n + 10 or later. Node 0's write takes effect at edges
11 and 12 and not at 10, one edge later than the table. The edge count was
checked against the same table's ``ring_out_*`` rule: with an assertion at
edge 80, bytes 0 and 1 of the frame leave and ``ring_out_valid`` is low from
edge 82, as the table gives. The releases at -1, -2 and -6, the write and
the read of node 3 at -2, and the assertions at 16n + j for the ports match
the table.

Sign-off runs
-------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage
-j 2`` on the working tree at ``71028d7`` (22:18 to 22:31):

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Port
   * - lock, design
     - pass
     - pass
   * - bench
     - 21 of 22, ``test=reset_ring`` fails at edge 10
     - 18 of 19, the same
   * - coverage
     - error: needs every run to pass
     - error: the same
   * - mutants
     - error: needs every run to pass
     - open (pending row ``temari_port:mutants``)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

Mutants
-------

Sign-off's mutant check runs only when every run passes, so it was measured
on a copy of the tree at ``9b01f58`` with the serial-order table, whose
``test=reset_ring`` places the boundary assertion for node 0's write at edge
11 instead of 10, with ``-j 2``:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Mutant check
   * - top
     - 26 of 30
     - 17 of 20
     - 1,617 s
   * - port
     - 27 of 30, 3 others proved equivalent
     - 18 of 20
     - 1,458 s

The port now meets its bar of 26. The prover modelled the port, whose FIFOs
keep each entry in a register of its own, and replaced three mutants as
equivalent. A first copy of the tree at 20:58 gave 26 of 30: the write gate of
transmit buffer entry 24 open without a write survived, because the sibling's
reset under back-pressure had moved the buffer's write pointer by the flits
that it discarded before the full-buffer case aimed at entry 24. The full
buffer now comes first, and the mutant is caught. The port's survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - link control: ``silent_count`` without reset
     - differs only until the first heartbeat after a core reset, while the
       link is held in TRAIN for 64 cycles
   * - expansion: filled flag of position 7 set
     - puts old data into absent containers, which the top never shows
   * - link control: bit 2 of the hold count's increment inverted
     - equivalent: the count steps through each group of eight in another
       order and still reaches 64 after 64 cycles
   * - extractor: ``is_data`` stuck at 1; link control: ``open_seen`` stuck
       at 1
     - as in the record of the earlier survivors (bench mutant survivors)

The top's survivors are those of that record: a compaction level flag, the
input buffer's bitmap copy, port 3's propose flop without reset, the last
source of a cross bus (the order among writers is free), the transmit
buffer's read valid, a settle count and a down station's load.

Coverage
--------

Same copy, no exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top
     - 98.69 %, 2552 of 2586
     - 98.65 %, 1021 of 1035
   * - port
     - 97.97 %, 1547 of 1579
     - 98.36 %, 598 of 608

Bench time
----------

The twelve runs took 29.0 s of simulation together at the top and 31.1 s at
the port (``rtl_simulation_s``), against 20.8 s in the earlier record, with
the machine at a load of 9 to 12 on 15 cores. The ring edges take about 3.9
of the 10.1 us of ``test=reset_ring``, and the close resets about 1.6 us of
``test=reset_core``. The bench check took 743 s at the top and 430 s at the
port, the coverage check 766 s and 455 s and the mutant check 1,617 s and
1,458 s, all three side by side in one run at ``-j 2``.

Not checked
-----------

The design's worst skew between links is not derived, so the sibling's
delays of up to 2.4 ns stand in for it. Review row 46 (a pair on 7) has no
directed case; the close resets start from whatever pair the earlier cases
leave. Reads in the ring assertion cases are not visible at the pins, so
only writes were placed there. The first-frame cases of the two older ring
resets in ``test=reset_ring`` keep their tolerance.
