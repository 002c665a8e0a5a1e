CI on the frozen RTL: the top through detailed routing
======================================================

CI ran on a clean clone of commit ``718e343`` (the RTL of tag
``rtl-freeze``, the top's clock-tree and routing stages, the port's receive
tree), on 14 cores while other jobs ran on the machine. Every step passed:
reference model tests, lock, design, bench, mutants and coverage at both
levels, the four-state run, the flow of both levels, the floorplan and scan
check, the scan shift, equivalence of the last netlist and the slack gate.
The port's flow took 21.7 min and the top's 33.7 min after it; the bench
steps about 30 min each beside them. The run took 82.1 min in all, against
the 30 min that CI aims at, because the top's early checks come after its
routed flow and the machine was shared; it is below the 180 min limit. The
testbench change that followed (``bd07d33``, out_* ignored before the first
core reset has gone in) was checked with the same bench step of both levels
on a clean clone: lock, design, bench, mutants and coverage pass (port
mutants 27 of 30 and 18 of 20 in control logic, lines 98.0% and branches
98.4%).

The top is now routed in CI, on the frozen RTL, and its figures are worse
than those of run c2, which used the RTL before the freeze:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - c2 (RTL e2e2e70)
     - ci8 (frozen RTL)
   * - placement, worst setup
     - -89.3 ps
     - -1,085.9 ps (a scan hop, timed with ``scan_en`` free); -344 ps
       on ``core_clk`` data after the tree
   * - ``core_clk`` setup after detailed route, ``func``
     - -224.8 ps
     - -291.4 ps (fast -38.0 ps)
   * - ``core_clk`` hold after detailed route
     - +1.6 ps
     - +10.4 ps (fast +2.2 ps)
   * - transmit lanes, port 0, setup and hold
     - -56.9 / -101.2 ps
     - -53.1 / -65.2 ps (hold at the fast corner)
   * - ``shift`` setup
     - -571.7 ps
     - -475.8 ps
   * - ``core_clk`` latency of the top's registers
     - 529 to 616 ps
     - 572.1 to 666.4 ps
   * - router violations
     - 0
     - 0

After the clock tree the worst ``core_clk`` endpoints are the egress lanes'
clock gates, whose enables carry ``out_ready`` (-401.7 ps), and the data of
the west down station of the west half (-344.1 ps). The egress now holds
four vectors in flops (review row 36), so ``out_ready`` reaches 36 clock
gates across the storage row where it reached 18, and the top's registers
arrive later. Both causes need RTL changes after the freeze: the output
register loaded through its data rather than a clock gate, and a register
stage on each down trunk before its far station. The ``core_clk`` latency
of 666.4 ps is above the specification's 650 ps.

Not run: the top's whole sign-off, flat timing, the die's interface table,
clock targets, IR and latency.
