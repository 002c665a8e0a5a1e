Top: placement and first global route
======================================

The top was placed and globally routed on its designed floorplan, with the
port views of the port placement run. It tests the horizontal wiring between
the halves before other top work, as the design review's finding on the top
strip asks. Five runs were made. Run 5 is the floorplan as the scripts now
draw it, on the RTL of the first synthesis (``96a9f61b8048``). Runs 1 to 4
synthesized the top again from the RTL as it stood when each started, while
it was being edited, so their figures are not of one design; they are kept
for what they showed about the floorplan.

Floorplan (run 5)
-----------------

The die is 1,069.6 x 209.0 um (5.1 to 1) at 61.9 %. The four ports stand in
order along the south edge, 10.0 um apart, above a 3.24 um lane band. The
storage row lies under a 6 um band at the north edge, pairs 0 to 3 over the
west half and 4 to 7 over the east half, each pair two ``fakeram7_64x256``
mirrored about an 18 um channel. The station band between ports and storage
row is 54 um high. The middle gap is 150 um wide: mask map at its west end,
entry bitmaps in its middle, default map at its east end. Each lane pin of the
top lies straight under its port's pin, and ``make check`` passes on the
placed design (8 scan chains of 3,556 to 3,558 flops).

.. image:: top_first_global_route_congestion.png

The picture (``make congestion``) draws the gcells that the router reports
over capacity in red, over an estimate of use from its guides (blue empty,
green half, yellow 90 %), with macros and ports outlined.

Placement (run 5)
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization after placement
     - 64.4 %
   * - setup WNS, TNS (slow corner, ideal core clock)
     - -2,371 ps, -3,275 ns
   * - hold WNS
     - -3,788 ps
   * - area (cells, memories and the four port footprints)
     - 142,033 um2

The slack is not the top's own yet. Sorted by cause:

* Scan ports (the worst, and the paths into the ports' scan inputs on the
  receive clocks). The functional constraints time ``scan_in`` and
  ``scan_out`` against ``core_clk`` with 140 ps outside, across the die to the
  west edge.
* ``tx_clk`` and ``tx_clk90`` are propagated in the constraints, and no trunk
  exists before the clock trees: the lanes read 500 to 1,160 ps short.
* Cross-half reassembly (-1,092 ps, 1,971 endpoints): ``u_cross.read_pointer``
  of each half reaches the address pins of the far pairs, 500 um away, through
  30 buffers in one cycle.
* Scan inputs into ``ring_clk`` flops (-835 ps): each chain starts with its
  share of the other clocks' flops, and the functional constraints time
  ``scan_in[3]``, which has a ``core_clk`` input delay, into the first flop
  of its chain as a crossing under the 709 ps bound, although ``scan_en`` is
  low.
* ``u_window.take`` (-642 ps) and the top's registers of the ports' reports
  (-535 to -725 ps in run 1), which are placed by their readers in the middle,
  400 um from the far ports.

Global route
------------

The router (M2 to M7, 25 % adjustment) took under a minute at 8 threads in
run 5 and ended with overflow, which the flow accepts at this stage (its
lines in ``tools/excerpts/top_first_global_route.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Tracks over capacity
   * - M2
     - 34.7 %
     - 782
   * - M4
     - 47.0 %
     - 1,335
   * - M6
     - 57.8 %
     - 1,792
   * - all, M2 to M7
     - 28.2 %
     - 3,924 on 3,807 gcell edges, 0.6 % of the die over 100 %

The 3,036 gcells reported over capacity are nearly all horizontal. 1,236
stand in one column at the middle of the die (x = 515 to 560 um), and 2,663
lie in the storage row or the band above it, where the memories leave M6 as
the only horizontal layer: at the memories' pin edges in the pair channels,
under the output pins, and over the middle.

The cut counts (``make congestion``, from the guides) give the nets whose
horizontal segments cross a vertical line, against the tracks of M2, M4 and
M6 that cross it outside macro obstructions, at 75 %:

.. list-table::
   :header-rows: 1

   * - Line (run 5)
     - Nets
     - Crossings M2 / M4 / M6
     - Usable tracks M2 / M4 / M6
     - Load
   * - west edge of the gap (x = 459.8 um)
     - 2,140
     - 692 / 981 / 677
     - 2,328 / 1,746 / 1,309
     - 44 %
   * - middle of the die (x = 534.8 um)
     - 3,201
     - 1,149 / 1,367 / 999
     - 1,876 / 1,407 / 1,309
     - 77 %
   * - east edge of the gap (x = 609.8 um)
     - 1,978
     - 655 / 1,011 / 563
     - 2,328 / 1,746 / 1,309
     - 41 %

The design review expected about 1,400 wires beside the gap against about
2,100 tracks. Beside the gap the measure is 2,000 to 2,100 nets, but the die
is 31 um taller than planned and the load there stays under half. The cut
that binds is the middle of the die, with 3,200 nets: the vector of 2,048 bits
arrives on pins over the middle, and its staging registers and both trunks'
drivers spread over the gap, so much of it crosses the middle. The track
figures leave out supply straps and pin access, which the router counts, so
its capacity is lower than the table's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and change
     - Overflow (edges / tracks)
     - Nets across the middle
     - Setup WNS at global route
   * - 1
     - edited RTL; first floorplan, lane band 5.4 um
     - 2,226 / 2,317
     - 3,644
     - -2,685 ps
   * - 2
     - edited RTL; entry bitmaps moved beside the default map, middle clear of
       macros
     - 4,950 / 6,000
     - 3,620
     - -2,856 ps
   * - 3
     - edited RTL; as run 1, lane band 3.24 um, ports 9.7 to 11.4 um apart
     - 594 / 598
     - 3,228
     - -2,738 ps
   * - 4
     - edited RTL; as run 3, ports 10.0 um apart
     - 3,263 / 3,294
     - 2,948
     - -2,750 ps
   * - 5
     - ``96a9f61b8048``; as run 4
     - 3,807 / 3,924
     - 3,201
     - -2,743 ps

In run 1, 1,093 of the 1,616 overflowing gcells stood in one column at the
middle of the die, over the entry bitmaps. Run 2 moved that macro away to
clear the column; the overflow then followed the default map, which stood
nearest the middle, and doubled, so the traffic and not the macro made the
hot spot, and later runs went back to the first arrangement. Runs 3 to 5
differ little in floorplan, yet their overflow ranges from 598 to 3,924
tracks: the top is near its routing limit in the storage row and the middle
column, and one placement tells little. The next changes must be judged over
several placements.

What follows
------------

The storage row and the middle need fewer horizontal wires rather than more
placements: the egress's output registers and skid buffer belong in the pair
channels under their pins (a region per pair), the 6 um band above the
memories is too thin for them, and the ingress staging should be placed as
two halves, each next to its trunk's start, with the vector pins ordered so
that the containers of beats 0 and 1 enter west of the middle and those of
beats 2 and 3 east of it. The placed netlist of run 5 is proved equal to the RTL. Nothing was
detail-routed, so there is no DRC count.
The slack figures rest on estimated wires, an ideal core clock, a propagated
but unbuilt transmit clock and port views from a trial tree, and are
estimates.
