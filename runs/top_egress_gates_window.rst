Top: egress gates, transmit trunks and the transmit window
==========================================================

Run ci12 left the top's ``core_clk`` setup at -348.0 ps (ci8: -291.4), the
global route after repair at 461 tracks over the reserved share, and the
transmit lanes' window tilted towards hold at ports 0 to 2. Runs eg1 to eg9
were made on the port of run ci12 at 8 threads, each from the stage that its
change touched; run ci13 is CI on a clean clone of the changes that were
kept.

Causes
------

Egress clock gates. Each egress lane's output register and its three queue
slots sit behind one clock gate whose enable comes from ``out_ready``. With
``out_bitmap`` at the east end of the middle gap, the placer put each lane's
32 bitmap registers by those pins and its 1,024 container registers by
their pair, up to 570 um away. The tree builder balances the branches behind
gates against the rest of the tree, so it built a deep tree under each gate
over both places and clocked the gate itself far ahead. In run ci12 the
worst path reads:

.. code-block:: text

   out_ready 285 ps after the registers' mean, ten repeaters to lane 1's
   enable logic at x = 203 um, three more back to the gate at x = 390 um
   gate CLK 347.6 ps, register mean 604.2 ps (slow, after routing)
   slack -348.0 ps

Global route. After the repair on the global routes the incremental update
of the routes, capped at 50 rounds, ended at 461 tracks over the share; the
first full route had reached 38.

Transmit trunks. Both trunks run the same lengths on M6 in every run, but
the other M6 wires that the router laid two tracks from them changed from
layout to layout: 333 um beside ``tx_clk`` in run ci12, 266 um beside
``tx_clk90`` in run eg5. The coupling moved ``tx_clk90`` against ``tx_clk``
at port 0 by about 30 ps, and with it the lanes' window and the launch
match (50.0 ps at port 0 in run t6).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change, on top of the run before unless named
     - ``core_clk`` setup, slow / fast
     - Other result
   * - b0
     - none (run ci12 built again)
     - -348.0 / -68.4 ps
     - the same DEF as run ci12
   * - eg1
     - ``out_bitmap`` over the pairs
     - -294.1 / -26.7 ps
     - port 0 lanes -61.8 / -97.5 ps setup / hold
   * - eg2
     - gates split by place into copies of at most 32 registers within
       20 um (2,180 copies)
     - -282.4 / -17.2 ps
     - the equivalence check had not decided after 1,260 s (about 3 min
       without the copies), and was stopped; dropped
   * - eg3
     - eg1 with SLVT gates and the repaired netlist routed again in full
     - -230.7 / -4.7 ps
     - the full route left 262 tracks, the update 45; a scan input's
       ``func`` bound -30.6 ps
   * - eg4
     - eg2 with SLVT gates and the full route
     - -247.3 / -15.3 ps
     - 60 tracks (update 338)
   * - eg5
     - eg4 with the transmit window trim
     - -247.3 / -15.3 ps
     - port 0 lanes -74.0 / -89.8 ps; interface table in budget at every
       port (run t6), launch match 50.0 ps at port 0
   * - eg6
     - eg3 with the better of the two routes and the trim
     - -237.7 / -9.1 ps
     - 45 tracks; the trunks' spacing rule named a layer range that the
       rule does not take, so it was not applied
   * - eg7
     - eg6 with the trunks' spacing rule applied
     - -267.6 / -30.1 ps
     - 34 tracks; no other wire within 0.19 um of the trunks
   * - eg8
     - eg7 with every ``tx_clk`` tap in RVT
     - -267.6 / -30.1 ps
     - launch match 6.3 to 9.2 ps, but ports 0 and 1 out of the interface
       table (least skew 157.4 and 158.0 ps, run t8); dropped
   * - eg9
     - eg7 with every ``tx_clk`` tap in LVT
     - -267.6 / -30.1 ps
     - launch match 12.3 to 17.9 ps, ports 0 and 1 out of the interface
       table (160.3 and 161.8 ps, run t9); dropped

The gates split by place did not pay: each copy is clocked later, but the
enable now has to reach every copy, and repair put up to seven more
repeaters on it. With the bitmap pins moved, the lanes' registers are
compact and the SLVT gate alone gave more (eg3 against eg4).

The trim takes each port's setup and hold at both corners from the detailed
route's reports, made one corner a session, measures on one lane what an LVT
and an RVT ``BUFx4`` add (6.2 and 16.9 ps slow, 1.8 and 4.9 ps fast), and
gives the port's lane buffers and forwarded-clock buffer the pair of
flavours with the best worst figure. Its log in run ci13:

.. code-block:: text

   window trim: port 0 lanes R, forwarded clock SL; setup/hold slow -57.5/-96.3 fast -40.5/-49.0 -> slow -74.4/-79.4 fast -45.4/-44.1
   window trim: port 1 lanes R, forwarded clock SL; setup/hold slow -48.7/-82.2 fast -32.7/-37.7 -> slow -65.6/-65.3 fast -37.6/-32.8
   window trim: port 2 lanes R, forwarded clock L; setup/hold slow -40.1/-64.8 fast -24.9/-23.2 -> slow -50.9/-54.0 fast -27.9/-20.2
   window trim: port 3 lanes L, forwarded clock SL; setup/hold slow -32.5/-46.5 fast -18.3/-7.9 -> slow -38.7/-40.3 fast -20.1/-6.1

The stage's own reports after the trim read within 1.5 ps of these.

Runs eg8 and eg9 tried to bring the lane flops' clock nearer the forwarding
flops' by a slower ``tx_clk`` tap at every port. Both met the launch match,
but moved the lanes against the forwarded clock at the bumps so that ports
0 and 1 left the interface table, whose window is 70 ps wide against a
spread of 38.5 ps at port 0. Neither was kept: the interface table is the
deliverable, and with the trim's steps of 6 ps or more the two targets
could not both be met on this layout.

Figures
-------

The flow's figures after the stage on the routed database, run ci12 against
run ci13 (the layout of run eg7):

.. list-table::
   :header-rows: 1

   * - Figure
     - ci12
     - ci13
   * - ``core_clk`` setup, slow / fast
     - -348.0 / -68.4 ps
     - -267.6 / -30.1 ps
   * - ``core_clk`` hold, slow / fast
     - +15.4 / +5.9 ps
     - +16.5 / +1.9 ps
   * - transmit lanes setup at ports 0 to 3, slow
     - -73.8, -59.5, -44.3, -29.7 ps
     - -75.8, -67.1, -53.0, -38.7 ps
   * - transmit lanes hold at ports 0 to 3, slow
     - -87.9, -75.2, -63.0, -49.7 ps
     - -81.0, -66.8, -56.8, -40.9 ps
   * - transmit lanes setup at ports 0 to 3, fast
     - -54.4, -43.1, -29.6, -16.4 ps
     - -46.0, -38.2, -28.4, -20.3 ps
   * - transmit lanes hold at ports 0 to 3, fast
     - -43.2, -32.6, -21.7, -10.2 ps
     - -44.0, -32.7, -20.6, -6.0 ps
   * - shift setup, worst group
     - -490.7 ps (``tx_clk90``)
     - -463.8 ps (``rx3_fclk``)
   * - global route after repair
     - 461 tracks over the share
     - 34 tracks
   * - hold cells before memory pins after routing
     - 193 cells
     - 204 cells
   * - router violations
     - 0
     - 0

Against run ci9 the lanes' hold at the slow corner is better at every port
(ci9: -83.9, -65.8, -61.8, -47.0 ps) but for port 1 (-66.8 ps); port 0's
fast hold reads -44.0 ps against -40.3 ps.

Die targets
-----------

``make LEVEL=temari_d2d targets`` on the layout of run ci13 with its final
stage (run t7):

.. code-block:: text

   core_clk insertion                571.4 ps, skew 71.4 ps across the hierarchy    met
   tx_clk / tx_clk90 insertion       449.8 / 436.7 ps under 380  MISSED (slow; 316.7 / 307.5 ps fast, met)
   launch against forwarding         19.0, 22.5, 21.3, 16.8 ps at ports 0 to 3 (slow)  MISSED at ports 1 and 2
                                     9.1 to 14.2 ps (fast)   met
   interface                         every lane of every port in budget at both corners  met
                                     port 0 slow: skew 165.2 to 229.7 ps, spread 38.1 ps
   latency                           8.87 ns slow, 8.68 ns fast  met
   flat timing, func slow            -784.0 setup / -308.9 hold  MISSED
   SLVT share                        14.5 %   met

CI run ci13
-----------

CI on a clean clone of commit ``7dfefe8`` passed all 17 steps in 36.7 min on
14 cores. Its detailed route of the top is the same DEF as run eg7's, and
its figures after the stage on the routed database are the same; the
port's DEF after that stage is the same as run ci12's:

.. code-block:: text

   temari_port: setup and hold of 48 items read, 4 negative, each within its listed figure
   temari_d2d: setup and hold of 76 items read, 36 negative, each within its listed figure
   CI PASS: 17 of 17 steps passed in 36.7 min

CI on a clean clone of commit ``ed64ab1``, whose later changes are
documents, run records and pending rows that the slack gate does not read,
passed all 17 steps in 34.5 min (run ci14), with the same DEFs at both
levels as run ci13.

Not mended
----------

``core_clk`` setup still misses by 267.6 ps: lane 0's gates stand 570 um
from ``out_ready`` and still take their clock about 210 ps before the
registers, and the far down stations read -193.6 ps (review rows 47, 48 and
88). The launch match misses at ports 1 and 2 by 2.5 and 1.3 ps. The
transmit insertion and the window at sign-off stay as listed (review rows 8
and 86).

Not run here: the port's and the top's whole sign-off.
