Top: clock trees, first detailed route and GDS
===============================================

The top was taken from the placement of run tp2 (recorded as "Top: transmit
trunks at placement and the arrival queues' control") through its clock
trees, repair at both corners in both modes, global and detailed routing,
fill and the final DEF, netlist, parasitics and GDS, on the RTL of
``e2e2e70`` and the routed port of run r1 with its views. The flow ran at 8
threads.

Clock trees
-----------

The tree builder made ``core_clk`` and ``ring_clk``. The ports' ``core_clk``
pins are sinks with the insertion that the port's views give
(``max_clock_tree_path``, about 210 to 233 ps at the slow corner), so the
builder brings each port pin about that much ahead of the top's registers.
Three things are done around it:

* The 19 memories' clock pins are taken off before the tree is built, since
  the builder would put them on its macro tree, ahead of the registers that
  write and read them. Afterwards each memory gets a copy of the buffer of
  the register leaf nearest its pin, placed at the pin and fed from that
  leaf's own input, so it is clocked with those registers. Hanging the pin
  on the leaf net itself, as first tried, left 100 um of unbuffered clock
  wire at pairs 0 and 7 (slews of 474 and 499 ps).
* The ports' ``tx_clk``, ``tx_clk90`` and ``rx_fclk`` pins are taken off
  while the tree is built and put back after, and the root buffers that the
  builder still puts on those nets are removed, so that the transmit trunks
  and the lane buffers of placement stand as built. The builder had
  otherwise replaced the trunks with 34 buffers a clock, and put a
  ``BUFx16f`` ahead of every receive lane buffer (18 ps on each received
  clock).
* The lane buffers, their nets and the trunks are held from every repair. A
  DEF keeps no such mark, and the first run's hold repair had put up to
  four delay cells on each receive lane's stub, which then failed setup in
  ``func`` by 51 ps.

The buffer list decides the depth. With ``BUFx4`` in it the builder used
``BUFx4`` on the upper levels at 57 to 65 ps a stage; without it the top's
registers came 62 ps earlier on the same placement (mean 572 ps against
634 ps, estimated) and the ports' pins at 374 to 381 ps.

The trunk's share follows from the pin budgets. Sign-off counts the
``in_*`` and ``out_*`` budgets from the mean arrival of the top's own
registers, which the ports' views do not enter, so those budgets hold
wherever the registers on the pin paths stand within 30 ps of that mean.
The share is then what the ports' pins need to reach the mean less their own
insertion: 573 - 215 = 358 ps at the slow corner after routing, against the
specification's 422.5 ps. Port 3's pin, 880 um from the ``core_clk`` pin,
sets the depth of the whole tree.

Results
-------

Run c1 had ``BUFx4`` in the tree and a global-route adjustment of 0.25 on M2
to M4. Run c2 has neither, and is the run that was routed. Slack at
placement and global route is at the slow corner in ``func`` unless named;
after routing it is extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - c1
     - c2
   * - ``core_clk`` latency after the tree, slow (min, mean, max)
     - 689, 719, 760 ps
     - 648, 663, 704 ps
   * - hold cells added after the tree (``func``, ``shift``)
     - 23,553, 1,557
     - 21,594, 1,785
   * - global route: setup, hold (slow / fast)
     - -226.4 / -79.7, -66.9 / -33.3 ps
     - -301.9 / -71.6, -83.1 / -45.2 ps
   * - global route overflow after repair (all edges with free tracks)
     - 638 tracks
     - 273 tracks
   * - hold cells added at global route (``func``, ``shift``)
     - 16,918, 9,642
     - 14,311, 7,362
   * - detailed route
     -
     - 0 violations, 2 min 16 s
   * - setup, ``func``, slow / fast (extracted)
     -
     - -224.8 / -36.9 ps
   * - hold, ``func``, slow / fast (transmit lanes)
     -
     - -101.2 / -57.7 ps
   * - hold, ``func``, ``core_clk``, slow / fast
     -
     - +1.6 / -3.4 ps
   * - setup, ``shift``, slow / fast
     -
     - -571.7 / -228.2 ps
   * - ``core_clk`` latency, slow / fast (extracted, min to max)
     -
     - 529 to 616 / 351 to 419 ps
   * - ``ring_clk`` latency, slow (extracted)
     -
     - 456 to 469 ps

The global route of c2 kept its 273 tracks over the kept share of M2 and M4
(the router: "all have free tracks"), and detailed routing ended with no
violation, so the count was left there.

Paths
-----

The worst ``core_clk`` ends after routing, by register or pin group:

.. code-block:: text

   -224.8    8  u_reassembly.u_egress.g_lane[*].u_out_gate.u_icg/ENA   (out_ready)
   -145.9    8  u_ingress.u_mask_map.u_macro/addr_in                   (in_profile, hold cells)
   -131.5    2  u_steering.choice
    -84.4   64  g_station[*].u_station.dn_bitmap
    -79.6  599  g_station[*].u_station.dn_data
    -44.6  162  u_ingress.vector_first                                 (in_data, hold cells)

* ``out_ready`` enables the clock gate of every egress lane, up to 550 um
  from its pin, and a gate's clock pin is reached up to 240 ps before the
  registers behind it. The 285 ps budget then leaves nothing.
* Every input has a minimum delay of 0 from the mean arrival, and the 5%
  derates on a tree of about 570 ps cost about 57 ps of hold with no common
  path to credit. With the memories' 50 ps of hold, ``in_profile`` to the
  mask map's address took five delay cells (about 300 ps), and failed setup.
  The routed top holds 46,785 hold cells, most of them on such inputs, on
  the ports' inputs and on the memories' inputs: the standard cells grew
  from 24,220 um2 (movable, after placement) to 30,783 um2 (after routing).
* The station paths are those of run tp2.

In ``shift`` the scan inputs count from the mean arrival of ``core_clk``
(573 ps after routing), while chains that start in a port's receive or
transmit domain are captured on roots that reach the port in 50 to 370 ps,
on a falling edge. Those hops miss by up to 571.7 ps; the constraint needs
each scan input counted from its own chain's root.

Stage times
-----------

Wall times at 8 threads on the shared machine, with the stage's four corner
reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Of which the four corner reports
   * - placement (tp2)
     - 4.2 min
     -
   * - clock trees and repair
     - 5.8 min
     - 1.2 min
   * - global route and repair
     - 6.7 min
     - 1.4 min
   * - detailed route
     - 4.7 min
     - 2.1 min
   * - fill
     - 0.3 min
     -
   * - final DEF, netlist, parasitics, GDS
     - 7.1 min
     - 2.5 min (GDS 2.0 min)

From placement through detailed routing the top takes about 21 minutes at 8
threads, after the port's own flow, whose views it reads. The final stage
writes 2.65 million filler cells, which make the final DEF 483 MB and the
GDS 605 MB.

Not checked
-----------

The figures rest on the port's views and the memories' typical-only views,
so those with memories are estimates. The shift constraint above is not
changed. Flat timing, the interface table and the die's clock targets were
not run.

Sign-off
--------

``signoff run --only parasitics,slack,clocks,electrical,routing,placement``
on the final DEF of c2 passed ``placement`` (4 of 4 items, 1,425 s). Its
``func`` timing session at the slow corner was then killed by the machine's
memory limit (9.7 GB resident, with other jobs running), and the run itself
ended with exit 137 before it printed another verdict. A second run without
``placement`` finished its ``func`` session at the slow corner and was then
stopped with the session that ran it, before any verdict. That session's
reports read:

.. code-block:: text

   worst max -0.226655                       (flow, extracted: -224.8 ps)
   worst min -0.124429                       (flow, extracted: -101.2 ps)
   out_ready -> u_egress.g_lane[0].u_out_gate.u_icg      -0.2267
   in_profile[2] -> u_ingress.u_mask_map.u_macro         -0.1442
   u_ring_node.request_address[13] -> u_registers.access_read_data[23]   -0.0104
   max slew: 79 pins over 320 ps, the worst scan_en_buffer_1651/A at 5.44 ns,
   then the clock gates' enables of the arrival queues (448 ps)

No repair of slew or capacitance runs after the tree in the flow, at either
level, and the chain of ``scan_en`` buffers from placement was left with
edges of up to 5.4 ns. Each timing session takes about 11 minutes on the
2.65 million filler cells of the final DEF, one at a time, so the asked run
needs over an hour.
