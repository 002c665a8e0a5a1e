Spread of the receive tree after the repairs
============================================

On the layout of the repaired RTL (run ci9) the port's ``rx_fclk`` domain
spread over 50.7 ps at the slow corner and 37.3 ps at the fast corner,
against 38.0 and 24.9 ps on the layout of the frozen RTL (run r4) and the
25 ps of the requirements. Run rx1 reproduced it: the port's flow of commit
``06b0b18`` (the RTL and flow of run ci9) to detailed routing at 8 threads in
another build tree, then fill, the final stage and ``make targets`` on a copy
of it. The
earliest sinks were the capture flops and the latest the words of three
receive FIFO entries. By the clock path of each sink in the final DEF (slow
corner, nominal, extracted):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock path
     - Place (um)
     - Arrival
   * - 128 capture flops
     - capture root, three ``BUFx2``
     - x 128 to 242, south edge
     - 114.3 to 124.5 ps
   * - entries 0, 3 to 7 (210 each)
     - root, gate
     - x 154 to 240, y 2 to 49
     - 115.5 to 132.3 ps
   * - 412 ungated registers on 32 leaves
     - root, driver, one or two ``BUFx2``
     - x 134 to 221, y 1 to 44
     - 124 to 142.7 ps
   * - entries 1 and 2, the framer's flit gate
     - root, ``BUFx2``, gate
     - x 154 to 240
     - 146.8 to 165.0 ps

The count crossings' receive-side registers, which the repairs added with
their reset handshakes (2,566 sinks against 2,512), lie at the west edge of
the domain (x 145 to 152 um) beside their peers and arrive at 123.9 to
142.3 ps, inside the band. They widened it through the tree script's
balance.

Cause
-----

The balance took its mark, the latest register, from the first round and
kept it, and it counted every ``BUFx2`` as 20 ps. A trial of the tree stage
on the same placement, which printed each group in each round, shows both at
work:

.. code-block:: text

   rx tree round 0: 74.0 to 165.7 ps
   rx tree round 1: 93.0 to 160.2 ps
   rx tree round 2: 108.7 to 176.3 ps
   rx tree round 3: 124.2 to 175.8 ps
   trace round 0 group rx_tree_free_leaf_13                  165.5 to  165.7 wanted 0
   trace round 1 group u_rxfifo.g_entry\[2\].u_gate.u_icg    136.9 to  145.1 wanted 1
   trace round 1 group u_link.u_framer.u_flit_gate.u_icg     133.4 to  144.8 wanted 1
   trace round 2 group u_rxfifo.g_entry\[2\].u_gate.u_icg    167.4 to  175.7 wanted 0
   trace round 2 group u_rxfifo.g_entry\[1\].u_gate.u_icg    137.3 to  145.2 wanted 1
   trace round 3 group u_rxfifo.g_entry\[1\].u_gate.u_icg    167.9 to  175.8 wanted 0

In the first round the latest registers were the ungated ones at the west
edge (leaves 3 to 7 and 13, 162.3 to 165.7 ps), which hung 27 to 35 um west
of the single driver of all 412 ungated registers at (180, 18) um. Each delay
cell that the balance then put in front of another leaf took a ``BUFx12f``
input off that driver's net, so the rest came earlier (leaf 1 from 159.4 to
139.7 ps by the third round) while the mark stayed at 165.7 ps. The wide
gates' latest registers then lay more than 20 ps under the mark, and three
gates got a ``BUFx2`` each. In front of an ``ICGx8DC`` it gave 30 ps, so
they ended 10 ps past the mark, and after routing their registers arrived at
146.8 to 165.0 ps against at most 132.3 ps for the other entries.

The same flow on the frozen RTL (run rx3: the RTL of commit ``830f780``
with the flow and constraints of ``06b0b18``, from synthesis to the final
stage) does the same on a smaller scale: the mark came from a west-edge leaf of ``u_receive``
registers (163.0 ps), five wide gates got a cell and arrived at 133.4 to
152.1 ps after routing against 121.9 to 134.5 ps for the other four, and the
spread reads 38.2 and 25.9 ps. How far such a cell overshoots depends on the
trunk that it taps and on the cells added elsewhere, which the balance did
not measure. Cells also match a long wire at one corner only: in a trial
with the mark taken afresh in each round but a single driver, the west-edge
leaves took no cell and most others one each; on placement wires they
arrived at 142.4 to 150.2 ps against 146.6 to 151.2 ps at the slow corner,
and at 98.4 to 107.7 ps against 92.5 to 96.5 ps at the fast corner.

Fix
---

The tree script and the level's settings were changed:

