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

The routing-layer rule has only been run on placed designs, which have no
signal wires; it reads wires once the flow routes.
