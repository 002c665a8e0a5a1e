Continuous integration, first passing runs
==========================================

``make ci`` (``.ci/run`` on a fresh clone, with an empty ``build`` folder and
no home folder) runs the reference model's tests, then six steps at each
level, the port first, and prints one line a step and a summary line at the
end. A step that the failure of another leaves without input is reported as
failed and not run.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Fails on
   * - ``tests``
     - the reference model's tests (once, before the levels)
     - a failed test
   * - ``bench``
     - ``signoff run --only lock,design,bench``
     - a failed item that ``signoff/pending`` does not list
   * - ``flow``
     - the flow at full size as far as the level goes: placement and the
       timing views for the port, placement, the first global route and the
       congestion map for the top
     - illegal placement, an open supply pin, a tool error
   * - ``early``
     - ``signoff run --early`` on the placed DEF, the top with the port's
       views
     - an unconstrained endpoint, a constraint that matches nothing, an
       exception without a reason, a tap rule
   * - ``check``
     - the floorplan and scan check
     - macros off their places, pins off their sides, keep-out, chains,
       settings against targets
   * - ``equiv``
     - the equivalence checker, placed netlist against the RTL
     - any verdict but equivalent
   * - ``gate``
     - the setup and hold WNS of the level's last stage
     - negative slack that ``signoff/pending`` does not list

Fault in the level calls
------------------------

The top asks for the port's pins and views by calling make again for the
port, and ``make ci`` called both levels from a make of the top. Each call
inherited the top's exported settings, and the port's own files set the RTL
list, the constraints and the floorplan settings only where the environment
had not. A port make called from the top read:

.. code-block:: text

   SDC_FILE=constraints/temari_d2d.func.sdc KEEPOUT_UM=40 files=49

against ``constraints/temari_port.func.sdc``, no keep-out and its own 33
files. The port's synthesis stamp changed and the port was synthesized
again from the top's sources as soon as the top reached its floorplan. The
earlier runs had built each level by hand, so they never met it. Each level
now sets its RTL list and constraints unconditionally, and another level is
made with the calling level's exported settings removed from the
environment. The same call now reads the port's own values, and the top's
calls leave a built port untouched (no stage of the port reports changed
inputs).

The slack gate had depended on the level's last stage, which for the top is
the congestion map, a target that always runs. In one run that made the
global route run a second time after the checks, with other figures. The
gate now reads the figures that the flow left, and fails where there are
none.

Runs
----

The run names are those of the run table. RTL is named by the hash of its
files, as in the other records.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Failed steps
     - Wall time
   * - 6
     - RTL ``96a9f61b8048`` (the first synthesis) with a newer testbench,
       the new constraints from placement on
     - both benches (testbench newer than the RTL), port early (the old
       constraints were still in place at the port), both gates (no pending
       list)
     - 38.3 min
   * - ci2
     - commit ``961f6c9`` (RTL ``94c83db3802b``), ``B`` = 16
     - both benches (six runs), both gates (no pending list)
     - 27.7 min
   * - ci3
     - working tree after commit ``37c8467`` (RTL ``8098f9442e7b``),
       ``B`` = 8
     - both benches (``test=lowfill``), both gates (no pending list)
     - 32.5 min
   * - ci4
     - a later working tree (RTL ``11bf6d6cd6f4``), ``B`` = 8, with the
       pending list
     - none: ``CI PASS: 13 of 13 steps passed``
     - 32.2 min
   * - ci5
     - commit ``9c40ff9`` (RTL ``dc59326d438b``) in a fresh clone, with the
       CI driver and pending list of this record
     - none: ``CI PASS: 13 of 13 steps passed``
     - 33.5 min

The slack gate failed wherever the pending list was missing and passed once
the misses were listed, on the same figures:

.. code-block:: text

   ci3  temari_port: setup slack -103.8 ps is negative and not listed in signoff/pending
   ci4  temari_port: setup slack -103.8 ps, listed in signoff/pending
   ci5  temari_d2d: setup slack -2081.2 ps, listed in signoff/pending

A pending row under which nothing fails makes the bench step fail, so the
list has to follow the RTL. A trial row for a passing run gave:

.. code-block:: text

   fail pending/run/test=workload: nothing fails under the pending row
   temari_*:bench:run/test=workload: remove the row

Wall time per step in run ci5, at 8 threads on a shared machine (the
reference model's tests took 1.8 s, and the whole of ``.ci/run`` 33.6 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Port
     - Top
   * - bench
     - 1.2 min
     - 1.2 min
   * - flow
     - 2.1 min
     - 3.9 min
   * - early
     - 7.8 min
     - 14.7 min
   * - check
     - 0.1 min
     - 0.9 min
   * - equiv
     - 0.7 min
     - 0.9 min
   * - gate
     - 0.0 min
     - 0.0 min

The early checks take two thirds of the time. The top's calls for the
port's pins and views find them built and do nothing.

Not checked
-----------

The lock check is not applicable in a clone that has no locked files beside
it. In the project's own folder ``signoff lock`` passes. CI judges slack at
placement and global route only, with ideal clocks and estimated wires.
Detailed routing is not in the flow yet, so no router DRC count or unrouted
net is checked.
