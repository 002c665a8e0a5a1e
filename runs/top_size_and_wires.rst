Top: size and the long wires of the reassembly
==============================================

The top was synthesized, placed and globally routed twice with the flow
scripts of ``eedbb17`` and the port built from its own RTL at that commit:
once on the top RTL as it stood with the reassembly pipelining that followed
``9c40ff9`` (the run before), and once on the top RTL as changed here (the
run after). Both took the restart, steering, trunk and down station units of
``eedbb17``. All timing is at the slow corner with ideal clocks.

Size
----

The run before synthesized to 91,450 cells, 38,260 of them registers, against
the size bar of 90,000. About 20,600 cells were inverters. The kit's flops
have an inverted output only, so every register that drives another register,
a macro pin or a port costs a flop and an inverter. The largest such groups
were the 16 word registers in front of the reassembly macros (4,224 inverters),
the egress output register (2,121) and the down stations (2,048 on each side).
Three structures repeated what another stage already held or formed:

* The egress kept two skid slots of 2,121 bits each. A vector whose read is
  done keeps its words in the macro's output register until the next read of
  the same bank, which is the vector two behind. With four vectors at most
  between the read and the pins, one skid slot and the two banks' output
  registers hold every vector in flight.
* Each word for the other half passed the station's cross register, a
  two-word buffer in the hub, the relay and the arrival queue. The buffer in
  the hub added no place that the credits did not already count, so the relay
  now takes the word straight from the chosen station's cross register.
* The entry control looked every entry flag up at three positions and let
  ``go`` pick two of them. It now looks up two positions of the one-hot read
  position that ``go`` has already moved, which the odd bitmap lookup already
  formed.

The word registers in front of the macros and the egress output register now
hold the complement of their words, so that their inverted outputs drive the
macro and port pins.

Wires
-----

After placement the flow repairs slew, capacitance and wire length only. On
this die such repair buffers long wires at 1.6 to 2.2 ps/um, so any one-cycle
hop of more than about 250 um fails, whatever the logic. Running
``repair_timing -setup`` on the placed design (a trial outside the flow)
brings the same wires to 0.6 to 1.3 ps/um, and is used below to tell the
RTL's own paths from the repair.

With that repair the run before still failed by up to 163 ps, mostly on paths
that came from the RTL:

* The egress selected the skid slot for all 2,121 output bits from one
  register in the middle, and the bank of each container from one bit. Each
  lane now keeps its own copies of the valid flags and the bank, and
  ``out_ready`` is the only signal that reaches every lane in the cycle. The
  bitmap bits leave from the lane under their pins.
* Each up station formed its words and its epoch check from the port's pins
  and the middle's copy of the head before its input registers, and the
  registers were placed between the two. The pins now reach the input
  registers through wire alone, the check is made on the stored beat against
  a copy of the head for each station, and a beat that waits is checked again
  against the moving head.
* The write arbiter's grant loaded the 263-bit head of each arrival queue,
  which stands by the relay, up to 300 um away. The two oldest words of the
  queue are now offered as a station offers its own, with the grant returned
  through a register and the offered targets kept apart from the words.
* The mask map's enable waited for ``in_valid``. The map is now read at every
  edge at which a vector is offered, which the acceptance then uses.

The registers of the ports' reports (``g_near_port``, ``g_report``) and of the
die state sent to the ports (``g_state``, ``g_to_port``) stand in pairs, one
meant beside the port and one in the middle. The placer puts both in the
middle, 380 um from ports 0 and 3, so the port-side hop fails by up to 593 ps
after global route. The RTL cannot hold a register beside its port, so the
pairs need a placement region. A trial that moved the port-side registers and
their gates beside the ports found that they then fail on the synchronous
reset instead: ``core_rst`` leaves one synchronizer flop in the middle and
takes 720 to 860 ps to reach the far ports through the buffers of the place
stage. With timing repair after placement neither path fails by more than
65 ps after global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells
     - 91,450
     - 83,008
   * - registers
     - 38,260
     - 35,171
   * - ``core_clk`` WNS after placement (flow)
     - -496 ps
     - -509 ps
   * - ``core_clk`` WNS after global route (flow)
     - -729 ps
     - -672 ps
   * - global route overflow
     - 1,126 tracks
     - 980 tracks
   * - ``core_clk`` WNS after placement with timing repair (trial)
     - -163 ps
     - -10 ps
   * - the same placement, globally routed (trial)
     -
     - -82 ps (down stations), -65 ps (ports' reports)

.. list-table:: Registers by unit
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - up stations (``u_reassembly.g_station``)
     - 8,248
     - 8,292
   * - entry control
     - 6,822
     - 6,822
   * - egress
     - 6,774
     - 4,711
   * - word registers at the pairs (``g_pair``)
     - 4,224
     - 4,224
   * - hubs (``g_hub``)
     - 3,856
     - 2,802
   * - down trunks
     - 3,080
     - 3,080
   * - down stations
     - 2,380
     - 2,380
   * - relays
     - 544
     - 544

Synthesis draws its cells anew when the text changes, and trial syntheses of
nearly the same RTL gave from 82,500 to 86,500 cells, mostly by how many of
the complemented registers it built without an inverter.

Open
----

* The flow's placement and global route still fail on ``core_clk`` by 509 and
  672 ps. They need timing repair after placement and a placement region for
  the report and state registers of each port. The scan outputs, the first
  flop of the ``core_rst_n`` synchronizer (placed 500 um from its pin) and the
  scan inputs of the ``ring_out_data`` registers (first on chains whose pins
  are 367 um away) fail for reasons outside the RTL.
* ``out_ready`` reaches the clock gates and valid flags of egress lanes 0 and
  7, 500 um from its pin, within 100 ps of its bound either way after repair,
  depending on the placement, because its input delay leaves about 400 ps.
* The down stations' ``dn_data`` and ``dn_bitmap`` paths (-82 ps in the trial)
  start at the mask map's read and the trunk's multiplexer in the middle.
* The testbench passed all 12 runs on the final RTL, and on three seeds with
  the RTL's assertions switched on. The cross bus at a word per cycle and the
  arrival queue's order, data and credits were checked by a unit testbench
  outside the repository, which fails on a sixth credit. With a limit of five
  vectors in flight in place of four, the egress queue's assertion fails in
  the ``lowfill`` run, which holds ``out_ready`` low. No test measures the
  receive side's rate at low fill.
* Equivalence, the four-state simulation and the sign-off checks other than
  the design and testbench checks were not run on this RTL.
