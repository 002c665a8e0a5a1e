Top: global route overflow, placement by query and the power mesh
==================================================================

The top's first global routes overflowed by 598 to 3,924 tracks, and by 2,834
on the last CI run. This record finds the cause from the congestion maps and
the cut counts of ``make congestion``, and gives the floorplan and settings
that bring the overflow down. It also places the reset synchronizers and the
lane buffers by query, and draws the top's mesh on M8 and M9 with its bump
feed points. Every run stops at global route, at the slow corner with an ideal
core clock, estimated wires and the port's placed views. Nothing was
detail-routed.

The run before is the committed flow (commit ``9c40ff9``) on the RTL of run
ci4 (``11bf6d6cd6f4``), whose figures it repeats to the track. The trials and
the run after use a copy of the working tree as it stood at 13:38 on
2026-12-21, with the top's reassembly pipelining and egress of that hour (the
files of ``design.json`` hashed together in their order: ``16f2854cf57c``).
The copy keeps the committed scan stitching, because the stitching in the
working tree was being rewritten and stopped the top's placement
(``scan_out[12] comes from u_port0 chain 4, but scan_in[12] does not reach
it``).

Cause
-----

``make congestion`` now names, for each net that crosses a cut, the units at
both ends of its logic cone. Before:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Crossings M2 / M4 / M6
     - Load of the usable tracks
     - Largest groups of nets
   * - west edge of the gap (x = 459.8 um)
     - 2,160
     - 766 / 1,019 / 639
     - 42 %
     - trunk to the down stations 525, hub to the pairs 289, port 1 to its
       up station 247
   * - middle of the die (x = 534.8 um)
     - 3,390
     - 1,194 / 1,541 / 1,037
     - 77 %
     - trunks 1,150, entry control 485, ``in_data`` to the staging 325,
       shared word buses 185
   * - east edge of the gap (x = 609.8 um)
     - 2,734
     - 1,089 / 1,255 / 743
     - 54 %
     - entry control 900, station 3 to port 3 371, hub to the pairs 213

.. image:: top_global_route_overflow_before.png

Three things made the overflow.

* The middle column. The vector pins stood in bit order, so the four beats of
  a data bit (``in_data[j]``, ``[512+j]``, ``[1024+j]``, ``[1536+j]``) lay
  37.5 um apart, and each trunk's multiplexer for that bit gathered its inputs
  across the gap. Both trunks crossed the middle nearly whole, and the column
  over the entry bitmaps, where M6 is the only horizontal layer, overflowed
  from the station band to the north edge.
* The stations. The down stations stood near the middle (station 0 at
  x = 296 um, station 3 at 605 um), not over their ports, so the station band
  carried each port's 600-bit bus from the middle to the port's pins beside
  the trunks.
* The storage row. Once the stations stood at their ports, the west trunk,
  which starts at the vector pins on the north edge, took part of its way
  west over pair 3, on M6 over the memories and through the channel where
  every M4 track ends in a memory pin, and overflowed at bank 0's pin edge.
  A pair's container pins spread over the whole pair also sent the egress's
  outputs along the 6 um band above the memories.

Fix
---

* Pins. The four beats of each data bit stand side by side, with
  ``in_valid`` and ``in_ready`` in the middle of them, ``in_profile`` and
  ``in_bitmap`` at the west end by the mask map, and the egress's valid,
  ready, error, profile and bitmap at the east end by the default map. Each
  pair's ``out_data`` slice stands over the pair's channel, where the egress
  reads the memories.
* Regions, found by tracing each of a port's north pins through repeaters to
  its registers: the registers behind each pin group (down bus, credits and
  reports, up bus) stand over that group, 4 um above the halo, which leaves
  the pins' own wiring a strip of its own.
* Memories. The pairs stand at the outer ends of their slots, so that the
  widest space of each half lies by the gap, where the trunks come down, and
  the entry bitmaps face east, where the placer puts the entry control.
* Settings. Global route keeps 25 % of M2 to M4 and 15 % of M5 to M7, which
  reach no cell or memory pin; it may take 100 rounds; placement density is
  0.65 and regions are sized at a third of their area in registers. The
  station band is 70 um and the north band 10 um, which make the die
  1,067.6 x 229.0 um (4.66 to 1, 60.6 % used after placement, against
  1,069.6 x 215.7 um before).

Trials
------