* The mark is the tree's latest register as it stands in each round. A
  delay cell whose group has passed the mark in the next round comes out
  again, and the group takes no further cell.
* The ungated registers hang behind one buffer on the trunk and a driver for
  each compact part of at most eight leaves (``RX_TREE_DRIVER_FANOUT``),
  placed at the part's middle: four drivers here, one of them at the west
  edge.
* The narrow gates are made ``ICGx2`` SLVT (``RX_TREE_NARROW_GATE``). In a
  trial with the changes above, their 90 registers arrived at 148.3 to
  160.2 ps on placement wires behind the kit's ``ICGx1`` RVT, after the wide
  gates' latest (157.9 ps), and at 146.7 to 151.8 ps behind ``ICGx2`` SLVT.
* The capture branch takes its delay cells while it stays no later than the
  tree's earliest register (``RX_TREE_CAPTURE_LEAD_PS`` 0, now counted from
  the earliest register, not the latest). It keeps its three cells.

The tree now balances by its structure: one delay cell in front of the
narrow gates' leaf and three in front of the capture root, against 60 and 3
before.

.. code-block:: text

   rx tree round 0: 121.9 to 157.2 ps, capture 74.0 to 78.4 ps
   rx tree round 3: 131.8 to 154.1 ps, capture 124.2 to 128.6 ps

Run rx2 took the placement of run rx1 through the trees, routing, final
stage and ``make targets``. Runs rx4 and rx5 ran the tree stage again, with
the script's comments reworded and a name lookup made exact, which taking a
cell out needs for names with brackets (rx5 with the script as committed).
Each wrote the same ``4_cts.def`` as run rx2, so the later stages stood. A
trial with ``RX_TREE_DELAY_PS`` at 5 ps, so that the balance tries cells that
overshoot, took out nine of them, the capture branch's fourth among them,
and left no group past the mark. The final netlist of run rx2 is equivalent
to the RTL (``make equiv``).

Results
-------

Clock targets and interface table from ``make targets`` (nominal,
extracted), slack from the final stage's corner reports (5% derate).

.. list-table::
   :header-rows: 1

   * - Figure
     - rx1, slow
     - rx2, slow
     - rx1, fast
     - rx2, fast
   * - ``rx_fclk`` spread (under 25 ps)
     - 50.7 ps
     - 21.5 ps
     - 37.3 ps
     - 19.4 ps
   * - ``rx_fclk`` insertion (under 180 ps, plan 150 ps)
     - 165.0 ps
     - 135.9 ps
     - 103.5 ps
     - 86.5 ps
   * - capture flops
     - 114.3 to 124.5 ps
     - 114.5 to 124.9 ps
     - 66.9 to 72.2 ps
     - 67.1 to 72.4 ps
   * - receive setup, hold (interface table)
     - 86.9, 58.3 ps
     - 82.9, 58.8 ps
     - 119.9, 76.3 ps
     - 118.5, 77.2 ps
   * - transmit skew, spread (interface table)
     - 181.6 to 225.1, 27.4 ps
     - 181.7 to 225.3, 27.9 ps
     - 190.1 to 209.8, 14.5 ps
     - 189.8 to 210.1, 15.0 ps
   * - ``core_clk`` insertion, skew in the port
     - 240.6, 28.8 ps
     - 240.1, 28.9 ps
     - 147.9, 17.8 ps
     - 147.1, 17.6 ps
   * - ``core_clk`` setup, hold slack
     - 17.2, 18.9 ps
     - 30.8, 13.3 ps
     - 167.0, 4.2 ps
     - 167.0, 6.5 ps
   * - transmit lanes, setup and hold slack
     - -33.1, -28.4 ps
     - -33.0, -28.6 ps
     - -16.6, 0.1 ps
     - -16.8, -0.2 ps
   * - ``rx_fclk`` setup, hold slack
     - 37.2, 25.0 ps
     - 46.6, 17.2 ps
     - 89.7, 4.5 ps
     - 88.2, 5.9 ps
   * - router violations
     - 0
     - 0
     -
     -
   * - SLVT share (at most 28%)
     - 7.5%
     - 8.2%
     -
     -
   * - utilization, start and final
     - 63.8%, 72.6%
     - 63.8%, 72.6%
     -
     -

The earliest sink is now a capture flop at both corners, and the latest a
word of entry 1 (slow) or 4 (fast). Each wide gate's registers still cover
the whole domain, so a gate's registers spread over up to 17.2 ps at the
slow corner and 18.5 ps at the fast corner, which is most of what is left.

What failed or went unchecked
-----------------------------

