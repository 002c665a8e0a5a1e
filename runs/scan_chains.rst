Scan chains by location
=======================

Each level stitches its chains after the first global placement
(``flow/scan_stitch.tcl``). The chains of a level run from its scan inputs to
its scan outputs, so that they start and end at the west edge where the pins
are. The last CI run (ci5) read -1,860.5 ps at the top's placement and
-2,081.2 ps at its global route on the scan outputs, because the top's eight
chains ended wherever their last slab of flops lay and the ports' chains ran
straight from the ports to the west edge.

Chains
------

Every chain ends on ``core_clk`` flops, which the constraints time the scan
outputs against. A clock domain with falling-edge flops leads a chain of its
own, falling-edge flops first, so that every flop holds a bit of its own.
Other domains are spliced into a chain's core flops beside the core flop
nearest them. Where a chain passes from one clock to another after a
rising-edge flop, a ``DLLx1`` lockup latch on the leaving clock holds the bit
for half a cycle. Synchronizer stages (the ``temari_sync`` and
``temari_reset_sync`` instances named in the RTL) follow one another, so no
chain ends on a first stage. A flop whose output feeds only the next flop's
data pin in the same domain keeps that flop as its successor, and the
successor's scan input shares the data pin's net.

Within a level the flops of each domain are cut into slabs by place, and each
slab is run as a loop that leaves the west edge along the lower half of each
6 um column and returns along the upper half. The core flop nearest each
scan pin starts and ends the chain.

At the top, the RTL joins ``scan_in[8+8p+i]`` to port ``p``'s ``scan_in[i]``
and the port's ``scan_out[i]`` to ``scan_out[8+8p+i]``. The inputs stay so,
since equivalence compares the ports at their pins. A port whose scan output
lies more than 100 um from the top's pin gets a tail of top flops, picked
along a lane above the port row from the port's pin to the top's, which ends
beside the top's pin. Tails and the top's own chains share the top's flops so
that every chain has the same length. Port 0 sits at the west edge and needs
no tail.

``scan_en`` gets a tree of its own: the placer's repair buffers are taken
out, the sinks are split in halves by place until a buffer drives 24 at most
(``BUFx4``), and the buffers in groups of 12 at most (``BUFx8``).

Run scan1 (RTL ``779a2cbb5f14``, the design files hashed together in their
listed order, on the flow of commit ``eedbb17``) gave these chains, from
``reports/scan_chains.txt`` of each level. Lengths are in flops and in shift
cycles, which are equal at both levels.

.. list-table:: Port chains
   :header-rows: 1

   * - Chain
     - Flops by domain
     - Lockup latches
     - Pin to first flop, last flop to pin (um)
   * - 0
     - ``rx_fclk`` 3,426 (64 on the falling edge), ``core_clk`` 183
     - 1
     - 137, 2
   * - 1
     - ``core_clk`` 183, ``rx_fclk`` 3,425
     - 2
     - 16, 2
   * - 2
     - ``core_clk`` 2,974, ``rx_fclk`` 634
     - 2
     - 14, 2
   * - 3
     - ``tx_clk`` 1,077 (64 on the falling edge), ``core_clk`` 2,531
     - 1
     - 22, 2
   * - 4
     - ``tx_clk90`` 4 (one on the falling edge), ``core_clk`` 3,604
     - 1
     - 79, 3
   * - 5
     - ``core_clk`` 3,225, ``ring_clk`` 383
     - 2
     - 5, 2
   * - 6, 7
     - ``core_clk`` 3,608
     - 0
     - 3, 3 at most

.. list-table:: Top chains
   :header-rows: 1

   * - Chains
     - Content
     - Length
     - Pin to first flop, last flop to pin (um)
   * - 0 to 7
     - top flops, ``core_clk`` (chain 4: 3,292 and ``ring_clk`` 510, two
       lockup latches)
     - 3,802
     - 193 to 199, 146 to 151
   * - 8 to 15
     - port 0's chains, no tail
     - 3,608 to 3,609
     - 0, 15 to 27
   * - 16 to 39
     - chains of ports 1 to 3, each with a tail of 194 or 195 top flops
     - 3,803
     - 34 to 83, 115 to 135

