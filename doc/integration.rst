Temari-D2D integration
======================

Temari-D2D is delivered as one hard macro, ``temari_d2d``, that sits on the
die edge facing the sibling die. It contains four placed copies of the port
partition ``temari_port`` (``u_port0`` to ``u_port3``, west to east), which is
hardened once. The pins are listed in the interface manual.

Clocks
------

Every clock enters as a top-level pin and reaches the ports through the top's
own trees. No clock is divided.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin and edge
     - Period
     - Relation
     - Uncertainty setup / hold
   * - ``core_clk``
     - ``core_clk``, west
     - 709 ps
     - asynchronous to all others
     - 21 / 8 ps
   * - ``tx_clk``
     - ``tx_clk``, south, west of the keep-out
     - 800 ps
     - asynchronous to ``core_clk``
     - 24 / 8 ps
   * - ``tx_clk90``
     - ``tx_clk90``, beside ``tx_clk``
     - 800 ps, edges 200 ps after ``tx_clk``
     - related to ``tx_clk``, timed with it
     - 24 / 8 ps
   * - ``rx0_fclk`` to ``rx3_fclk``
     - ``rxP_fclk``, south, under port P
     - 800 ps nominal
     - asynchronous to all others and to each other
     - 24 / 8 ps
   * - ``ring_clk``
     - ``ring_clk``, west
     - 4000 ps
     - asynchronous to all others
     - 21 / 8 ps
   * - ``tx0_fclk`` to ``tx3_fclk``
     - generated on the output pins ``txP_fclk`` from ``tx_clk90``
     - 800 ps
     - forwarded with the lanes of port P
     - 24 / 8 ps

Inside a port the clocks are named ``core_clk``, ``tx_clk``, ``tx_clk90``,
``rx_fclk``, ``ring_clk`` and the generated ``tx_fclk``. The generated clocks
follow ``tx_clk90`` edge for edge (``-edges {1 2 3}``), so a rising
forwarded-clock edge is traced through the rising-edge flop of the forwarding
pair and a falling edge through the falling-edge flop, as the lanes are. The
forwarding pair drives ``tx_fclk`` high after a rising ``tx_clk90`` edge, as
the generated clock assumes.

In mode ``shift`` one tester clock of 5000 ps drives every clock root in
phase and ``scan_en`` is high. The roots keep their functional names, so paths
between them are timed as paths within one clock, and shift paths that cross
domains get their hold checked and repaired.

Paths between unrelated clocks are bounded by ``set_max_delay`` of one
``core_clk`` period (709 ps, the longest bound that the specification allows)
with clock latency ignored, and their hold check is removed. Clock groups and
whole false paths are not used, because they would leave the crossings
unbounded. Every such path must end at the first stage of a synchronizer
wrapper (``temari_sync``, register ``stage[0]``), or carry a FIFO word or a
request field that is held stable while a synchronized Gray pointer or toggle
qualifies it (``temari_fifo_async``, ``temari_ring_node``). ``tx_clk`` and
``tx_clk90`` come from one PLL with a fixed phase, so they are related and
paths between them are timed (Clock domains, related and unrelated clocks,
section "Related vs. unrelated clocks"). Such a path has only 200 ps from
launch to capture and is not allowed in the RTL, so each of the two clocks
has its own reset synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Domain
   * - ``core_rst_n``
     - west
     - ``core_clk`` in the top and every port
   * - ``ring_rst_n``
     - west
     - ``ring_clk`` in the top and every port
   * - ``tx_rst_n``
     - south, beside the lanes
     - ``tx_clk`` and ``tx_clk90`` in every port
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - south, beside port P's lanes
     - ``rx_fclk`` of port P

Each reset is low active and sampled by a two-flop synchronizer in every
domain that it serves, so both its assertion and its release take effect on
the second rising clock edge after the pin changes. The domain's clock must
therefore run while the reset is asserted. The pin paths are bounded by
``set_max_delay`` of 709 ps, including the paths to the ports' reset pins at
the top, and have no hold check. The ready outputs and FIFO not-full signals
are gated by the synchronized reset, so those gates are ordinary paths of
their domain and are timed within the interface budgets.

Bumps and feed points
---------------------

