First route of the port
=======================

The port (``B`` = 8) was taken from placement through the clock trees,
repair at both corners, global and detailed routing, fill, the final DEF,
netlist and GDS, and then through a whole sign-off run. The synthesized
netlist is that of commit ``9c40ff9`` with ``rtl/port`` unchanged in the
working tree; the floorplan, pin, scan and placement scripts are the working
tree's of the same day, which had moved on from that commit. The flow ran at
6 threads under ``build/portpd``.

Routability of the link band
----------------------------

The first global route after the trees overflowed by 22,785 tracks, all on
the vertical layers in the row of gcells just above the southern 15 um band
that holds the registers of ``tx_clk``, ``tx_clk90`` and ``rx_fclk``. The band
holds 8,600 registers, most of them the receive buffer's storage, so the read
multiplexers outside it are fed by some 8,000 wires that cross one horizontal
line. A band of 30 um moved the wall up and still overflowed by 19,764
tracks. Without the band the placed design routed globally with 53 tracks of
overflow, and placement's setup improved from -103.8 to -41.1 ps. The run
below has no band, so the floorplan check (``LINK_BAND_UM`` at most 15 um)
fails on its settings until that target is changed.

.. code-block:: text

   band 15 um   Overflow: 22785 tracks on 8400 gcell edges (M3 12437, M5 10155)
   band 30 um   Overflow: 19764 tracks on 10032 gcell edges (M3 10985, M5 8516)
   no band      Overflow: 53 tracks on 53 gcell edges, 0 edges short of tracks

Clock trees
-----------

The tree builder made every tree from SLVT buffers, with a non-default rule
on the upper half of the levels and the skew bound at 30 ps. The lane flops
were then taken off their trees and given short branches of their own from
the clock pins: the 128 transmit launch flops and the 2 forwarding flops, each
a root at the pin and leaves over 16 flops, and the 128 receive capture flops
likewise. Before that, each lane's chain was made equal to the forwarded
clock's: an inverter in front of an XNOR was folded into an XOR, the launch
and forwarding flops became ``SDF*x4`` SLVT cells, and each flop's other loads
moved behind a buffer, so that flop and XOR drive the pin alone.

The transmit branch carries two buffers and an ``x12f`` between root and
leaves, which brings the launch flops to the mean arrival of ``tx_clk``. The
pin budget of the ``shift`` mode counts from that mean, and with the shorter
branch the lanes missed hold there by 37 ps. The forwarding branch carries
five buffers, which centres setup and hold of the lanes at the slow corner.

Results
-------

Figures from the final layout, extracted, one session for each corner and
mode (``reports/6_final_*``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup, transmit lanes (``tx_fclk``)
     - -27.1 ps
     - -13.7 ps
   * - hold, transmit lanes (``tx_fclk``)
     - -28.3 ps
     - -0.7 ps
   * - setup, every other group, both modes
     - 27.8 ps
     - 
   * - hold, every other group, ``func``
     - met
     - met
   * - hold, ``shift``, transmit lanes at their mean-arrival budget
     - 9.4 ps
     - -1.1 ps
   * - receive lanes, setup and hold
     - 132.0, 30.9 ps
     - 127.7, 71.8 ps
   * - ``core_clk`` latency, registers
     - 214.6 to 247.3 ps
     - 133.2 to 155.6 ps
   * - ``core_clk`` port registers from their mean
     - 11.5 ps
     - 9.6 ps
   * - transmit launch flops, forwarding flops
     - 120.8 to 124.6, 128.7 ps
     - 73.2 to 77.1, 78.1 ps
   * - receive capture flops
     - 69.3 to 73.1 ps
     - 40.7 to 44.5 ps
   * - ``rx_fclk`` registers
     - 69.3 to 212.1 ps
     - 40.7 to 130.7 ps
   * - router violations, antenna violations
     - 0, 0
     -

The transmit lanes' setup and hold add up to about -55 ps at the slow corner,
against the design review's estimate of the window deficit; they are centred
to within 1.2 ps of each other there. At the fast corner the window still
leans towards setup. The rest of ``rx_fclk`` is as deep as ``core_clk``,
because the receive buffer's storage lies behind 78 clock gates.

Hold repair took 12,258 delay cells, about a sixth of the cells. Most sit on
the down-bus inputs, whose minimum input delay of 0 counts from the mean
arrival, so that the 5% derates on a 230 ps tree alone cost about 23 ps, and
on scan hops between branches of different depth. In the ``shift`` mode the
repair added about 2,200 cells for 64 ends that it could not mend, the lanes,
whose chains are held.

Stage times
-----------

Wall times at 6 threads, with the corner reports (four sessions a stage) apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 34 s
   * - floorplan, scan, pins, grid
     - 28 s
   * - placement
     - 42 to 66 s
   * - clock trees and repair (repair 214 s, trees 34 s)
     - 290 s
   * - global route and repair (repair 131 s)
     - 180 s
   * - detailed route
     - 60 s (34 s routing)
   * - fill, final DEF and netlist, GDS
     - 55 s
   * - reports of one stage, four sessions at 2 threads, extracted
     - 190 s

Repair after the trees and after the global route is most of the run. A CI
run of the port through detailed routing takes about 12 minutes of layout,
and about 20 with the reports of each stage.

What failed or went unchecked
-----------------------------

The first sign-off attempt failed in its netlist step: the lane buffers and
branch delay cells had nets of the same names as their instances, which a
Verilog netlist cannot hold. The scripts now name them apart; this run's
final database was patched by renaming the 138 nets, and the GDS written
again from it. The parasitics file of the final stage dates from before that
rename. The first reports of the detailed route and the final stage were
timed without wires, because the extraction was not read back; the figures
above come from the corrected reports. The global route's own reports were
not written in this run. The timing views were not written from this layout.