The receive setup margin at the slow corner fell by 4.0 ps, on lane 52's
falling capture: hold repair after global route put one more hold cell on
that lane (218 cells on the receive lanes, 37 of them ``HB2xp67``, against
216 and 34), while its capture clock moved by 0.3 ps. The transmit lanes'
slacks moved by 0.1 to 0.3 ps, and their hold slack at the fast corner is
now -0.2 ps, which the pending list does not carry, so the slack gate fails
on it and on the two transmit figures that grew. Their chains and branches
are held as built; in the worst path the differences are in ``tx_clk``'s
pin net and the lane's wires after routing. The hold slack of ``core_clk``,
``tx_clk`` and ``rx_fclk`` at the slow corner is lower but positive, and
the SLVT share rose by 0.7 points through the repairs.

Run rx3's other figures do not compare with the rest, because the
constraints of ``06b0b18`` time ``cr_port_id`` as a ring input, which the
frozen RTL takes on ``core_clk`` (-1499.1 ps on the path group). The figures
are those of this placement; a change elsewhere in the port places it anew. Sign-off, the die's flow and targets, the shift mode beyond
the corner reports and the gate-level runs were not run on this layout. The
tree variants were compared in trials of the tree stage alone on placement
wires, which are not runs of the flow. Gathering each wide gate's registers
in placement was not tried.

Spread on the placement of the present RTL
==========================================

The RTL of commit ``5607a28``, whose packer takes a vector's last chunk
ahead of its start flit, places the port and its receive domain anew. Run
rx6 read ``make targets`` on the port build of a CI run of that commit
(the tree script and settings of the fix above): 32.4 ps of spread at the
slow corner and 24.3 ps at the fast corner. The capture flops came first at
both corners, and by the clock path of each sink in the final DEF:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner
     - Fast corner
   * - 64 rising-edge capture flops
     - 98.5 to 102.3 ps
     - 57.7 to 61.7 ps
   * - 64 falling-edge capture flops
     - 103.4 to 107.3 ps
     - 58.7 to 62.8 ps
   * - gated registers, nine wide gates and the narrow gates' leaf
     - 114.2 to 130.9 ps
     - 67.0 to 80.8 ps
   * - 411 ungated registers on 32 leaves
     - 119.6 to 124.9 ps
     - 76.5 to 80.2 ps
   * - scan lockup latch ``scan_lockup_0`` (falling edge)
     - 127.2 ps
     - 82.0 ps

Cause
-----

The capture branch took a delay cell only while the branch, moved by the
nominal 20 ps of ``RX_TREE_DELAY_PS``, stayed ahead of the tree's earliest
register. A ``BUFx2`` in front of the capture root gives 19.2 ps the first
time and 15.6 ps the second, so after two cells the branch stood 19.9 ps
short of the earliest register and a third did not fit the nominal step:

.. code-block:: text

   rx tree round 0: 118.1 to 152.5 ps, capture 73.5 to 77.9 ps
   rx tree round 1: 128.2 to 149.3 ps, capture 92.7 to 97.0 ps
   rx tree round 2: 128.2 to 149.3 ps, capture 108.3 to 112.7 ps

On the placement of run rx1 the gap after two cells happened to be wide
enough for the third. How many cells the branch gets therefore turned on a
few ps of placement, and a branch a whole cell ahead of the tree adds about
15 ps at the slow corner and 9 ps at the fast corner to the spread.

The balance also read the rising edge at every clock pin, while the target
reads each register at the edge that triggers it. The 64 falling-edge
capture flops and the lockup latch (``DLLx1``, transparent while the clock is
low) are judged on the falling edge, which runs 4 to 5.5 ps behind the rising
one through the tree's large buffers (at the output of the latch's leaf
138.97 and 144.39 ps at the slow corner, 90.53 and 94.54 ps at the fast
corner, placement wires). The latch also sits at the end of 3 ps of wire, so
it was the latest sink at the fast corner, 1.2 ps after the latest rising
one. It set the insertion there but not the spread, which came from the
capture branch.

Fix
---

The tree script now reads every register at its triggering edge, from the
same edge at the ``rx_fclk`` pin, so the balance counts the falling-edge
capture flops and the lockup latches as the target does. The capture branch
takes a cell while its earliest register is ahead of the point
``RX_TREE_CAPTURE_LEAD_PS`` before the tree's earliest, whatever the cell's
nominal delay. The cell comes out again if it leaves the branch further past
that point than it was short of it, or past the tree's latest register, so
the branch ends within about half a cell of that point on any placement
while the rounds last. The setting stays at 0 ps.

