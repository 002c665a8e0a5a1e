RTL freeze and the outline
==========================

The RTL was frozen at tag ``rtl-freeze``, after the fixes of review rows 32,
35, 36, 39, 40, 42 and 46 and the receive FIFO. Both levels pass the
testbench's 12 runs on it. From the freeze on, an RTL change needs a reason
from a report, a review row or a failing test.

The outline comes from the netlists of that RTL after the scan swap, as the
CI run of commit ``1c7349b`` built them (same RTL as the tag). The
specification's Floorplan section, under Sizes from measured areas, gives
the derivation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Port
     - Top
   * - cells after the scan swap
     - 63,993, 14,673.4 um2
     - 88,068, 19,613.1 um2
   * - memories
     -
     - 26,663.2 um2 (estimate)
   * - die
     - 244.674 x 96.930 um
     - 1,072.818 x 229.230 um
   * - die area
     - 23,716.3 um2
     - 245,922.1 um2
   * - utilization at the start
     - 63.8%
     - 58.4% (estimate)

The top's height is set by its bands, not by its utilization, so it starts
below 62% (pending ``top_start_utilization``). Nothing here was routed: the
figures are those of the floorplan and the netlists.