The longest chain shifts in 3,803 cycles, against 4,784 in ci5. The top's
pins lie beside port 0, whose row ends at y = 101 um, so every top flop is at
least 90 um from them.

Timing at placement
-------------------

Both levels were placed with the flow of commit ``eedbb17`` (views of the
port from its placement), since the port's clock tree stage in the working
tree stopped in ``check_placement`` at the time.

.. list-table::
   :header-rows: 1

   * - Endpoint group, slow corner, functional mode
     - ci5
     - scan1
   * - port, ``path`` group (scan and reset ports)
     - +73.8 ps
     - +187.1 ps
   * - top, ``scan_out``
     - -1,860.5 ps, 34 failing
     - +207.4 ps, 0 failing
   * - top, scan inputs of the ports (``u_port3/scan_in[0]``)
     - -195.6 ps, 3 failing
     - -177.2 ps, 6 failing
   * - top, scan inputs of flops (``/SI``)
     - -500.0 ps, 8 failing
     - +332.5 ps, 0 failing
   * - port, scan inputs of flops (``/SI``)
     - +17.1 ps
     - +130.7 ps

``signoff run --early`` passes on both placed DEFs (placement, sdc,
constrained and exceptions), so the lockup latches leave the constraints
complete. The port 3 scan inputs are the one scan miss left. They run about 900 um from
the west edge along the row of ports, and the placer's repair buffers them
with chains of ``BUFx2`` (975 ps for the wire), as it does the ports' reset
pins (``u_port3/core_rst_n`` at -915 ps).

Shift and four-state runs
-------------------------

``make scan-shift`` shifts 200 random bits through every chain of the placed
netlist (with the port's placed netlist at the top) in the simulator, from X,
with the kit's cell models, one test clock on every clock root and
``scan_en`` high. Each chain must give back its pattern after exactly its
length, with the inversion that the stitch reports, and the chains must hold
every scan flop of the netlist. ``make reset-x`` runs each level's RTL in four
states for 400 core cycles after a 32-cycle reset with every other input low,
and fails on any unknown value of the control outputs (``dn_ready``,
``up_valid``, the ``cr_*`` outputs, ``ring_out_valid``, ``tx_fclk``, at the top
``in_ready``, ``out_valid``, ``ring_out_valid`` and the ``tx*_fclk``, and each
port's link state and handshakes inside the top) from the 24th core cycle on.

.. list-table::
   :header-rows: 1

   * - Run
     - Port
     - Top
   * - ``scan-shift``
     - 8 of 8 chains, 8 s
     - 40 of 40 chains, 21 s
   * - ``reset-x``
     - 13 of 13 signals known, 2 s
     - 55 of 55 signals known, 2 s
   * - ``equiv``
     - equivalent, 53 s
     - equivalent, 69 s

Times are wall times at three threads. Both checks fail on bad input:

- A copy of the stitch script that leaves flop 1,000 of port chain 3 on its
  own output: ``chain 3 FAILED, the pattern does not come out (expected after
  3608 cycles)``, 7 of 8 chains passed.
- A copy of ``temari_port_up.sv`` without the reset of ``up_valid``:
  ``up_valid UNKNOWN in 408 checks`` at the port, and at the top for every
  port's ``up_valid``. A copy without the reset of the link state passed,
  since the state leaves X within the reset through its own next-state logic.

The floorplan and scan check (``make check``) follows chains through buffers
only, so it fails on the lockup latches and on the tails behind the ports;
with latches and ports' chains followed it passes at both levels.

Not checked
-----------

Shift-mode timing, hold on the scan paths and the lockup latches were not
timed: the flow reads the functional mode at placement, and hold is repaired
after the clock tree. Sign-off's structure check will see the lockup latches
(``scan_lockup_*``) as latches, and its crossings check was not run on these
layouts. The four-state run leaves the RTL's assertions out, because two
properties of the port (``u_packer``, ``u_builder``) fail at the first clock
edge on the unknowns that reach them before the reset synchronizers have
their value. No ATPG pattern was run, and the chains were not shifted on a
routed netlist.
