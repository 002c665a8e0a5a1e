Port placement at full size
===========================

The port (``B`` = 16) was taken from the RTL of 2026-12-21 (``96a9f61b8048``,
the same as the first synthesis) through floorplan, scan replacement, pins,
power grid and placement, and timed at the slow corner with estimated wires
and ideal clocks. The run checks the flow at full size and gives the RTL its
first list of long paths.

Floorplan
---------

The core is 242.2 x 94.5 um, sized from the synthesized area at 64 % with every
flop counted as its scan twin. The down bus takes the west half of the north
edge, the up bus the east half, with the core clock, its reset and the
credit pins between them. The 64 transmit lanes lie on the west half of the
south edge with ``tx_fclk``, ``tx_clk`` and ``tx_clk90`` in their middle, and
the receive lanes on the east half with ``rx_fclk`` and ``rx_rst_n`` in
theirs. The ring input, its clock and reset and the scan ports are on the west
edge, the ring output on the east edge. ``make check`` passes on the placed
design.

The lane cells (129 lanes, 323 cells: each transmit lane's two launch flops
and XOR, each receive lane's two capture flops) stand in the three rows along
the south edge, each lane under its pin. One row holds about 180 scan flops,
so the 258 lane flops can't share one row as the plan draws it; neighbouring
lanes take turns over three rows.

The registers of ``tx_clk``, ``tx_clk90`` and ``rx_fclk`` are held in the
southern 15 um. They are 8,298 registers, not the small domains of the plan:
the receive buffer's storage (32 flits of 256 bits) is written on ``rx_fclk``
and lies in that band, which it nearly fills (3,633 um2 of rows).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization after placement
     - 66.5 %
   * - cell area
     - 15,351 um2
   * - instances, taps included
     - 73,724
   * - setup WNS, TNS (slow corner)
     - -185.5 ps, -15,546 ps
   * - hold WNS (ideal clocks, no hold repair yet)
     - -6.7 ps
   * - scan chains
     - 8, of 3,373 to 3,375 flops, each ending on a ``core_clk`` flop

Failing endpoints by path group and by unit (``reports/3_place_summary.txt``):

.. code-block:: text

   path group                 worst ps  failing
   core_clk                     -185.5      270
   tx_clk                        -46.2        7
   path                          -41.9        7
   tx_fclk                       -38.0       64

   unit of endpoint           worst ps  failing
   u_extract                    -185.5       28
   u_packer                     -147.4       30
   u_builder                    -108.6      177
   u_registers                   -91.8       15
   u_expand                      -86.3       10
   u_link                        -46.2       14
   tx_lane                       -38.0       64
   u_credit                      -24.6       10

The worst path of each unit:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Path
   * - -185.5
     - 31
     - ``u_extract.flit[34]`` to ``u_extract.remaining[4]``: a count of valid
       containers and its subtraction in one cycle
   * - -147.4
     - 33
     - ``u_input.read_pointer[1]`` to ``u_packer.pack_select[55]``: the read
       of the input buffer and the packing selects in one cycle
   * - -108.6
     - 29
     - ``u_input.read_pointer[1]`` to ``u_builder.first_slots[174]``
   * - -46.2
     - 20
     - ``u_txbuf.read_pointer[4]`` to ``u_link.u_serializer.flit[165]``: the
       transmit buffer's read mux, under the crossing's 709 ps bound
   * - -38.0
     - 3
     - ``u_link.g_lane[63].u_launch.rise_q`` to ``tx_lane[63]``: the lanes
       against the forwarded clock, which has no tree yet

The first three are the RTL's, and need a stage each. The transmit lanes wait
for the transmit trees, and hold waits for the clock trees and hold repair.

Equivalence
-----------

The placed, scan-stitched netlist (taps and the scan outputs taken off, as
the RTL drives the scan outputs low) was proved equal to the RTL of the run,
with ``scan_en`` held low, registers free and the clock gates read as
enables; the checker's verdict is in ``tools/excerpts/first_runs.txt``.
It took 68 s at 4 threads; the synthesized netlist alone took 67 s. A first
attempt, against the RTL as it stood 40 minutes after synthesis, searched for
11 minutes without an answer and was stopped: the RTL had moved on. In CI the
flow and the proof read one checkout.

Timing views
------------

The views that the top reads were written from this placement with a trial
clock tree, built in the view stage only (``core_clk`` 190 to 207 ps, 18,393
sinks; ``rx_fclk`` 188 to 203 ps, 7,480 sinks; ``tx_clk`` 124 to 143 ps). Without
it, the view of the unbuffered block showed 366 fF on ``tx_clk``, and the top
read 25 ns of wire delay into each port. The views are therefore estimates.
