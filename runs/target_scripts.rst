Target scripts before the die is routed
=======================================

The scripts in ``flow/targets`` measure the targets of the specification that
the sign-off command does not: the clock trees, the per-lane interface table,
flat timing of the die, the SLVT share, utilization, the channels between the
ports, the keep-out and the transmit latency. They are run by ``make
LEVEL=temari_port targets`` and ``make LEVEL=temari_d2d targets``, or one at a
time (``targets-physical``, ``targets-clocks``, ``targets-interface``,
``targets-flat``, ``targets-latency``). Each reads a level's final or latest
DEF from ``TARGETS_FROM`` (default ``build``), extracts its parasitics with
OpenROAD's extraction and the kit's rules, and times it in one session for
each corner. The die is read flat: the top's netlist with the port's netlist
and parasitics under each of ``u_port0`` to ``u_port3``. A script exits with 1
when a target is missed and with 2 when an input is missing, unreadable or not
routed.

Only the port had been routed when these runs were made, so the die's targets
are not judged yet. Wires estimated from placement (``TARGETS_ESTIMATE=1``)
served for development on unrouted layouts; every script prints their
figures and ends as ``NOT JUDGED`` with status 2.

Port, routed
------------

``make LEVEL=temari_port targets`` on the port's filled layout
(``6_1_fill.def`` of 15:17, from the clock-tree and routing work in progress)
extracted 84,450 nets in 69 s and timed each corner in 12 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``core_clk`` insertion, from the port's pin
     - under 650 ps
     - 227.5 ps
     - 141.1 ps
   * - ``core_clk`` skew within the port
     - under 60 ps
     - 27.1 ps
     - 19.5 ps
   * - ``tx_clk`` and ``tx_clk90`` insertion
     - under 380 ps
     - 153.0, 132.0 ps
     - 91.1, 74.3 ps
   * - launch flops against the forwarding flops
     - 20 ps
     - 13.0 ps
     - 5.5 ps
   * - ``rx_fclk`` insertion
     - under 180 ps
     - **195.4 ps**
     - 119.4 ps
   * - ``rx_fclk`` spread over all 7,488 sinks
     - under 25 ps
     - **130.3 ps**
     - **81.9 ps**
   * - transmit skew at the port pins
     - 170 to 230 ps
     - 186.6 to 226.3 ps
     - 193.2 to 212.1 ps
   * - lane-to-lane spread
     - under 40 ps
     - 25.8 ps
     - 13.8 ps
   * - receive setup and hold margin
     - 0 ps or more
     - 158.1, 44.2 ps
     - 152.4, 83.6 ps
   * - SLVT share of the port's cells
     - at most 28 %
     - 8.9 %
     -
   * - starting utilization
     - 64 %
     - 63.8 %
     -

``clocks.py`` fails at both corners (status 1). ``interface.py`` and
``physical.py`` pass.

.. code-block:: text

   rx_fclk insertion                                     195.4 ps  under 180          MISSED
   rx_fclk spread                                        130.3 ps  under 25           MISSED
   note: 7488 sinks from 65.1 (u_link.u_capture.rise_sample[35]$_DFF_P_/CLK) to 195.4 ps (u_link.u_framer.flit[135]$_DFFE_PP_/CLK)
   note: rx_fclk at the 128 capture flops: 65.1 to 71.0 ps
   targets clocks temari_port slow: FAIL (2 missed); rx_fclk insertion 195.4 ps (under 180); rx_fclk spread 130.3 ps (under 25)

The receive tree reaches its 128 capture flops within 6 ps of each other, on
a branch of their own, and the framer and the receive buffer up to 130 ps
later. The spread target counts every sink of the tree, so it is far from met
while the lanes themselves are close. The transmit and receive figures at the
port's pins use the port's share of the windows (200 +/- 30 ps, and data valid
135 ps either side of each edge). The die's table at the bumps needs the
routed top.

Die, placed, estimated wires
----------------------------