The long south edge holds the lane feed points of the four ports in order
from west to east. Each port's transmit lanes ``txP_lane[63:0]`` lie under the
west half of the port with ``txP_fclk`` in their middle, and its receive lanes
``rxP_lane[63:0]`` under the east half with ``rxP_fclk`` in their middle. Each
feed point lies directly below its port pin, so every lane stub at the top has
the same length and one buffer in the 3 um lane band. The forwarded and the
received clock have the same stub as their lanes.

The vector streams ``in_*`` enter over the middle of the north edge. The
four beats of each data bit stand side by side (``in_data[j]``,
``in_data[512+j]``, ``in_data[1024+j]``, ``in_data[1536+j]``), so that both
down trunks take a bit at one place, with ``in_valid`` and ``in_ready`` in the
middle and ``in_profile`` and ``in_bitmap`` at the west end, by the mask map.
Each 256-bit slice of ``out_data`` leaves over the channel of the reassembly
pair that stores the same containers, where the egress reads them, with the
eight bits of ``out_bitmap`` that mark those containers. ``out_valid``,
``out_ready``, ``out_err`` and ``out_profile`` leave at the east end of the
middle, by the default map.
``core_clk``, ``core_rst_n``, ``ring_*``, ``ring_rst_n`` and ``scan_*`` are on
the west edge. ``tx_clk``, ``tx_clk90``, ``tx_rst_n`` and ``rxP_rst_n`` are on
the south edge.

The lane and forwarded-clock outputs are timed into 10 fF each, which stands
for the bump and its stub. The specification gives no bump load, so the die
integrator must confirm this figure.

Keep-out
--------

A 40 x 40 um area at the south-east corner, east of port 3, is reserved for
the link PLL and its regulator. It holds no cells of the block and no routing
below M6. The ports route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
the top's power mesh.

Power
-----

The top's mesh on M8 and M9 is fed at VDD and VSS bumps. Each supply's bumps
stand on a 50 um square pitch, and the VSS array is offset from the VDD array
by 25 um in both directions. The M9 straps are 3.2 um wide and alternate
between the supplies every 25 um, so that each runs under a column of its own
supply's bumps. The M8 straps are 2 um wide on a 25 um pitch, and M7 straps of
0.544 um on a 10.8 um pitch join the ports' M6 supply pins. The specification
gives no bump size, so each bump is taken as a 16 um pad that feeds its M9
strap at three points 6 um apart. The 3% static drop limit is shared as 1%
inside a port and 2% at the top, because the drops add. The memories are counted at 3 mW for each 64x256 macro and 2 mW
for each smaller macro. The memories have typical views only, so every power
and timing figure that rests on them is an estimate.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS, LEF
     - the top with the four ports merged; the port's own LEF for the top
   * - Liberty
     - slow, typical and fast views of ``temari_d2d`` and ``temari_port``, each
       written in a session that has only its own corner loaded
   * - netlist, SPEF
     - the final netlist and the extracted parasitics of each level
   * - SDC
     - ``constraints/temari_d2d.func.sdc`` and ``constraints/temari_d2d.shift.sdc``
       for the die, and the two port files for the port

A Liberty view of either level is written with the Tcl variable
``timing_view`` set to 1 before the functional SDC is read. The SDC then
leaves out the driving cells, which the view's arcs would otherwise count a
second time, and it leaves the forwarded clocks plain outputs, so that the
view has clock-to-output arcs from ``tx_clk90`` to them. A view written with
the generated clocks in place gives the forwarded-clock pins arcs related to
themselves, and the level above cannot trace its forwarded clocks through
them. The top times the ports through their views, so the port's views should
come from its layout after the clock tree, or the ``tx_clk`` pin carries the
load of every transmit flop.

Constraints
-----------

The four SDC files are written in ps and fF. Each is arranged by clock, then
mode settings, on-chip variation, drivers and loads, and one section for each
interface. Sign-off reads them with ``clock_tree_built`` set and the clocks
propagated.

* On-chip variation is 5% early and late on every cell and net, and 10% on the
  cell delays of the three memory macros.
* Port budgets count from the mean clock arrival at the registers that serve
  the pins (``at_mean_arrival``), except on the lanes, which are timed against
  the clock at the pin.
* Before the clock tree is built, the port's ``tx_fclk`` gets an estimated
  source latency of 140 ps, which stands for the forwarding flop and XOR at the
  slow corner, so that the lanes are not seen 140 ps late during synthesis and
  placement. The top propagates ``tx_clk``, ``tx_clk90`` and the forwarded
  clocks from the start, because they reach only the ports' pins there.
