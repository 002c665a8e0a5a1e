Top: matched trunks, the ring clock and hold after routing
==========================================================

The top's RTL and flow did not change between runs ci8 and ci11, but each
layout on new port views moved its figures, and in run ci11 several of them
were worse than the ones listed before: the transmit clocks and lanes, the
ring request crossing's one-period bound, the hold at a reassembly memory
pin and the ``core_clk`` setup. Runs tr1 to tr3 were made on the routed port
of run ci11 at 8 threads, each from the stage that its change touched; run
tr3 has the port of run eco1 (``port_lane_hold_eco.rst``) and the changes
that were kept.

Causes
------

Transmit trunks. The segments of both trunks have the same length, but in
run ci11 the router put ``tx_clk90_segment_0`` (85.9 of its 104 um) and
``tx_clk90_segment_2`` (129.9 of 131 um) on M4, while every ``tx_clk``
segment ran on M6. Every port downstream of a slow segment then saw
``tx_clk90`` late: the launch match grew from port 3 to port 0, and the
lanes' hold window closed. In run tr1 both trunks were held to M6 with M5
for the steps (the router's own layer setting, in the hook ``net_layers``):

.. code-block:: text

   tx_clk90_segment_2   M4:129.9 (ci11)   ->   M6:129.9 (tr1)
   tx_clk_segment_2     M6:129.8 (ci11)   ->   M6:130.4 (tr1)

Ring request crossing. In run ci11 the path from ``u_ring_node.request_address``
to ``u_registers.access_read_data`` carried eight ``BUFx2`` right at the
request flop and two ``HB4xp67``, inserted by hold repair in shift, where the
ring node's registers reached ``ring_clk`` at 479.1 ps and the top's
registers ``core_clk`` at 622.4 ps. Its 709 ps bound missed by 141.1 ps.

``out_ready``. The same shift hold repair put three hold buffers (108 ps) on
``out_ready``'s net ahead of every egress clock gate, on a path that misses
``func`` setup by 300 ps. Shift's repair sees only shift's setup checks.

Memory pin hold. Global routing's repair left ``wd_in`` pins of the pair 2
and pair 3 memories short of their hold at the fast corner, and nothing
repaired hold after detailed routing (run ci11: -61.5 ps).

Runs
----

Run tr1 held the trunks on M6, balanced ``ring_clk`` with buffers at its
root, and added a stage after detailed routing with the router's own repair
on extracted wires. The trunks matched to 0.7 ps at every port pin and the
crossing met (+9.3 ps), but the repair's limit pass put RVT repeaters on the
far down stations' nets and took ``core_clk`` from -358.9 to -468.7 ps.

Run tr2 made the trunks of SLVT inverters at twice the wire width on M5 and
M6, put ``out_ready`` and the scan inputs on M6 and M7, held the nets of
``func``'s critical paths during shift's hold repair, and ran the repair
after routing without its limit pass. The inverters moved the lanes' window
towards hold: port 0 read -79.8 ps setup and -125.4 ps hold at the slow
corner (tr1: -86.6 and -73.8 ps), a wider deficit. The wide wires gave no
measurable gain in trunk delay. The scan inputs came out with 20 repeaters
and 560 ps to port 3 (-683.6 ps in shift), and ``out_ready`` kept nine.
The repair after routing undid all three of its rounds, because its worst
slacks (the shift scan hops and the transmit lanes) did not improve.

Run tr3 kept the trunks' layers, the held nets during shift's hold repair
and the stage after routing, and changed the rest:

* the ring balance stands in front of the leaves of the top's own ring
  registers, so the ports' ``ring_clk`` pins keep their place, and uses
  SLVT ``BUFx4`` cells, which scale between the corners like the
  ``core_clk`` tree (6 a leaf on 27 leaves; ring registers 521.3 to
  657.1 ps against ``core_clk``'s 652.3 ps at placement);
* the stage after routing only puts ``HB4xp67`` cells in front of memory
  pins that are short of hold, where their setup spares them (193 cells,
  no pin left short), and routes them incrementally with no router
  violation.

Figures
-------

The flow's figures after the stage on the routed database (tr3), and those
of run ci11 after detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - ci11
     - tr3
   * - ``core_clk`` setup, slow / fast
     - -311.1 / -38.3 ps
     - -348.0 / -68.4 ps
   * - ``core_clk`` hold, slow / fast
     - -34.2 / -61.5 ps
     - +15.4 / +5.9 ps
   * - ring request crossing, one-period bound
     - -141.1 ps
     - +25.0 ps (the group's worst)
   * - transmit lanes hold at ports 0 to 3, slow
     - -116.9, -103.3, -82.2, -51.8 ps
     - -87.9, -75.2, -63.0, -49.7 ps
   * - transmit lanes hold at ports 0 to 3, fast
     - -70.2, -58.7, -41.2, -13.5 ps
     - -43.2, -32.6, -21.7, -10.2 ps
   * - transmit lanes setup at ports 0 to 3, slow
     - -49.2, -37.6, -31.1, -29.9 ps
     - -73.8, -59.5, -44.3, -29.7 ps
   * - transmit lanes setup at ports 0 to 3, fast
     - -28.9, -18.7, -13.1, -14.8 ps
     - -54.4, -43.1, -29.6, -16.4 ps
   * - shift setup, worst (group)
     - -532.6 ps (``rx3_fclk``)
     - -490.7 ps (``tx_clk90``)
   * - ``ring_clk`` and ``core_clk`` mean arrival, slow / fast
     - 479.1 and 622.4 / not read
     - 623.3 and 605.6 / 415.7 and 408.0 ps
   * - router violations
     - 0
     - 0

The lanes' setup and hold now add up to less than in run ci9 at every port
(port 0 slow: -161.7 against -164.1 ps), but the window sits nearer setup
than in run ci11, whose late ``tx_clk90`` tilted it towards hold. Against
run ci9 the lanes' setup is better at every port and corner and their hold
worse by 0.7 to 9.4 ps; no single shift of one trunk against the other puts
every port within run ci9's figures, because ports 1 and 2 would need
shifts of at least 9.4 and at most 4.1 ps.

CI run ci12
-----------

CI on a clean clone of commit ``ac43506`` passed all 17 steps in 65.1 min
on 14 cores. Its routed and changed DEF of each level is the same as that
of runs eco1 and tr3, so the figures above and below are run ci12's:

.. code-block:: text

   temari_port: setup and hold of 48 items read, 4 negative, each within its listed figure
   temari_d2d: setup and hold of 76 items read, 37 negative, each within its listed figure
   CI PASS: 17 of 17 steps passed in 65.1 min

Mutants and coverage are those of run ci11 (top 27 of 30 and 16 of 20, port
27 of 30 and 17 of 20; lines and branches 98.7% and 98.8% at the top, 98.0%
and 98.6% in the port), since the RTL did not change.

Die targets
-----------

``make LEVEL=temari_d2d targets`` on the layout of run tr3 with its final
stage (run t5):

.. code-block:: text

   core_clk insertion                609.4 ps  under 650        met
   tx_clk / tx_clk90 insertion       505.2 / 474.5 ps under 380  MISSED (slow; 366.2 / 340.3 fast, met)
   launch against forwarding         6.1 to 19.0 ps (slow), 4.4 to 9.4 ps (fast)   met at every port
   interface, slow                   ports 0 and 1 met; port 2 235.3 ps, port 3 237.1 ps greatest skew (7 and 31 lanes) MISSED
   interface, fast                   met at every port
   latency                           8.88 ns slow, 8.70 ns fast  met
   flat timing, func slow            -821.2 setup / -343.1 hold  MISSED

Against run ci11 the launch match is met at every port (60.6 ps at worst
before) and ``tx_clk90`` reaches its latest sink 27 ps earlier. Against run
ci9 ``tx_clk90`` is 3.7 ps later, and the interface table has ports 0 and 1
in budget at the slow corner where run ci9 had ports 2 and 3.

Not mended
----------

``core_clk`` setup is worse than in runs ci8 and ci11. Its worst paths run
from ``out_ready`` to the egress clock gates (review rows 47 and 73), whose
clock arrives about 260 ps before the top's registers; without the hold
buffers of run ci11 the figure moved with the tree's and the repair's
choices (-335.2 to -358.9 ps in runs tr1 to tr3). The three changes tried
against it, held nets during shift's hold repair, ``out_ready`` on M6 and
M7, and the repair on extracted wires, did not bring it back.

The shift scan hops out of port 3's ``tx_clk90`` domain lost 29.6 ps, since
``tx_clk90`` now reaches port 3 over M6 and earlier; the worst shift figure
is still better than in run ci11.

The top's global route after repair keeps 461 tracks over the reserved
share on 459 gcell edges (151 in run ci11), all with free tracks, and
detailed routing ends clean; the cause was not traced.

Not run here: the port's and the top's whole sign-off.