The die was run on the placed top of commit 9c40ff9 (``5_1_groute.def``,
no clock tree) with the port's placement. Every flow step worked, with
figures that only show the missing top tree (a ``core_clk`` insertion of over
100 ns). The flat session (346,000 cells, both netlists and five parasitic
files) took about 50 s a mode and corner in the router's timer. OpenROAD
itself took 19 minutes for the same session with ``link_design -hier``, and
without ``-hier`` it can't read parasitics under an instance. The physical
figures on that top were an SLVT share of 6.5 % over the whole die, a
starting utilization of 62.0 % and channels of 10.0 um.

With the routed port and that placed top, ``make LEVEL=temari_d2d targets``
stops each timed script at the top's extraction, with status 2:

.. code-block:: text

   targets extract: cannot judge: extract.tcl stopped: Error: extract.tcl, 44 176399 of 176399 signal nets have no wires: extraction needs a routed DEF

``physical.py`` then meets the channels, SLVT share and starting utilization,
finds nothing in the keep-out, and fails because the keep-out's routing rule
can't be shown on an unrouted top.

Bad inputs
----------

Each script was given bad inputs, and failed on each.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``extract.py``
     - the port's placed DEF, without ``--estimate``
     - ``69541 of 69541 signal nets have no wires: extraction needs a routed
       DEF``, status 2
   * - ``extract.py``
     - the router's ``4_1_tree.odb``
     - ``is not a DEF``, status 2
   * - ``probe.py``
     - an extraction whose DEF changed afterwards
     - ``4_cts.def changed after its extraction``, status 2
   * - ``clocks.py``
     - sinks of the port without lane 5's two launch flops
     - ``port 0 shows 126 lane launch flops and 2 forwarding flops``, status 2
   * - ``clocks.py``
     - estimated figures in a record that claims extracted parasitics
     - ``FAIL (3 missed)``: ``core_clk`` skew 74.0 ps, ``rx_fclk`` insertion
       269.5 ps and spread 186.9 ps, status 1
   * - ``interface.py``
     - the corners given the wrong way round
     - ``the slow folder holds the fast corner``, status 2
   * - ``interface.py``
     - receive paths of lane 17 removed
     - ``port 0 lane 17 has no setup path to its rise capture flop``, status 2
   * - ``interface.py``
     - estimated figures claimed as extracted
     - ``FAIL (1 missed)``: lane-to-lane spread 40.5 ps, status 1
   * - ``flat.py``
     - the port's extraction given as the top
     - ``extracted without the port's abstract, so it is no die``, status 2
   * - ``flat.py``
     - the top's extraction given as the port
     - ``instance u_port0 LEF master temari_port not found``, status 2
   * - ``physical.py``
     - the top's DEF as the port's starting layout
     - ``can't be read (ODB-0421)``, status 2
   * - ``physical.py``
     - the port's DEF with every cell made SLVT
     - ``SLVT share of cells 100.0 %``, status 1
   * - ``physical.py``
     - the top with a buffer moved into the keep-out
     - ``cell load_slew86968`` in the keep-out, and the routing rule not
       shown on an unrouted DEF, status 2
   * - ``physical.py``
     - the top with an M3 wire of ``core_rst_n`` in the keep-out
     - ``wiring of core_rst_n`` in the keep-out, status 2; the same wire on
       M6 is not counted
   * - ``latency.py``
     - a testbench log without its ``FIGURE tx_latency_ps`` line
     - ``holds 0 tx_latency_ps figures, not one``, status 2
   * - ``latency.py``
     - the port's figures in place of the die's
     - ``the lane pins at the bumps are the die's``, status 2
   * - ``latency.py``
     - estimated figures claimed as extracted
     - ``FAIL (1 missed)``, 72,362 ps against 11,000, status 1

Not yet seen
------------

On the port, the SPEF held every routed net (84,450) and every loaded net was
annotated in both timing sessions. The die has not been extracted, so its
flat timing, its clocks across the hierarchy, its interface table at the
bumps and the latency are untried on real wires. The keep-out's routing rule
has only seen the synthetic wire above. The latency script has read the
testbench log of the sign-off bench run, not one from ``make sim
TEST=latency``.