* In ``func`` the case analysis holds ``scan_en`` low and in ``shift`` high.
  No reset is held by case analysis in either mode.

Top budgets
-----------

These are the specification's budgets at the top pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay min / max
     - Output delay min / max
     - Counted from
   * - ``in_*``
     - ``core_clk``
     - 0 / 320 ps
     - 0 / 320 ps (``in_ready``)
     - mean arrival
   * - ``out_*``
     - ``core_clk``
     - 0 / 285 ps (``out_ready``)
     - 0 / 285 ps
     - mean arrival
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 / 2000 ps
     - 0 / 2000 ps
     - mean arrival
   * - ``txP_lane``
     - ``txP_fclk``, both edges
     -
     - -165 / 165 ps
     - the pin
   * - ``rxP_lane``
     - ``rxP_fclk``, both edges
     - 130 / 270 ps
     -
     - the pin

In ``shift`` every pin other than a clock, a reset or ``scan_en`` has 0 / 2000
ps against the mean arrival of its own root, which is 40% of the test period.
The scan pins carry no budget in ``func``. With ``scan_en`` low no flop takes
a scan input and no scan output is read, yet the scan flops' setup checks on
their scan inputs stay active, so a clocked budget would time each chain's
first flop, whatever its domain, as a ``core_clk`` path. Each scan pin is
instead bounded by ``set_max_delay`` of 709 ps without clock latency, and its
hold check is removed, at both levels.

Port budgets
------------

Every bus between the top and a port leaves a flop on one side and enters a
flop on the other, so one ``core_clk`` period is shared between the two
levels.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``core_clk`` period
     - 709
   * - setup uncertainty, charged once in the port's check
     - 21
   * - skew between the top's station registers and the port's mean arrival,
       taken as the within-port skew target
     - 60
   * - left for clock-to-output, wire, repeaters and setup
     - 628
   * - top side: station flop to port pin, or port pin to station flop
     - 314
   * - port side: port pin to its first flop, or its last flop to the pin
     - 314
   * - port input and output delay: top side and skew
     - 374

Sign-off holds the registers behind these pins within 35 ps (5% of the
period) of the port's mean ``core_clk`` arrival, so they need a balanced branch
of their own, as the top's ``in_*`` and ``out_*`` registers do.

The minimum delays are 0. Hold across the boundary is judged at the top,
where the port's Liberty view gives the hold requirement of each pin, so hold
buffers for the skew between the levels are placed at the top.

Each side of a ring pin takes half of the 4000 ps period, as at the top
pins. The hop from one port to the next crosses the 10 um channel between
them, so both halves are far more than the paths need.

The top's lane stubs are the same buffer and wire for the lanes and their
clock, about 20 ps each at the slow corner. 5% on each stub is 2 ps for the
pair, and 3 ps more covers unequal loads and placement, so the top keeps 5 ps
from each side of the window. The port's lanes are timed to a window of 30 ps
on either side of 200 ps at its pins, and its receive lanes to data valid from
125 ps before to 125 ps after each ``rx_fclk`` edge (Receive window).

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay min / max
     - Output delay min / max
     - Counted from
   * - ``dn_*`` in, ``up_ready``, ``cr_*`` in
     - ``core_clk``
     - 0 / 374 ps
     -
     - mean arrival
   * - ``dn_ready``, ``up_*`` out, ``cr_*`` out
     - ``core_clk``
     -
     - 0 / 374 ps
     - mean arrival
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 / 2000 ps
     - 0 / 2000 ps
     - mean arrival
   * - ``tx_lane``
     - ``tx_fclk``, both edges
     -
     - -170 / 170 ps
     - the pin
   * - ``rx_lane``
     - ``rx_fclk``, both edges
     - 125 / 275 ps
     -
     - the pin

``cr_port_id`` is tied at the top and sets the port's ring node number, which
the ring node decodes on ``ring_clk``. It is timed as a ring input. In
``shift`` the port's pins have 0 / 2000 ps, as at the top. Inputs are driven
by ``BUFx4_ASAP7_75t_R`` and clocks by ``BUFx8_ASAP7_75t_R``. Outputs load
4 fF, and the port's lanes and ``tx_fclk`` 2 fF, which is the top's lane
buffer and its short wire.

