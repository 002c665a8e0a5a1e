Receive tree of the port
========================

The port's receive domain holds 2,512 ``rx_fclk`` registers once the receive
FIFO is cut to 8 flits (review row 40). The stock tree served them through
231 buffers six or seven levels deep, balanced to the registers behind the
nine wide clock gates, and the 128 capture flops left it for their own
branch at the pin. Routed and extracted, the domain then spread from 64.6 to
187.8 ps at the slow corner, so the insertion missed 180 ps and the spread
missed 25 ps by about 100 ps. The port was rebuilt from commit ``9b01f58``
with the uncommitted lane-chain change in ``flow/cts_branches.tcl``, and the
trees, routing and final stages were run again at 4 threads with
``flow/rx_tree.tcl``.

Where the capture flops can sit
-------------------------------

At the slow corner the receive lanes had 101.2 ps of setup margin and
58.1 ps of hold margin with the capture flops at 66.5 ps. A later capture
clock gives setup margin and takes hold margin one for one, so the margins
are equal with the capture clock at about 45 ps, and hold is spent with it
at about 125 ps. The gated registers can't reach 45 to 70 ps. Each entry of
the receive FIFO and the framer's flit register have 210 to 256 registers
behind one gate, placed bit by bit over the whole 78 x 42 um of the receive
domain, and the slow corner's path from the pin takes a root, the gate and a
leaf over a net that spans the domain:

.. code-block:: text

     3.3    3.3 ^ rx_fclk (in)
    23.1   26.4 ^ rx_tree_root/Y (BUFx16f_ASAP7_75t_SL)
    98.7  125.1 ^ u_rxfifo.g_entry[0].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
    43.5  168.6 ^ rx_tree_u_rxfifo_g_entry_0__u_gate_u_icg_leaf_2/Y (BUFx12f_ASAP7_75t_SL)

That trial, on placement wires, had its root at the pin, so the gates' 5.9 fF
clock pins sat at the end of a 48 um trunk. In a like trial the gate's clock
pin saw a slew of 146 ps and arrived 46 ps after the root's output. With the
roots in the middle of the domain the gated registers arrive at 140 to
165 ps, and that band is where the capture branch would have to go.

The tree
--------

The script takes the stock tree apart and builds the domain again:

* two ``BUFx16f`` roots in the middle of the domain, fed straight from the
  pin's net;
* the nine wide gates moved to the middle of their registers, made
  ``ICGx8DC`` SLVT cells, and driving ``BUFx12f`` leaves directly;
* the 12 narrow gates (5 to 8 registers each) on one ``BUFx12f`` leaf;
* the 370 ungated clock pins on ``BUFx12f`` leaves behind a ``BUFx16f``
  driver that stands in for a gate;
* leaves of at most 16 clock pins, split in halves across the longer side of
  their box;
* ``BUFx2`` delay cells in front of every gate, leaf or root whose registers
  arrive more than 14 ps before the latest register, measured on placement
  wires at the slow corner with the derates;
* the capture branch delayed by such cells in front of its root, but held
  30 ps ahead of the latest register (``RX_TREE_CAPTURE_LEAD_PS``);
* one ``BUFx2`` (RVT) on each receive lane between its pin buffer and its
  capture flops, to give back part of the hold margin.

A first run with the capture branch held 50 ps ahead gave 52.1 ps of spread
with 77.6 and 62.0 ps of setup and hold margin. The run below holds it 30 ps
ahead. In both runs the hold repair after global route added cells on the
receive lanes. At the slow corner it took their setup margin from 128.4 ps
after the trees to 58.9 ps routed, and gave hold margin from 13.9 to
46.3 ps.

Results
-------

Figures from the final layout: ``6_final_*`` corner reports (5% derate) and
``make targets-clocks`` (nominal, extracted) and ``targets-interface``
(extracted). The figures before are those of the same checkout with the stock
receive tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - ``rx_fclk`` over all 2,512 sinks (corner report)
     - 64.6 to 187.8 ps
     - 121.5 to 164.5 ps
     - 39.3 to 115.4 ps
     - 72.0 to 100.8 ps
   * - ``rx_fclk`` insertion (clock targets)
     - 172.6 ps
     - 152.2 ps
     - 106.9 ps
     - 91.9 ps
   * - ``rx_fclk`` spread (clock targets, under 25 ps)
     - 112.3 ps
     - 38.0 ps, missed
     - 70.9 ps
     - 24.9 ps
   * - capture flops (clock targets)
     - 60.4 to 66.6 ps
     - 114.2 to 123.8 ps
     - 36.0 to 40.2 ps
     - 67.0 to 71.4 ps
   * - receive lanes, setup and hold (corner report)
     - 101.2, 58.1 ps
     - 58.9, 46.3 ps
     - 113.1, 84.6 ps
     - 99.7, 72.2 ps
   * - receive lanes, setup and hold (interface table)
     -
     - 90.0, 59.2 ps
     -
     - 125.0, 80.1 ps
   * - ``core_clk`` insertion, skew in the port (clock targets)
     - 250.1, 29.9 ps
     - 250.4, 29.7 ps
     - 156.0, 22.0 ps
     - 156.8, 22.4 ps
   * - ``core_clk`` from its mean (corner report)
     - 17.5 ps
     - 16.9 ps
     - 13.0 ps
     - 12.2 ps
   * - ``tx_clk``, ``tx_clk90`` insertion (clock targets)
     - 153.2, 131.2 ps
     - 153.7, 131.8 ps
     - 93.9, 73.8 ps
     - 93.9, 74.2 ps
   * - launch flops against forwarding flops
     - 10.8 ps
     - 11.3 ps
     - 4.5 ps
     - 4.7 ps
   * - transmit lanes, setup and hold (corner report)
     - -33.3, -26.9 ps
     - -31.7, -28.5 ps
     - -18.0, -0.2 ps
     - -17.5, -1.0 ps
   * - every other group, setup and hold
     - 26.8, 5.1 ps
     - 15.1, 3.6 ps
     -
     -
   * - router violations
     - 0
     - 0
     -
     -

The tree now holds 2 roots, 51 delay cells in the rest of the tree and 3 in
front of the capture root, besides its gates, driver and leaves, and the
lanes hold 64 delay cells. The stages took 7.1 minutes for the trees and
repair, 4.2 for global route and repair, 0.5 for detailed route and 0.6 for
fill, final and GDS, with 1.0 to 1.6 minutes of corner reports after each,
17.6 minutes in all on a shared machine. The same settings had first run
with each new net named like its cell, which a Verilog netlist can't hold;
the run with the nets named apart gave the same figures in every corner
report.

What failed or went unchecked
-----------------------------

The spread misses at the slow corner by 13 ps. The capture branch can go no
later without losing the receive lanes' hold margin, and the registers behind
the wide gates arrive no earlier, because each gate's registers cover the
whole receive domain. Clustering each gate's registers in placement would
shorten the gates' nets, at the cost of longer write-data wires from the
framer to all eight entries; it was not tried.

The corner reports' capture-flop figure follows the lane's net through at
most two buffers, so it counts only 44 of the 128 capture flops once hold
repair has put a delay cell on a lane. The clock targets name the capture
flops and count all 128. The insertion stays above the plan's 150 ps in the
port alone, before the top's lane buffer and stub. Sign-off was not run on
this layout, and neither were the timing views, the shift-mode pin budgets
beyond the corner reports, or the die's figures.
