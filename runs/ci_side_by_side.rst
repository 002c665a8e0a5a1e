Continuous integration, both levels side by side
================================================

The CI driver now starts each step as soon as the steps it reads have
passed and enough of its budget of cores (14) is free, so the benches and
their mutant checks run beside the port's flow, and the port's checks
beside the top's flow. The port's flow now runs through clock trees,
routing, fill, GDS and views, and the top reads the port's views from the
routed layout. Two steps joined each level: the scan shift simulation of
the placed netlist and the four-state run of the RTL from reset.

Run ci6 was taken on a fresh clone of commit ``4fbfd19`` with an empty
``build`` folder and no home folder. Wall time per step, in order of
completion:

.. list-table::
   :header-rows: 1

   * - Step
     - Port
     - Top
   * - reset-x
     - 0.0 min
     - 0.0 min
   * - bench (lock, design, bench, mutants; 2 cores)
     - 8.0 min
     - 12.5 min
   * - flow (8 cores)
     - 11.8 min (to detailed route, GDS and views)
     - 6.8 min (to global route)
   * - gate
     - 0.0 min
     - 0.0 min
   * - scan-shift
     - 0.1 min
     - 0.5 min
   * - check
     - 5.2 min (reads the routed DEF)
     - 0.9 min
   * - equiv
     - 6.0 min (final netlist)
     - 1.8 min
   * - early (4 cores)
     - 11.1 min
     - 15.8 min

The whole run took 35.1 min, against 33.6 min for the previous driver, which
ran the steps one after another and stopped the port at placement. One step
failed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 744 s
           fail pending/*: nothing fails under the pending row temari_*:mutants: remove the row
   CI FAIL: 1 of 17 steps failed in 35.1 min (temari_d2d bench)

The top had reached its mutant bar (27 of 30, and 17 of 20 in control
logic) with the testbench's new checks, while the port stayed at 25 of 30.
The row now names the port alone. The slack gates read the pending list
as before:

.. code-block:: text

   temari_port: setup slack -30.2 ps, listed in signoff/pending
   temari_port: hold slack -23.4 ps, listed in signoff/pending
   temari_d2d: setup slack -277.7 ps, listed in signoff/pending
   temari_d2d: hold slack -267.1 ps, listed in signoff/pending

Run ci7, on a fresh clone of commit ``988ef41`` with the corrected row,
passed every step:

.. code-block:: text

   temari_d2d   bench      PASS    11.8 min
   temari_port  flow       PASS    11.3 min
   temari_d2d   early      PASS    13.6 min
   CI PASS: 17 of 17 steps passed in 31.6 min

The top's global route in ci6 gave the same figures as the build of the
same tree before it (-277.7 ps, 53 tracks of overflow), so the flow repeats
at 8 threads.

Not checked in CI: coverage (it joins at RTL freeze; the top reads 98.6%
of lines and 98.8% of branches), the top's clock trees and routing, which
do not exist yet, and the project's own target scripts, which need a
routed top.
