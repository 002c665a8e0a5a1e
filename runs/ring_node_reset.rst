Ring node: ring reset recovery and frame byte capture
=====================================================

The runs below were made on the working tree after commit ``9c40ff9``, with
the uncommitted edits of the same round in place. Three versions of
``temari_ring_node`` were run: the committed one, a first fix (frame alignment
after reset and the shifted byte capture) and the final one (the first fix and
the result drop described below).

Fault
-----

``test=reset_ring`` failed at both levels. After the second ring reset,
port 1's node answered every access with status 3, and still did so 500 ns
later:

.. code-block:: text

   ERROR 3842.497 ns: LINK_CONTROL of port 1 after the ring resets: ring read returned status 3
   ERROR 4882.187 ns: LINK_CONTROL of port 1 500 ns later: ring read returned status 3
   ERROR 5734.405 ns: FLITS_SENT of port 1: ring read returned status 3
   ERROR 5786.162 ns: FLITS_RECEIVED of port 1: ring read returned status 3

Cause
-----

The testbench starts a frame (a read of ``0x0201`` at node 0) in the first
``ring_clk`` cycle after ``ring_rst_n`` rises. The die's ring reset ends two
cycles later, after its synchronizer, so node 0 dropped byte 0 while still in
reset and decoded byte 1 (``0x02``) as a header. The remaining 11 bytes went
round the ring as a frame for node 2 reading ``0x0100``. Port 1's node started
the read and got its result, but the short frame never reached byte 11, so no
frame released the result at the head of the node's result buffer. Every later
result carried the other tag and could not pass the head, and with two entries
held no access started at all. Only another ring reset cleared the node.

Node states sampled in the failing run:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 2556.7
     - ``ring_rst_n`` high, node 0 still in reset, byte 0 (``0x00``) dropped
   * - 2560.7
     - node 0 out of reset, ``0x02`` decoded as byte 0
   * - 2700.7
     - port 1's node starts a read of ``0x0100`` at the short frame's byte 3
   * - 2716.7
     - the result arrives, one entry held
   * - 2796.7
     - the frame ends after its 11th byte, the entry stays at the head

The failure needs a frame on the ring pins as the reset ends and a data byte
that names a port's node, so it depended on the frame's contents and the reset
phase. Commit ``9c40ff9`` passed the run with an earlier testbench.

A unit testbench of the node found a second way to the same state. A result
acknowledged in the ring cycle in which its frame's status byte leaves was
neither marked as orphaned (the frame had not left before the acknowledge)
nor released (the frame had no result when its last byte left), so it stayed
at the head. With ``core_clk`` at 0.709 ns this happened when the register
file answered 71 cycles (50 ns) after taking the request. The core registers
answer within a few cycles, but a ring access to the mask map waits through
the map's 256-cycle initialization after a core reset.

Fix
---

After its reset a node takes no byte until ``ring_in_valid`` has been low for
a cycle, counting the last cycle of the reset. A frame that is already arriving
when the reset ends is therefore dropped whole, neither decoded nor passed on,
which keeps to the interface manual's Ring section: a ring reset loses the
frames in flight. Only node 0 can meet such a frame, because every other node
leaves reset within a cycle of its upstream neighbour, whose delay line is
empty.

A result acknowledged in the cycle its frame leaves is now dropped like a
result that arrives after its frame has gone.

The frame decoder writes data bytes 3 to 10 by shifting
(``in_data <= {ring_in_data, in_data[63:8]}``) instead of at a running offset.
The offset form became a part-select starting below bit 0 in the mutant
netlist, which the simulator read as zero, and was the reason for the
``[[mutants.keep]]`` entry for ``temari_ring_node`` in both sign-off
configurations. Frames keep their format: every write starts at byte 11 after
eight shifts, so the first data byte ends in bits 7:0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Committed node
     - First fix
     - Final node
   * - top level, ``test=reset_ring``
     - BENCH FAIL, port 1 status 3 (above)
     - BENCH PASS
     - BENCH PASS
   * - top level, all 12 runs
     - 11 pass
     - 12 pass
     - 12 pass
   * - port level, all 12 runs
     - not run
     - 12 pass
     - 12 pass
   * - unit testbench, fast core
     - fails: status 3 for every access after an answer 71 core cycles after
       the request; an earlier run without that case failed on the short
       frame left by a reset ending inside a frame, then hung
     - fails: status 3 for every access after an answer 71 core cycles after
       the request
     - passes
   * - mutants at the top level without ``[[mutants.keep]]``
     - no run passed with no mutant on (the configuration's comment; not rerun)
     - every run passes with no mutant on; 25 of 30 caught (bar 85%), control
       16 of 20 (bar 70%)
     - not run

The first frame after each ring reset in ``test=reset_ring`` now comes back
lost (status 255 in the testbench's note) instead of 0. The testbench accepts
either for that frame.

In the mutant run the four mutants drawn in the node were caught (frame end,
ring hold, core clear and the core's done pulse). The five survivors of the
full draw are in the port's packer, compaction select and input, the steering
counts and the port's core reset synchronizer. The top level passed its runs in
that configuration with a testbench watchdog of 8,000 ns for
``test=reset_ring``, which the testbench now gives it; the earlier 5,000 ns
ended the passing run before its last counter checks.

The unit testbench, which is kept outside the repository, drives frames to
node 2 and to other nodes against a register file with a set answer time and
checks every byte slot against the 16-cycle delay. It covers writes and
back-to-back reads with their byte order, status 2 for an unknown address,
frames of other nodes and operations passing unchanged, late results with a
slow core, answers 30 to 120 ns after the register file takes the request, one
core cycle apart, ring resets of 1 to 3 cycles at 46 phases of a read and of a
write with the core answering after 1, 12 or 24 cycles (33 of 276 resets with
an access outstanding), a frame in the first cycle after each reset and the
reset ending inside a frame at each of its bytes. After each case it checks
that later accesses succeed and that every register holds what the frames left
in it. With a ``core_clk`` of 5.3 ns and answers after 2 or 4 cycles it passes
as well.

Open
----

* A frame whose byte 0 arrives in the first two ring cycles after the reset
  ends returns status 3, because the crossing is still clearing. From the
  third cycle on, frames were served in the unit testbench.
* A core access that outlasts the crossing's reset handshake can have its
  done pulse taken as the answer to the next request. In the unit testbench
  answers after 80 ``core_clk`` cycles did so and answers after 60 did not.
  The top registers keep an access after ``access_valid`` falls, and a mask
  map access waits through the 256-cycle initialization after a core reset,
  so a ring reset in that window followed by another access to node 0 can
  write nothing and report status 1, or return the earlier access's data.
  The unit testbench shows the new request presented while the register file
  still holds the abandoned one. The wrong status and data follow from the
  protocol and were not seen there, because the new frames had already timed
  out. It is not fixed.
* The final node was not taken through the mutant run, coverage, gate-level
  simulation or timing. It adds one gate on the ring input path and a tag
  compare on the result buffer's write enable, on a 4 ns clock.
