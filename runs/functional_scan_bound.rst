Scan ports in the functional mode
=================================

The functional constraints of both levels gave ``scan_in`` and ``scan_out`` a
``core_clk`` delay of 140 ps outside. The kit's scan flops check the setup of
their scan input whatever ``scan_en`` holds, so with ``scan_en`` at 0 the
timer still followed every chain from its scan input to its first flop and
from its last flop to its scan output. A chain that starts on a ``ring_clk``
or receive-clock flop was timed as a ``core_clk`` crossing under the 709 ps
bound, a crossing that does not exist in operation, and where the level
declares no crossing (``core_clk`` into ``tx_clk`` at the top) the paths were
timed as if the clocks were related. Each chain's last flop was held to
548 ps from its clock edge to the west edge of the die.

Fix
---

In the functional mode the scan ports are static: the tester holds the
inputs and nothing reads the outputs. Sign-off still asks each of them for a
bound or a budget, so both functional constraint files now bound them by one
core period, the longest bound that the limits allow, and drop their hold
checks::

   set_max_delay 709 -ignore_clock_latency -from $scan_inputs
   set_false_path -hold -from $scan_inputs
   set_max_delay 709 -ignore_clock_latency -to $scan_outputs
   set_false_path -hold -to $scan_outputs

The 140 ps budgets and the sign-off configuration's functional rows for the
scan ports went with them. The shift mode is unchanged: there the scan ports
are timed against the test clock, 2,000 ps outside a 5 ns period.

Early checks
------------

``signoff run --early`` passes on the placed DEF of both levels with the new
files (RTL ``96a9f61b8048``, the RTL of the first synthesis):

.. code-block:: text

   temari_port  PASS  sdc  26 of 26 items passed
                figures: exceptions=18 excepted_endpoints=1516 max_delays_ns=0.709
   temari_d2d   PASS  sdc  29 of 29 items passed
                figures: exceptions=18 excepted_endpoints=718 max_delays_ns=0.709

The four new exceptions match paths at both levels (the port had 14
exceptions and 1,500 excepted endpoints before). With the configuration's
scan rows removed but the old constraints in place, the port's early run
fails, so the two changes belong together:

.. code-block:: text

   FAIL  sdc  25 of 26 items passed
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more:
         no [[timing.port]] gives output_ns (the SDC has [0, 0.14] ns as written at SS)

Top placement, before and after
-------------------------------

The top was placed again on the RTL of run 5 of the top's first global route,
so that only the constraints differ. Slow corner, estimated wires, ideal
``core_clk``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - With the bound
   * - worst scan output
     - -2,370.9 ps, 25 failing (``core_clk``)
     - -2,171.9 ps, 34 failing (bound)
   * - worst scan input of a port
     - -1,457.0 ps, 24 failing (receive and transmit clocks)
     - -863.7 ps, 8 failing (bound)
   * - ``scan_in[7]`` into ``u_ring_node``
     - -834.6 ps (as a crossing)
     - -437.1 ps (bound)
   * - worst of the receive clock groups
     - -1,457.0 ps
     - +63.0 ps
   * - worst of the ``core_clk`` group
     - -2,370.9 ps (``scan_out[7]``)
     - -1,204.9 ps (``u_reassembly``)
   * - hold WNS
     - -3,788.0 ps (``scan_in`` into the ports' ``tx_clk`` flops)
     - -254.4 ps

The port's placement did not move (setup -185.5 ps, hold -6.7 ps, the same
73,724 instances), since no scan path of the port was near failing.

What is left
------------

The scan misses that remain are the layout's, not the constraints'. The
stitching orders each chain by location and does not end it near its pins,
so chains of the top start and end up to 1,000 um from the west edge, and
placement buffers those nets for slew only:

.. code-block:: text

   Startpoint: scan_in[7] (input port)
   Endpoint: u_ring_node.request_data[50]$_DFFE_PP_  (clocked by ring_clk)
     17 buffers (BUFx2, BUFx3), 1100.48 arrival, 663.39 required, -437.09 slack

Ending each chain on a flop near its scan output, starting it near its scan
input, and timing repair in the later stages are the next steps. The scan
inputs of port 3 lie about 760 um east of the top's scan pins, which the
floorplan puts on the west edge. These figures rest on estimated wires and
ideal clocks.
