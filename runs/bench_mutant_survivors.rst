Testbench: tests for the surviving mutants
==========================================

The mutant draws of both levels were run again, first on a copy of the tree
in which ``test=reset_ring`` left out its reads of port 1 (the ring-node
fault of the ring node record was still open), then on the project itself
once the node was mended. The mended node no longer writes a frame byte at a
computed offset, so the ``[[mutants.keep]]`` entries of both configurations
were removed and the ring node is now part of the draw. The last runs were
made on commit ``4fbfd19``, whose testbench is the one described here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Level
     - All modules
     - Control logic
     - Wall time
   * - m1
     - copy, bench as found
     - top
     - 24 of 30
     - 16 of 20
     - 11.9 min at 2 threads
   * - m1
     - copy, bench as found
     - port
     - 22 of 30
     - 18 of 20
     - 13.7 min at 1 thread
   * - main1
     - project, ring node in the draw
     - top
     - 25 of 30
     - 16 of 20
     - 13.5 min at 2 threads
   * - main1
     - project
     - port
     - 24 of 30
     - 18 of 20
     - 11.7 min at 2 threads
   * - final
     - project, all tests below
     - top
     - 27 of 30
     - 17 of 20
     - 12.8 min at 2 threads
   * - final
     - project, all tests below
     - port
     - 25 of 30
     - 18 of 20
     - 18.2 min at 1 thread

Each wall time covers the design, bench, coverage and mutant checks run
together. In the final runs the mutant check took 762 s at the top and
1,088 s at the port, and the coverage check 559 s and 692 s. The draw moved
a little between runs as the port's RTL changed. The top meets both bars.
The port misses the bar of 26 by one.

Tests added
-----------

Each test was first run against the mutant netlist of its draw, with the
mutant on and off, before the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Test
     - Check
     - Mutant caught
   * - sibling vectors with a whole beat or all 64 containers, 15 % of its
       vectors (``test=backpressure``, ``test=ring_collide``)
     - containers at ``out_*``
     - beat count bit 4 of the port's extractor stuck at 0
   * - outage of link 0; the sibling then damages one of its OPEN training
       flits, and later retrains link 0 after 150 ns without vectors
       (``test=outage``)
     - the finished count in the design's next TRAIN flit equals the flits
       that the sibling sent in READY, since a flit lost before the first
       good idle or vector flit counts on neither side
     - the receiver's ``counting`` flag set from reset
   * - nine tx resets with port 0 alone taking vectors; each reset falls at
       one phase of ``tx_clk`` against ``core_clk``, and a vector is offered
       4 to 12 cycles later, so that in one reset its charge falls in the
       cycle in which the flush returns 13 slots (``test=reset_tx``)
     - isolated vectors go to the ports in turn afterwards
     - steering's held slot return, bit 3 stuck at 0
   * - a read and two writes to each port's node back to back
       (``test=ring_collide``)
     - every frame returns status 1 and the read its data
     - ring node's ``frame_leaving`` tag compare inverted
   * - eight idle flits on link 0 during the full window whose release count
       is damaged to a value ahead of the sibling's, so that they fail their
       CRC (``test=backpressure``)
     - at most 128 vectors outstanding at the sibling
     - the receiver's release report condition inverted
   * - the sibling stops reading its buffer at a chosen count, so that port
       0's transmit buffer fills its 32 flits with the write pointer at entry
       24 (``test=backpressure``)
     - the sibling's buffer reaches exactly 32 flits, port 0 takes vectors
       down to exactly 0 free slots, and every vector arrives intact
     - the write gate of entry 24 open without a write