All runs are on the RTL ``16f2854cf57c``. Each has the changes of the runs
above it, except those marked as taken back.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Nets across the middle
   * - 1
     - pins as above, regions for each pin group at half their area in
       registers, reset synchronizers beside their pins, lane buffers, M9
       straps under the bumps
     - 227
     - 2,599
   * - 2
     - station band 70 um; core synchronizer by ``in_ready`` on the north edge
     - 371
     - 2,393
   * - 3
     - the registers of the vector pins in a 17.5 um band under the storage
       row; M7 straps on 10.8 um (taken back but for the straps)
     - 8,177
     - 2,837
   * - 4
     - run 2 with a 43 um band, the core synchronizer in the middle of the
       station band, 100 router rounds, M8 straps 2 um
     - 403
     - 2,502
   * - 5
     - half of M6 over the memories kept from passing wires (taken back)
     - 2,330
     -
   * - 6
     - pairs at the outer ends of their slots
     - 428
     - 2,406
   * - 7
     - the vector registers in a 33 um band under pins spread over 196 um
       (taken back)
     - 7,980
     -
   * - 8
     - 15 % adjustment on M5 to M7
     - 241
     - 2,406
   * - 9
     - density 0.65, regions at a third
     - 139
     - 2,625
   * - 10
     - density 0.55, regions at a quarter (taken back)
     - 520
     - 2,873
   * - 11
     - station band 64 um, north band 8 um
     - 108
     - 2,717
   * - 12
     - station band 70 um, north band 10 um
     - 75
     - 2,697
   * - 13
     - one region a port (taken back)
     - 177
     - 2,338
   * - 14
     - regions 4 um above the halo
     - 35
     - 2,463
   * - 15
     - entry bitmaps facing east
     - 26
     - 2,763
   * - 16
     - regions 6 um above the halo (taken back)
     - 48
     - 2,523
   * - 17
     - down stations above the up stations' height (taken back)
     - 46
     -
   * - 18
     - density 0.60 (taken back)
     - 33
     -
   * - 19
     - placement driven by its trial routes as well (taken back)
     - 38
     -
   * - 20
     - M6 straps on 10.8 um (taken back)
     - 36
     -

Run 15, run again from the floorplan, gave the same 26 tracks, and so did
its global route with the router's early end turned off: it stops after 26
rounds once no edge lacks real tracks. Its placed design passes ``make
check`` (8 chains of 4,517 to 4,519 flops) and is proved equal to the RTL
(``make equiv``). A run on the working tree of 15:59 (``a2e7afbfa9fc``) was
stopped in the port's routing stages, which the top's flow now goes through
to make the port's views, so run 15 stands as the after run.

Moving the vector registers under the storage row (runs 3 and 7) brought
2,048 pin wires down through the gap, past three memories that leave only M5
and M7 there, and overflowed on every layer. Keeping passing wires off the
memories' M6 (run 5) overflowed on the storage row's own wires. Settings
that differ in one step (runs 9 to 11 and 14 to 20) move the count by tens
to hundreds of tracks, so one run shows no margin.

Before and after
----------------

The after figures are run 15. Its cut loads count M5 to M7 with their 15 %
adjustment, so the net counts compare better than the loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow, tracks on gcell edges
     - 671 on 663 (M2 119, M4 335, M6 216)
     - 26 on 25 (M2 9, M4 9, M6 8)
   * - nets across the west edge of the gap, load
     - 2,160, 42 %
     - 2,146, 36 %
   * - nets across the middle, load
     - 3,390, 77 %
     - 2,763, 53 %
   * - nets across the east edge of the gap, load
     - 2,734, 54 %
     - 2,286, 41 %
   * - die
     - 1,069.6 x 215.7 um
     - 1,067.6 x 229.0 um
   * - setup, ``core_clk``
     - -728.8 ps, 2,000 failing shown
     - -781.8 ps, 2,000 failing shown
   * - setup, constrained bounds (scan outputs worst)
     - -1,504.1 ps
     - -2,619.3 ps
   * - setup, ``tx0_fclk`` to ``tx3_fclk``
     - -355.3 to -258.7 ps
     - -361.5 to -267.5 ps
   * - setup, receive clocks, ``ring_clk``
     - +66.6 ps, +872.9 ps
     - +46.1 ps, +716.9 ps
   * - hold
     - -232.9 ps
     - -236.2 ps

.. image:: top_global_route_overflow_after.png

The 25 gcells left over are each one or two tracks over the kept share, and
the router reports free tracks on all of them. They lie where a trunk,
between its two down stations, passes over the up station of port 0 or
port 2 (x = 185 to 190 um and 698 to 714 um, y = 102 to 124 um), at the
entry bitmaps' and the default map's pin edges, and over pairs 1 and 3 on
M6.

Timing
------

The reset synchronizers are found from the reset pins: the first registers
that each reset pin reaches through repeaters, and the registers behind
them. ``core_rst_n``'s synchronizer gates ``in_ready``, whose 320 ps budget
leaves the gate the least time, so it stands under that pin in the middle of
the station band, from where its reset reaches the whole die soonest;
``ring_rst_n``'s stands beside its pin. The pin path to
``u_sync_core_rst.stage[0]`` then crosses 530 um of the band under its
709 ps bound: +84 ps in run 12 and -312 ps in run 15, with the repeaters that
placement puts in for slew alone. ``u_sync_ring_rst.stage[0]`` meets by
661 ps. With the synchronizer at the west edge (run 1) the core reset reached
the top's registers by the far ports 1,164 ps late.

