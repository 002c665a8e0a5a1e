Buffers on the port's pins
==========================

The port's whole sign-off (build of commit ``4fbfd19``'s tree) failed its
electrical check on ports that meet logic with no buffer between:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 168 ports meet logic with no buffer or pad between: core_rst_n, cr_flush,
           cr_next_seq[0], cr_next_seq[1], cr_next_seq[2] and 163 more

Cause
-----

The flow put no buffer on the port's pins. The 168 ports were the 64
transmit lanes and ``tx_fclk`` (each driven by its lane XOR), the 64 receive
lanes (each into its two capture flops), the 24 credit and report inputs
``cr_*``, ``up_ready``, the three reset inputs behind the lane band, two scan
inputs, the eight scan outputs and ``dn_ready``. The down bus and most other
pins passed only because hold repair had put delay cells on them.

Fix
---

The placement stage now runs the port's own script (``PLACE_LEVEL_SCRIPT``
in the port's settings) once the scan chains are stitched and ahead of
repair. It buffers every input and output that switches (clock inputs and
constant ports left out) with ``BUFx2_ASAP7_75t_R``. The 129 lane and
forwarded-clock buffers are all ``BUFx2_ASAP7_75t_SL`` and are held from
repair, so that each lane stays equal to the forwarded clock. After the
tree the lane-chain procedures step over the buffer at each transmit pin and
hold it with the chain. Running the script after stitching matters, because
the stitcher connects the chains straight to the scan pins.

The layout was rebuilt from placement to the final stage at 4 threads, in
23 minutes, with the synthesized netlist, floorplan, pins and grid of the
earlier build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ports without a buffer (sign-off)
     - 168
     - 0
   * - buffers added at placement
     -
     - 1,406
   * - instances without fill
     - 84,540
     - 85,990
   * - cell area
     - 16,348 um2
     - 16,462 um2
   * - router violations
     - 0
     - 0
   * - transmit lanes, setup and hold, slow corner (flow report, derated)
     - -30.2, -23.4 ps
     - -32.1, -28.2 ps
   * - transmit lanes, setup and hold, fast corner
     - -16.0, +1.1 ps
     - -17.0, -0.3 ps
   * - receive lanes, setup and hold, slow corner
     - 128.8, 34.3 ps
     - 104.0, 55.2 ps
   * - every other group, worst setup and hold over both modes and corners
     - 26.9, -4.7 ps
     - 26.9, 5.4 ps
   * - ``shift`` mode, hold, slow and fast corner
     - 2.6, -4.7 ps
     - 14.2, 5.4 ps

The buffer at each transmit pin adds the same cell to every lane and to the
forwarded clock, so the nominal skew hardly moves (182.5 to 224.4 ps against
182.8 to 221.9 ps at the slow corner, from the interface table). The
derates, which fall on both whole paths, grow with them: the window's deficit
at the slow corner grows from 53.6 to 60.3 ps, and hold at the fast corner
now misses by 0.3 ps. The receive buffers move about 24 ps from setup to
hold at the capture flops.

Sign-off
--------

``signoff run signoff/temari_port.toml --only electrical,slack,parasitics -j
4`` on the rebuilt layout took 21 minutes. Electrical passes every item of
its own and fails only on the pending row for the unbuffered ports, which it
asks to remove. Parasitics pass. Slack fails only on the transmit lanes
against ``tx_fclk``, in the functional mode; every item of the ``shift``
mode passes now.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1210 s
           fail pending/port_buffers: nothing fails under the pending row temari_port:electrical:port_buffers: remove the row
   PASS  parasitics   3 of 3 items passed, 1217 s
   FAIL  slack        24 of 32 items passed, 1222 s
           fail output_setup/func/SS: -0.032468 ns (at least 0), u_link.g_lane[14].u_launch.rise_q$_DFF_P_/QN to tx_lane[14]; 64 of 707 endpoints miss
           fail output_hold/func/SS: -0.027884 ns (at least 0), u_link.g_lane[27].u_launch.rise_q$_DFF_P_/QN to tx_lane[27]; 64 of 699 endpoints miss
           fail output_setup/func/TT: -0.021392 ns ...; 64 of 707 endpoints miss
           fail output_hold/func/TT: -0.007579 ns ...; 64 of 699 endpoints miss
           fail output_setup/func/FF: -0.017026 ns ...; 64 of 707 endpoints miss
           fail output_hold/func/FF: -6.3e-05 ns (at least 0), u_link.g_lane[28].u_launch.fall_q$_DFF_N_/QN to tx_lane[28]; 1 of 699 endpoints miss

.. list-table:: Transmit lanes in sign-off, setup and hold
   :header-rows: 1

   * - Corner
     - Before (whole run)
     - After
   * - SS
     - -31.1, -22.6 ps
     - -32.5, -27.9 ps
   * - TT
     - -20.6, -4.3 ps
     - -21.4, -7.6 ps
   * - FF
     - -16.1 ps, met
     - -17.0, -0.1 ps

What was not checked
--------------------

Only the electrical, slack and parasitics checks ran. The routing, DRC, LVS,
equivalence, scan and gate-level checks have not seen this layout. The
lane buffers are placed by the placer beside their lane cells, not fixed in
the lane rows, and the forwarded clock's branch was not re-centred for them
(setup and hold at SS now differ by 4.6 ps).

The run needs three small changes to the generic stage scripts: the
placement stage sources ``PLACE_LEVEL_SCRIPT`` where a level sets it, and the
lane-chain procedures and the corner reports step over a buffer at a
transmit pin. They leave the top's result as it was, since the top sets no
such script and has no ``tx_lane`` pins.