The last test needs the number of flits that the transmit side has read
beyond those framed at the sibling while the credit is out. A first round
finds it from the free slots at which port 0 stops taking one-flit vectors,
which is 10, and measured 1 flit (the serializer's staged flit).

Two checks were added that catch no drawn mutant. ``test=outage`` reads
``LINK_STATUS`` and ``dn_ready`` of port 0 during an outage of link 0.
``test=idle_gap`` holds link 0 in OPEN for 400 ns during an idle gap with the
head past 128, where a report from OPEN training flits would start the head
timer. The drawn mutant inverts the receiver's condition for the release
report alone. With the same condition inverted for all three report registers
in a scratch copy, the run failed: vectors that the sibling never sent left
with ``out_err``.

``test=reset_ring`` now ends at 5.9 us, so its watchdog was raised to 8 us.
Those of ``test=reset_tx`` (now 7 us), ``test=backpressure`` (6 us) and
``test=outage`` (5 us) were raised to 9, 10 and 8 us. The twelve runs take
20.8 s together (``rtl_simulation_s``) against 12.3 s before, and the figures
are unchanged: 6,221 cycles, link use 100 %, transmit latency 8,315 ps, 0.501
vectors per cycle at low fill.

Survivors
---------

The prover could not model either design (its model of each stops at a
``$mem_v2`` cell), so no survivor was replaced as equivalent. Each survivor below was
read against the RTL. None of them changes a pin of the top in legal
operation, and the bench sees only those pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - compact select, port 0: position 5 of level 2 always valid
     - it differs only when the chunk holds at most one valid container; the
       extra move lands in position 1, outside the write window of that chunk
   * - top
     - input buffer, port 1: vector slot of the bitmap copy stuck at 1
     - it differs only at beats 1 to 3 of slot 0; the packer reads the copy
       only while it holds no vector, when the head is at a beat 0
   * - top
     - port 3: propose flop without reset
     - it differs only in the first cycle of a core reset, when its one
       reader, the payload crossing, is held by the same reset
   * - top, control
     - transmit buffer of port 0: read valid ignores the hold
     - the serializer takes no flit and clears its staged flit while the
       buffer holds
   * - top, control
     - link control of port 1: settle count bit 0 stuck at 1
     - the event mask after a core reset lasts one cycle instead of three; it
       differs only for a flit event that reaches the core side in the second
       or third cycle after the release, which the specification does not
       place on either side of the reset
   * - top, control
     - down station 3: sequence and profile loaded in every cycle
     - the port reads them only with ``dn_valid`` and beat 0, when both hold
       the trunk's values
   * - port
     - link control: silent count without reset
     - it differs for at most 63 cycles after a reset, while the link is held
       in TRAIN, which it leaves only on reports from a running receive clock
   * - port
     - packer: plan bit 0 of chunk 1 stuck at 0 in the selection for chunk 0
     - that arm is used only for a chunk 0 that starts no vector, which never
       occurs
   * - port
     - expansion: filled flag of position 7 set after any cycle
     - it puts old data into absent containers of ``up_data``; the top keeps
       only containers that the stored bitmap marks
   * - port
     - payload crossing: reset value of bit 1 inverted
     - the serializer sends zeros until the first payload arrives, and that
       arrival loads the register
   * - port
     - rotation of the packed chunk: a padding bit inverted
     - padding positions are never written, because the write enables rotate
       from a window that covers only real containers
   * - port, control
     - extractor: ``is_data`` stuck at 1
     - the receive buffer holds only start and data flits, so a flit that is
       not a start flit is a data flit (the other branch is also unreached in
       coverage)
   * - port, control
     - link control: ``open_seen`` stuck at 1
     - not tested; it drops the second cycle of the OPEN echo, which guards
       against a tx reset in the cycle of that echo

The earlier survivors that left the draw (the packer's totals flag and the
order among cross-bus writers) change only the pace of the packer and the
order of writes, which the link hides and the specification leaves free.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top
     - 98.61 %, 2477 of 2512
     - 98.79 %, 979 of 991
   * - port
     - 97.80 %, 1513 of 1547
     - 98.31 %, 583 of 593

Not checked
-----------

The equivalence of the survivors rests on reading, not on a proof. The
``open_seen`` mutant has no test. The copy's runs (m1) left out
``test=reset_ring``'s reads of port 1. The phase of ``tx_clk`` in the flush sweep
and the entry of the full transmit buffer are set from the counts and phases
that this RTL shows, and a later change to the pipelines can move them; the
sweep covers nine offsets and the full-buffer test measures its offset first.
