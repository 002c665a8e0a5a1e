Lane table, flat timing and latency from the final netlists
===========================================================

The per-lane interface table, the die's flat timing and the latency script
now read the flow's own final netlist and extracted parasitics
(``final/final.v`` and ``final/final.spef`` of each level) instead of an
extraction of their own. Each corner, and for flat timing each mode, is
timed in a session of its own in the router's timer. The die is read with
the port's netlist and its parasitics under ``u_port0`` to ``u_port3``
(``read_spef -path``). The table is judged against the specification's
numbers at the level's pins: a transmit skew of 165 to 235 ps from each lane
transition to its forwarded-clock edge, a lane-to-lane spread under 40 ps
in a port, and setup and hold margins of 0 ps or more for data valid 130 ps
either side of each ``rx_fclk`` edge, on both edges. Delays are nominal (no
derates, no clock uncertainty); the sign-off timing applies those to the same
paths.

Port, routed with its pin buffers
---------------------------------

``make LEVEL=temari_port targets-interface`` on the layout of "Buffers on the
port's pins" took 34 s for both corners and passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Transmit skew
     - Spread
     - Setup margin
     - Hold margin
     - Lanes outside
   * - slow
     - 182.5 to 224.4 ps
     - 27.5 ps
     - 127.4 ps
     - 63.2 ps
     - 0
   * - fast
     - 189.6 to 210.4 ps
     - 14.8 ps
     - 135.4 ps
     - 89.8 ps
     - 0

The layout before the pin buffers gave 182.8 to 221.9 ps, 27.1 ps, 150.9 ps
and 40.9 ps at the slow corner. These figures are the port's own pins; the
die's table at the bump feed points adds the top's trunks, lane buffers and
stubs and needs the routed top.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``interface.py``
     - the port's parasitics with 30 fF put on the pin end of ``tx_lane[17]``
     - ``FAIL (6 missed)``, lane 17 marked ``miss`` at both corners (skew
       116.9 ps, spread 92.2 ps at the slow corner), status 1
   * - ``interface.py``
     - a netlist that does not exist
     - ``netlist ... does not exist``, status 2
   * - ``interface.py``
     - the parasitics cut off after 30 MB
     - ``STA-1670 ... syntax error at the end of the file``, status 2
   * - ``interface.py`` readers
     - the transmit table without lane 17, the receive table without lane 9
     - ``port 0 lanes [17] have no transition from the rise edge of
       tx_clk``, ``port 0 lane 9 has no setup path to its rise capture
       flop``
   * - ``flat.py``
     - no final netlist of the top
     - ``top netlist build/temari_d2d/final/final.v does not exist``,
       status 2 in each mode and corner
   * - ``latency.py``
     - a testbench log without its ``FIGURE tx_latency_ps`` line
     - ``holds 0 tx_latency_ps figures, not one``, status 2
   * - ``latency.py``
     - the port's table given as the die's
     - ``holds ports ['0'], which is not the temari_d2d``, status 2
   * - ``latency.py``
     - a testbench figure of 10,900 ps, with the port's table copied to all
       four ports as a die
     - ``FAIL (2 missed)``, 11,109.5 ps against 11,000, status 1

Die, placed top with estimated wires
------------------------------------

The top is not routed, so it has no final netlist or parasitics, and the flat
timing and the die's table and latency are not judged. With
``TARGETS_ESTIMATE=1`` the flat timing ran on the placed top of the CI build
of commit ``988ef41`` (``5_1_groute.def``, wires estimated from placement) and
the port's final netlist and parasitics of the layout before the pin buffers.
Each mode and corner took 91 to 149 s at 2 threads, and the estimate of the
top 70 s. Every figure is meaningless there: the top has no clock trees, so a
register at the top sees some 23 ns from clock to output, and the runs end
as ``NOT JUDGED`` with status 2. The sessions report 8 warnings
(``STA-3440``): the top's constraints bound the reset pins of the port
instances (``u_port0/core_rst_n`` and the like), which are no path ends when
the die is read flat.

The die's table was run once the same way, with the placed top's netlist and
estimated wires standing in for its final files, to see that it reads the
four ports' lanes, forwarded clocks and capture paths under the die's names.
It read them all and failed on every transmit lane (skews of -202.2 to
180.4 ps at the slow corner), as it must on a top whose ``tx_clk`` and
``tx_clk90`` run without trunks. Those figures describe no layout.

The latency script, given a log of the testbench's latency test (``FIGURE
tx_latency_ps 8315``, ``BENCH PASS``) and the port's table, prints the
port's own clock insertion and pin path and stops with status 2, since the
top's ``tx_clk`` trunks and lane stubs are missing. That path is 224.3 ps at
the slow corner and 131.2 ps at the fast one with the pin buffers (209.5 and
122.1 ps before them), so the sum at the port's pins is 8,539 ps against
11,000 ps, without the top's share.
