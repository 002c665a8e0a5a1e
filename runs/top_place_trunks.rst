Top: transmit trunks at placement and the arrival queues' control
=================================================================

The top's placement and first global route were read path by path on the
build of ``e2e2e70`` (run integ2), which failed ``core_clk`` by 179.1 ps
after placement and 232.2 ps after global route. Four trials followed on the
same netlist and floorplan, each placed and globally routed with the
congestion stage's settings, at the slow corner with ideal ``core_clk`` and
estimated wires. The RTL is ``e2e2e70``'s throughout.

Causes
------

Placement repair gave up early. Its log reads "The target was taken to be
out of reach: at the pace of the first steps over 10 % of the period would
stay missed. Fewer steps were taken". The worst path that it saw was not a
``core_clk`` path but ``tx0_lane[48]`` at -713.3 ps, because ``tx_clk`` and
``tx_clk90`` ran unbuffered from their pins west of the keep-out to the four
ports (about 7 ns of slew at port 0). No repair at the top can move the lanes,
which pass a fixed lane buffer, so the repair spent little on the paths that
it could mend. The station paths then kept chains of ``BUFx3`` repeaters at
820 ps/mm, against 332 ps/mm for the best repeaters that the router's
estimate allows:

.. code-block:: text

   end                                        slack   logic  buffers  wire  best wire  length
   g_station[0].u_station.dn_data[469]       -140.3   135.0    472.3  129.7     174.1   734 um

The hub paths were a placement detour. The control registers of each hub's
arrival queue (``count``, ``granted``, ``offer_select``, ``entry_target``,
``read_pointer``, ``stored``) stood beside the relay of the other half, next
to the words, while the writers that take the queue's offer stand in the
queue's own half. The grant returns to the counters in the same cycle, so
the path ran from ``g_hub[0].leave_copy`` at x = 420 um to x = 278 um, east to
x = 642 um and back west to ``offer_target`` at x = 366 um: 825 um of wire
between registers 62 um apart (-179.1 ps).

The receive and reset paths (``core_rst_n`` to port 3, -76.2 ps) are long
single wires whose repeaters were sized for slew only.

Fix
---

* Transmit trunks at placement. ``tx_clk`` and ``tx_clk90`` each run west as
  a chain of ``BUFx12f_ASAP7_75t_SL`` buffers in the second and fourth rows
  of the lane band, the only rows that pass under the ports, with a
  repeater under each port's ``tx_clk`` pin and one half-way between, 127 um
  apart at most. A tap in the third row, under each port's pin, drives it.
  Both chains have the same cells at the same x, so each port's lanes and
  forwarded clock pass the same cells and lengths. The trunk cells are fixed
  and held from repair (22 cells).
* Arrival queues. The 68 control registers of each hub's arrival queue stand
  in a region of 30 x 16 um at the inner end of the innermost pair of their
  own half, 3 um below the storage row. The words stay free.

Trials
------

Each trial has the changes above it, except where taken back.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``core_clk`` placement / global route (ps)
     - Worst transmit lane (ps)
     - Overflow (tracks)
   * - integ2 (before)
     - ``e2e2e70``
     - -179.1 / -232.2
     - -713.3 / -277.7
     - 53
   * - tp1
     - repair's price of area per period 20 (taken back)
     - -204.9 / -309.6
     - -713.3 / -277.7
     - 52
   * - tp2
     - transmit trunks, arrival regions
     - -53.8 / -98.5
     - -89.3 / -108.1
     - 48
   * - tp3
     - repair of the clocks within a tenth of their period alone (taken
       back: ``core_clk`` missed by more before repair, so it was left)
     - -615.3 / -653.6
     - -89.3 / -116.1
     - 93
   * - tp4
     - lanes taken out of the placement repair (taken back)
     - -74.8 / -146.2
     - -89.3 / -119.7
     - 35

Run tp2 was kept. Taking the lanes out of the repair (tp4) let it reach the
egress's clock gates behind ``out_ready`` first and ended worse on the
stations, so one trial shows no gain there, and the repair's order moves the
result by tens of picoseconds.

After tp2 the failing ``core_clk`` paths at global route are these:

.. code-block:: text

   -98.5  u_ingress.vector_valid      -> g_station[0].u_station.dn_data[422]   (1,140 ends in g_station)
   -89.8  u_sync_core_rst.stage[1]    -> g_station[0].u_station.dn_seq[1]
   -85.7  u_ingress.u_mask_map.u_macro -> g_station[3].u_station.dn_bitmap[11]
   -70.2  g_state                      (13 ends)
   -45.4  core_rst_n -> u_port3 (set_max_delay 709)

The station paths need the RTL: the west trunk's multiplexer stands under
the ``in_data`` pins of its bit, up to 600 um from station 0, and its select
takes 255 ps from ``u_ingress.vector_valid`` through the select's fanout to
2,048 multiplexers before the wire starts.

Not checked
-----------

The trials are single placements; the repair's order alone moved the
stations by up to 50 ps between tp2 and tp4. The lanes' slack at placement
rests on estimated trunk wires and on the port's views.
