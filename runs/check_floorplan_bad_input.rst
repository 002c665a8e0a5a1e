Floorplan check on bad inputs
=============================

``flow/check_floorplan.py`` (``make check``) holds a placed design and the
flow's settings to the floorplan and scan targets. On the port placement of
2026-12-21 it passed:

.. code-block:: text

   note: utilization 66.8 % (target 64.0 % at the floorplan)
   note: 8 chains of 3373 to 3375 flops
   check_floorplan temari_port: PASS (0 failures)

It was then given two bad inputs, and failed on each, with exit status 1.

A copy of the placed DEF with ``dn_data[5]`` moved to x = 200 um, into the
east half of the north edge:

.. code-block:: text

   FAIL pins: dn_data[5] at x 200.00 lies outside 0.0 to 122.2 um
   check_floorplan temari_port: FAIL (1 failures)

The same design with the settings changed to 70 % utilization and M7 as the
port's top routing layer:

.. code-block:: text

   FAIL settings: CORE_UTILIZATION 70 against 64.0
   FAIL settings: MAX_ROUTING_LAYER M7 against M6
   check_floorplan temari_port: FAIL (2 failures)

Earlier, the chain rule failed on a real fault of the check itself: a chain
whose scan input passed through buffers that placement had added was not
followed, and 562 flops were reported in no chain. The check now follows
chains through buffers and inverters.

Routed layouts
--------------

The routing-layer rule first met wires on the port's final DEF of the
integration build of commit 8bbf196's tree. Its wire walk called an odb
iterator that this release's Python does not have, so it now walks the
wire's paths. On that DEF the check passes, and chains are followed through
the lockup latches and, at the top, through each port's chain from its
``scan_in`` to its ``scan_out``:

.. code-block:: text

   note: utilization 71.4 % (target 64.0 % at the floorplan)
   note: 8 chains of 3609 to 3610 flops
   note: 83306 signal nets have wires
   check_floorplan temari_port: PASS (0 failures)

A copy of the check that takes M5 as the port's top routing layer fails on
the same DEF:

.. code-block:: text

   FAIL settings: MAX_ROUTING_LAYER M6 against M5
   FAIL layers: net core_clk is routed on M6
   FAIL layers: net cr_beat_ret is routed on M6

The port's check now reads its final DEF, and the top's its placed DEF until
the top is routed. The link-band setting is optional since the band was
removed (review row 33); where it is set it must stay within 15 um.

Utilization of the placed design
--------------------------------

With a buffer on every switching pin, the port's final DEF reads 72.3%, and
the check, which took its utilization from the DEF it reads, failed in CI
(``FAIL utilization: 72.3 % lies outside 61.0 to 72.0 %``). The clock trees
and hold repair add that area after placement, and the target is the
starting utilization, so the check now takes the utilization from the
placed DEF of the level's build and prints that of the final DEF as a note.
On the port of run r3 it reads 66.1% placed and 72.3% final and passes. With
the final DEF put in place of the placed one it fails as before:

.. code-block:: text

   note: utilization 72.3 % placed (target 64.0 % at the floorplan)
   FAIL utilization: 72.3 % lies outside 61.0 to 72.0 %
   check_floorplan temari_port: FAIL (1 failures)