.. code-block:: text

   rx tree round 2: 128.2 to 149.3 ps, capture 108.4 to 118.0 ps
   rx tree round 3: 128.2 to 149.3 ps, capture 123.8 to 135.1 ps
   rx tree: delay cell in front of capture taken out, 139.3 to 152.2 ps
   rx tree round 4: 128.2 to 149.3 ps, capture 123.8 to 135.1 ps

Run rx7 took the placement of run rx6 through the trees, routing, fill and
the final stage at four threads, then ``make targets``. The capture branch
has three cells in front of its root, one more than before, and every other
group took the same cells as in run rx6. Run rx8 ran the tree stage again
with the script as committed, whose comments were reworded after run rx7,
and wrote the same ``4_cts.def`` as run rx7, so the later stages stood.
Run rx9 ran it once more at eight threads and wrote the same file again.

Results
-------

Clock targets and interface table from ``make targets`` (nominal,
extracted), slack from the final stage's corner reports (5% derate).

.. list-table::
   :header-rows: 1

   * - Figure
     - rx6, slow
     - rx7, slow
     - rx6, fast
     - rx7, fast
   * - ``rx_fclk`` spread (under 25 ps)
     - 32.4 ps
     - 17.3 ps
     - 24.3 ps
     - 15.7 ps
   * - ``rx_fclk`` insertion (under 180 ps, plan 150 ps)
     - 130.9 ps
     - 131.1 ps
     - 82.0 ps
     - 82.1 ps
   * - capture flops
     - 98.5 to 107.3 ps
     - 113.8 to 124.3 ps
     - 57.7 to 62.8 ps
     - 66.8 to 72.3 ps
   * - receive setup, hold (interface table)
     - 100.5, 61.7 ps
     - 86.1, 58.3 ps
     - 123.9, 83.1 ps
     - 119.5, 76.7 ps
   * - transmit skew, spread (interface table)
     - 185.3 to 226.5, 27.5 ps
     - 185.2 to 226.6, 27.5 ps
     - 190.4 to 211.2, 15.0 ps
     - 190.5 to 211.2, 15.0 ps
   * - launch flops against forwarding
     - 12.3 ps
     - 12.0 ps
     - 5.1 ps
     - 4.9 ps
   * - ``core_clk`` insertion, skew in the port
     - 228.7, 27.5 ps
     - 227.5, 26.4 ps
     - 141.6, 18.3 ps
     - 141.0, 17.5 ps
   * - ``core_clk`` setup, hold slack
     - 22.6, 23.1 ps
     - 49.4, 17.4 ps
     - 163.8, 5.5 ps
     - 171.8, 5.2 ps
   * - transmit lanes, setup and hold slack
     - -29.3, -29.6 ps
     - -29.4, -29.7 ps
     - -16.2, -1.7 ps
     - -16.1, -1.7 ps
   * - ``rx_fclk`` setup, hold slack
     - 25.1, 21.5 ps
     - 50.1, 18.2 ps
     - 94.9, 6.3 ps
     - 89.3, 7.2 ps
   * - router violations
     - 0
     - 0
     -
     -
   * - SLVT share (at most 28%)
     - 7.4%
     - 9.1%
     -
     -
   * - utilization, start and final
     - 64.0%, 72.2%
     - 64.0%, 72.2%
     -
     -

At the slow corner the earliest sink is now a rising-edge capture flop
(113.8 ps) and the latest a word of receive FIFO entry 7 (131.1 ps). At the
fast corner the earliest is a framer register (66.4 ps) and the latest is
still the lockup latch (82.1 ps).

What failed or went unchecked
-----------------------------

The later capture clock took 9.2 ps of hold margin on average from the
rising-edge captures and 11.0 ps of setup margin from the falling-edge ones
at the slow corner, so the receive margins fell to 86.1 ps setup and 58.3 ps
hold. The hold slack of ``core_clk`` fell by 5.7 ps at the slow corner and
by 0.3 ps at the fast corner, where the worst endpoint is the same as in run
rx6 (``u_txbuf.g_entry[3].word[113]``), after the repairs that follow the
tree placed and sized cells anew. The SLVT share rose by 1.7 points, mostly in
filler cells (2,946 more ``FILLER`` SLVT cells than in run rx6). The slack
gate fails on the transmit lanes' hold at both corners in rx6 and rx7 alike
(-1.7 ps at the fast corner, which is not listed, and -29.6 and -29.7 ps at
the slow corner against the -28.4 ps listed).

Routing, fill and the final stage ran at four threads only (run rx7).
Sign-off, the die's flow and targets, the shift mode beyond the corner reports, the
gate-level runs and the equivalence check were not run on this layout. The
specification's account of the receive tree still describes the balance of
run r4.