Transmit window
---------------

The specification puts each lane transition 200 ps from a forwarded-clock
edge at the feed point, within 35 ps. With ``s`` the time from a lane
transition to the next ``txP_fclk`` edge at the pins, the requirement is
165 ps <= ``s`` <= 235 ps.

``txP_fclk`` is generated from ``tx_clk90``, whose edges come 200 ps after
those of ``tx_clk``. For a lane launched by a ``tx_clk`` edge, the timer's
default setup edge is therefore the forwarded-clock edge 200 ps later and its
default hold edge the one 200 ps earlier, and no multicycle path is needed. A
multicycle of 0 for setup and -1 for hold serves only a forwarded clock whose
edges coincide with its data, which this interface does not have. Output
delays of 165 ps (maximum) and -165 ps (minimum) on both edges of the
forwarded clock give these checks, where ``D`` is the path from the
``tx_clk`` root to the lane pin and ``C`` the path from the ``tx_clk90`` root
to the ``txP_fclk`` pin:

* setup, data late and clock early: ``s`` = 200 + ``0.95 C`` - ``1.05 D`` must
  be at least 165 + 24 = 189 ps,
* hold, data early and clock late: ``s`` = 200 + ``1.05 C`` - ``0.95 D`` must
  be at most 235 - 8 = 227 ps.

The two roots share no path, so common path pessimism removal returns
nothing and the derates fall on both whole paths. With matched paths
(``C`` = ``D``) the setup check leaves 11 ps for ``0.10 D`` and the hold check
27 ps, so setup closes only for ``D`` up to 110 ps and hold for ``D`` up to
270 ps.

.. list-table::
   :header-rows: 1

   * - Case
     - ``D`` = ``C``
     - Setup need / margin
     - Hold need / margin
   * - lane chain alone (flop, XOR, port output buffer, top lane buffer)
     - 120 to 150 ps
     - 12 to 15 / 11 ps
     - 12 to 15 / 27 ps
   * - port 0, with about 300 ps of transmit tree
     - 420 to 450 ps
     - 42 to 45 / 11 ps
     - 42 to 45 / 27 ps

The lane chain alone misses setup by 1 to 4 ps, and port 0 misses setup by
31 to 34 ps and hold by 15 to 18 ps, before any mismatch between ``C`` and
``D``. These are estimates from the planned path lengths. No run has measured
them yet. The window cannot be met at sign-off as the specification states it.
The layout keeps both paths short, equal and SLVT, and centres setup and hold
with the trees. Each port's deficit is measured at sign-off and listed with
its figure, and the per-lane table reports the skew as extracted.

The SDC checks exactly these two inequalities for every lane, on both edges,
at every corner and with the clocks propagated. It does not check the
lane-to-lane spread, which the specification limits to 40 ps within a port.
That figure comes from the per-lane table.

At the port pins the window is 30 ps on either side, and the clocks start at
the port's clock pins. Setup leaves 6 ps for ``0.10 D`` there, so the port
alone closes setup only for a clock-pin-to-lane path under 60 ps, which its
lane chain exceeds. Its deficit is listed in the same way.

Receive window
--------------

The receive lanes are center-aligned: data is valid from 130 ps before to
130 ps after each ``rxP_fclk`` edge at the bump, so each transition falls
130 to 270 ps after the edge that launched it. That is an input delay of
130 ps minimum and 270 ps maximum on both edges, against the pin. A capture
flop then has 400 - 270 - 24 = 106 ps of setup and 130 - 8 = 122 ps of hold
before its clock insertion is counted. The insertion adds to setup and takes
from hold: with 40 ps from the bump to a capture flop and 10 ps of hold time,
1.05 times the insertion must stay under 122 + 0.95 x 40 - 10 = 150 ps, that
is about 143 ps. This estimate is tighter than the plan's 150 ps target for
the receive trees, so a tree near that target needs delay on the lane paths,
which the 106 ps of setup leaves room for.

At the port pins the top's stubs take 5 ps from each side, so the data is
valid from 125 ps before to 125 ps after each ``rx_fclk`` edge. Against half
of the 800 ps period that is an input delay of 125 ps minimum and
400 - 125 = 275 ps maximum on both edges, which leaves a capture flop
400 - 275 - 24 = 101 ps of setup and 125 - 8 = 117 ps of hold before its
clock insertion is counted.
