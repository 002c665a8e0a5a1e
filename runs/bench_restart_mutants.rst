Testbench: restart rows, quick core resets, mutants and coverage
===============================================================

The runs below were made on the working tree after commit ``eedbb17``, with
the restart table, packer, egress and up-station edits of the same round in
place. The RTL changed between runs, and each table names what it measured.

Restart rows and core resets in quick succession
------------------------------------------------

The sibling die of the testbench now follows the restart table of the
specification: a fresh die that takes a proposal sets ``heard[p]``, a die
without a proposal adopts any proposal other than 0 and its own number, and a
proposing die adopts only a larger one. The sibling can also take a
``core_clk`` reset of its own, which empties its window and sends every link
back to four TRAIN flits while the alignment is kept.

The scoreboard keys a session by the sibling's window epoch from the moment a
link of the sibling first leaves TRAIN in it. The design's window restart
cannot be seen at its pins, and no vector crosses either way before that
moment. ``VECTORS_IN``, ``VECTORS_OUT`` and ``VECTORS_LOST`` are compared with
counts since the design's last core reset.

``test=reset_core`` starts with three cases before its three phased resets:

.. list-table::
   :header-rows: 1

   * - Case
     - Order and timing
     - Path seen
   * - one link
     - links 1 to 3 stopped; the design's reset, then the sibling's as its
       first proposal leaves on link 0; then more than a window of small
       vectors over link 0 alone
     - the design takes 2, then adopts the fresh sibling's 1 with propose
   * - answer framed
     - all links; the sibling is reset when the design's flit that carries the
       sibling's proposal is framed
     - the design restarts on the fresh sibling's 0 and proposes 3; the
       sibling, gone to 1 with propose, adopts 3
   * - sibling first
     - link 3 alone; the sibling's reset, then the design's once its proposal
       is framed
     - the fresh sibling takes the design's number, then restarts on the
       design's 0

Each case must bring every link to READY within 1.5 us, carry vectors both
ways on every port, leave the design's restart number equal to the sibling's
with no propose flag, and leave ``RESTARTS`` at 0 or 1.

A copy of the run with each restart table in a scratch build gave:

.. list-table::
   :header-rows: 1

   * - ``temari_restart`` table
     - ``test=reset_core``
   * - working tree
     - BENCH PASS
   * - commit ``eedbb17`` (rows before the correction)
     - BENCH FAIL: links not READY 1500 ns after the one-link case; the
       design holds 2 and the sibling proposes 1
   * - working tree, adoption row as first written
     - BENCH FAIL, as above
   * - working tree, take without ``heard[p]``
     - BENCH PASS

The one-link case is the model's adoption counterexample. The take without
``heard[p]`` is not reached: the design keeps one training report per port and
replaces it with the next, so a single proposal among four busy links was
never weighed, and with one link the fresh sibling always sees an earlier 0
first and proposes 1 itself.

Next lap of a released entry
----------------------------

In ``test=lowfill`` ``out_ready`` is held low until the sibling's window is
full, and the sibling then sends one more vector, the next lap of the entry
whose vector waits at ``out_*``. That entry was read into the skid buffer, so
its next lap lies inside the epoch check's window. The vector must leave
intact later and ``BEATS_LATE`` must read 0. The run passes. The exact cycle
of the head's release is not visible at the pins, so the case covers the
cycles after the release and not the release cycle itself.

Ring reset
----------

``test=reset_ring`` now reads ``LINK_CONTROL`` of every port after the two ring
resets. Port 1 answers every later access with status 3, also 500 ns later:

.. code-block:: text

   ERROR 3842.497 ns: LINK_CONTROL of port 1 after the ring resets: ring read returned status 3
   ERROR 4882.187 ns: LINK_CONTROL of port 1 500 ns later: ring read returned status 3

Both ring resets fall while reads of nodes 0 to 3 are on the ring. The run
fails on this miss.

Mutants
-------

With no mutant on, every run failed on the netlist from which the mutants are
drawn. Maps and registers written over the ring kept only their first data
byte:

.. code-block:: text

   ERROR 310.900 ns: sequence 36: bitmap 00000000000000d0 fits neither mask word (input a77506ffddfda0d0, old ffffffffffffffff, new ffff0f0fffff00ff)

The frame decoder of ``temari_ring_node`` writes each data byte at a running
offset. After synthesis the write becomes a part-select that starts below bit
0, which the simulator reads as zero. A five-line module with the same write
gives ``0000000000000013`` in the simulator and ``1a19181716151413`` in Icarus,
which agrees with the RTL. The node is kept out of the draw in both
configurations, with that reason.

The mutant and coverage checks run only when every run passes, so they were
measured on a copy of the tree whose ``test=reset_ring`` leaves out the two
reads that fail on the ring-reset miss. Both checks fail in the project
itself until that miss is mended.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules
     - Control logic
     - Time at 2 threads
   * - first, bench as found
     - top
     - 19 of 30
     - 16 of 20
     - 8.8 min
   * - second, first new tests
     - top
     - 22 of 30
     - 16 of 20
     - 10.0 min
   * - third, last tests
     - top
     - 24 of 30
     - 16 of 20
     - 9.2 min
   * - third, last tests
     - port
     - 22 of 30
     - 16 of 20
     - 6.7 min with coverage

The draw moved between runs as the RTL changed. Tests added for survivors of
the top:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Result
   * - register-miss flag held through a mask access
     - map reads after reads of unused top addresses (``test=workload``)
     - caught
   * - received-flit crossing of port 1
     - ``FLITS_SENT`` and ``FLITS_RECEIVED`` of every port against the
       sibling's counts (``test=workload``)
     - caught
   * - framer offset bit of port 0
     - the sibling slips link 0 by one bit time with the damaged vector
       (``test=lane_errors``)
     - caught
   * - peer state bit of port 3
     - the sibling retrains link 3, then holds in SYNC and retrains again
       while the design's link is in OPEN; ``RETRAINS`` must read 1
       (``test=outage``)
     - caught
   * - egress lane flag at reset
     - ``out_ready`` held low across the second phased core reset
       (``test=reset_core``)
     - caught
   * - slot return held in a charge cycle, port 0
     - isolated vectors must go to the ports in turn after the drain
       (``test=outage``, ``test=reset_tx``)
     - survived; it acts only when 8 or more slots return in a cycle in
       which port 0 is charged
   * - bitmap slot copy in the input buffer of port 1
     - the same turn check
     - survived; by reading, the copy is used only at beat 0, where it is
       right
   * - propose register reset of port 3
     - sibling-first case over link 3 alone; a fresh die never proposes
     - survived: port 3 still proposed with the mutant on
   * - compaction level flag, port 0
     - none
     - survived; by reading, no element that reaches position 5 at that level
       has bit 2 of its shift set, so it changes no output
   * - order among writers of a cross bus
     - none
     - survived; the specification leaves that order free
   * - packer totals flag (new in the third draw)
     - none
     - survived; the packer was being rewritten

Coverage
--------

Measured on the same copy of the tree, with no exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Time at 2 threads
   * - top
     - 98.43 %, 2452 of 2491
     - 98.69 %, 978 of 991
     - 2.2 min
   * - port
     - 97.49 %, 1477 of 1515
     - 98.14 %, 580 of 591
     - 3.5 min

Among the units not reached at the top are the proposing die's adoption of a
larger number (``temari_restart``), the wrap of the restart number from 15 to
1, the ``VECTORS_DROPPED`` read, the receive buffer's full branch and the
second result slot of the ring node.

Bench time
----------

The twelve runs take 12.3 s together (``rtl_simulation_s``), and the bench
check 1.8 min at 2 threads at the top and 2.1 min at the port. The workload
run now ends at cycle 6,221 against 3,576, because of its added register
reads.

Not checked
-----------

The take of a proposal without ``heard[p]``, the head's release cycle for a
next-lap beat and the survivors marked above are not covered. The counts of
mutants and coverage come from the copy of the tree, not from the project's
own bench, which fails ``test=reset_ring``.