Every lane, forwarded clock and received clock now has one
``BUFx4_ASAP7_75t_SL``, fixed in the first row of the lane band under its pin
and kept from repair, 520 in all. Before, placement had put a ``BUFx6f`` on
93 of the 260 transmit pins and none on the rest. The transmit slack does not
move with the stubs: at placement ``tx_clk`` and ``tx_clk90`` run unbuffered
from their pins west of the keep-out to the ports (7 ns of slew at port 0's
pin), and the port's view adds its own arc.

The ``ring_out_data`` miss of the CI run (-528 ps) and the -266 ps here are
on the scan input of the first register of a chain, under the scan ports'
709 ps bound; the functional path to the ``ring_out_data`` pins meets by
717 ps. The other scan misses (scan outputs, ``scan_in`` into
``u_ring_node``, and stitching hops such as ``u_sync_ring_rst.stage[1]`` to
``u_egress.g_lane[4].held[29]`` at -754 ps in run 12) come from the order of
the chains.

The constraints agree with the specification's tables of clocks, budgets,
loads and drivers, and with the limits: every ``set_max_delay`` is 709 ps,
the reset pins are bounded to the synchronizers and to the ports' reset pins,
and the ``in_ready`` gate is an ordinary ``core_clk`` path of the ingress
budget, as the specification's section on resets says.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M7
     - 0.544 um on 21.6 um
     - 0.544 um on 10.8 um
   * - M8
     - 1.6 um on 25 um
     - 2.0 um on 25 um (the layer's widest)
   * - M9
     - 1.6 um on 25 um for each supply
     - 3.2 um on 50 um for each supply, alternating every 25 um
   * - V6 (M6 to M7, core and ports)
     - cut pitch 0.078 um
     - cut pitch 0.34 by 0.08 um
   * - V8 (M8 to M9)
     - cut pitch 0.114 um
     - unchanged

Each supply's bumps stand on a 50 um square pitch, VSS offset from VDD by
25 um both ways, on the M9 straps of their supply; 84 VDD and 88 VSS bumps.
The pdn stage writes their feed points (three a bump, 6 um apart, for a 16 um
pad) to ``reports/feed_points.toml`` in the lines of the sign-off
configuration's ``[power]`` section.

Sign-off's grid check passes on run 15's placed design with these feed
points as ``power.sources`` (7 of 7 items, each supply fed and nothing cut
off), and its early checks pass there too (lock, taps, exceptions,
constrained and sdc: 29 of 29 items, 18 exceptions over 844 endpoints, every
bound 0.709 ns).

The drop was estimated with the router's own analysis on the placed design,
M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3 kohm per um, every net
at an activity of 0.2 at the typical corner, each port at 90 mW (its own
placement at that activity) and the memories at 3 and 2 mW: 542 mW in all,
each bump a 16 um source.

The first two rows are on run 1's placement, the third on run 15's.

.. list-table::
   :header-rows: 1

   * - Mesh (estimate at 0.7 V)
     - 99th percentile of the pins, VDD
     - Median
     - At the ports' supply pins
   * - M7 21.6 um, M8 1.6 um, M9 3.2 um (run 1)
     - 19.0 mV (2.7 %)
     - 9.1 mV
     - 19.5 to 23.5 mV
   * - M7 10.8 um, M8 2.0 um, M9 2.0 um
     - 14.9 mV
     - 6.8 mV
     - 11.8 to 17.2 mV
   * - M7 10.8 um, M8 2.0 um, M9 3.2 um (run 15)
     - 14.2 mV (2.0 %)
     - 5.9 mV
     - 10.6 to 15.9 mV; VSS 21.8 to 22.8 mV

The worst single pins, 58 mV on VDD and 49 mV on VSS, are the trunks'
staging clock gates, each of which drives 1,536 registers on one net until
the clock tree is built. Moving both bump arrays 12.5 um south brought the
VSS figure at the ports to 12.0 to 13.7 mV and raised the VDD percentile to
18.0 mV, so the arrays were left as drawn.

Not checked
-----------

The overflow is not zero: 26 tracks remain, and the count moves by tens of
tracks with any change, so CI will not read exactly this figure. The before
run is on another RTL than the trials and the after run. No run was
detail-routed, so the V6 cut pitch, the 3.2 um M9 straps and the lane
buffers' row have seen no DRC. The drop figures are the router's estimate,
not sign-off's, which reads the workload's activity on the final netlist. At
the estimate's activity the 99th percentile of the VDD pins sits at the top's
share of 2 %, and the ports' VSS pins exceed it (3.3 %). Slack rests on
estimated wires, an ideal core clock, unbuilt transmit trunks and slew-only
repeaters, and no timing repair ran.
