Ring: reset outcomes at each edge and a map access held across a ring reset
===========================================================================

The runs below were made on the working tree after commit ``e2e2e70`` with
the uncommitted edits of the same round in place. They compare the committed
ring node and top register unit with the changed ones, in a unit testbench
that is kept outside the repository.

Faults
------

A ring access to a map waits through the map's 256-cycle initialization after
a core reset. When a ring reset came in that time, the ring node lowered
``access_valid`` and cleared its crossing, but the top's register unit kept
the access and gave its done pulse later. The node took that pulse as the
answer to its next request. With the committed files the unit testbench saw
46 wrong answers in 192 cases:

.. code-block:: text

   ERROR e=871 held kind=0 d=2: read a5a5000000000001, register 0000000000000400
   ERROR e=35180 held kind=2 d=4: read a5a50000000000cb, register ffffffffffffffff
   ERROR e=51343 held kind=3 d=2: read a5a500000000012d, register 0000000000000000

A read of ``HEAD_TIMEOUT`` or of a map word returned the data of the held mask
write, and seven writes to ``HEAD_TIMEOUT`` returned status 1 without taking
effect.

After a ring reset, node 0's crossing runs again four or five cycles after
the node's first edge out of reset, five when the last request had left its
toggle set. A read for node 0 whose byte 0 came at the node's second edge out
of reset therefore returned status 1 or 3 depending on the number of earlier
accesses:

.. code-block:: text

   ERROR e=5566 release m=0 op=0 j=3 parity=0: status 1, expected 3
   ERROR e=62943 release m=0 op=0 j=4 parity=1: status 1, expected 3

Fix
---

The top's register unit marks an access whose ``access_valid`` falls before
it ends. Such an access runs to its end, so a write that has started takes
effect, but gives no done pulse, and the next access starts after it.

The ring node starts no access in its first seven edges out of reset. A read
for node 0 whose byte 0 arrives at one of the node's first four edges out of
reset now returns status 3 every time. Writes start at byte 11 and are served
as before. The node already drove ``valid`` low for the rest of a frame that
it dropped at a release (run record "Ring node: ring reset recovery and frame
byte capture"), and the unit testbench found no fragment on any link.

Unit testbench
--------------

Five nodes are chained as in the top, each with its own reset synchronizers,
the port register unit at nodes 1 to 4, and the top register unit with models
of the two maps at node 0. The mask map model gives its read data only in the
cycle after the access. ``core_clk`` is 709 ps and ``ring_clk`` 4 ns. Every
link is monitored, and a run of valid bytes shorter than a frame fails unless
it ends at the edge at which a reset empties the nodes.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Committed files
     - Changed node only
     - Changed register unit only
     - Both changed
   * - basic accesses, maps, status 2, other nodes
     - 82 checks
     - pass
     - pass
     - pass
     - pass
   * - assertion at each edge 0 to 95 of a frame for each node, read and
       write, reset of 4 to 6 cycles
     - 960
     - pass
     - pass
     - pass
     - pass
   * - release at edges -10 to 14 against a frame for each node, read and
       write, both toggle states
     - 500
     - 10 errors
     - pass
     - 10 errors
     - pass
   * - map access held across a ring reset, then a read or write of
       ``HEAD_TIMEOUT``, a mask read or a default map read, 48 offsets
     - 192
     - 46 errors
     - 46 errors
     - pass
     - pass

The changed files also pass all four runs at ``core_clk`` phases of 0, 113,
257, 401 and 555 ps. The release run passes with ``core_clk`` periods up to
3.5 ns and fails at 4.0 ns, where the crossing takes longer than seven edges.
With one set of synchronizers taking each change of ``ring_rst_n`` one edge
late, no fragment appeared and every later access succeeded; the exact edge
checks were left out for those runs.

Project testbench
-----------------

Other units were being edited in the same tree, so the sign-off bench
(``--only design,bench``) was run on two copies of one snapshot of the tree,
one with the committed ring files and one with the changed ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Committed ring files
     - Changed ring files
   * - top, 22 items
     - 21 pass, ``test=backpressure`` fails
     - 21 pass, ``test=backpressure`` fails
   * - port, 19 items
     - 18 pass, ``test=backpressure`` fails
     - 18 pass, ``test=backpressure`` fails

Both copies fail ``test=backpressure`` with the same first error, which
involves no ring access:

.. code-block:: text

   ERROR 4541.779 ns: port 0: release count 7 in a flit, while 8 to 11 vectors had left

``test=reset_ring`` passes with the changed files, and its first frame after
each ring reset comes back lost (status 255 in the testbench's note), as it
did before.

A first version of the node refused every frame for node 0 whose byte 0 came
in the four edges after the reset, writes included. Seven top-level runs then
failed on the ``HEAD_TIMEOUT`` write that the testbench sends right after the
resets are released (status 3). Writes are served in the final version.

Not checked
-----------

The project testbench has no case from the outcome table yet. The changed
files were not taken through gate-level simulation, mutants, coverage or
timing. ``core_clk`` resets during a ring reset were not run in the unit
testbench.
