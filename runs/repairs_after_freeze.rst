Repairs after the RTL freeze
============================

Simulation of the die at ``B = 8`` and of the port at ``B = 16`` against the
requirements and the documents found nine faults after the freeze (review
rows 49 to 56). Each RTL fault was first shown by a new check in the
testbench on the frozen RTL (commit ``830f780``), then mended, and both
levels were laid out again once in CI (run ci9, below).

Bench checks before and after
-----------------------------

The checks run inside the existing bench runs, because sign-off takes at
most twelve runs. Figures are from the simulator's four-state runs and from
sign-off's bench step in Verilator, which agree on every verdict except the
idle-clock case, where Verilator starts the flops at zero.

.. list-table::
   :header-rows: 1

   * - Fault (review row)
     - Run
     - Frozen RTL
     - Repaired RTL
   * - node numbers around ``core_rst_n`` (49)
     - ``reset_ring``
     - read of ``LINK_STATUS`` at node 3 with ``core_rst_n`` low returned
       status 0; node 2 answered status 3 after node 1's write
     - every node answers; node 3 returns status 3 during the reset; only
       node 1 makes the write (release swept 1 to 8 ring cycles)
   * - credit across ``rxP_rst_n`` (50)
     - ``reset_rx``
     - 33 vector flits unfinished at the sibling; a finished count of 0
       after 12 while READY
     - at most 32; no count goes back
   * - receive rate at typical fill (51)
     - ``workload``
     - receive link use 92.6 to 95.5% a link (goal 95)
     - 100% in both directions on every link
   * - counters after ``core_rst_n`` and idle clocks (52)
     - ``reset_core``, ``reset_tx``
     - ``FLITS_SENT`` and ``FLITS_RECEIVED`` read 1; unknown with
       ``tx_clk`` idle; 12 flits over the framed count after transmit
       resets
     - 0; 0; at most one over for each transmit reset (5 over after 12
       resets on port 0, 0 on the others)
   * - stopped receive clock (53)
     - ``outage``
     - aligned reads 1 during a 300 ns stop; ``CRC_ERRORS`` rises by 4
     - aligned reads 0 after 32 core cycles; no CRC error on return
   * - one port at ``B = 16`` (54)
     - ``lowfill`` built at ``B = 16``
     - 0.168 vectors a cycle
     - 0.250 (0.125 at ``B = 8``, unchanged)

The receive side's extractor issued a command every second cycle. With a
skid register behind its command register it drains a six-flit vector in
9.7 cycles instead of 14.5, against 13.5 cycles between arrivals, in a unit
bench of the extractor, expander and up stage. The sibling model's receive
side now finishes a vector flit with the delays of the specification's Flow
control section, so the transmit direction is measured against a timed
credit loop instead of one that drains at once.

The count crossings that a reset of one side can jump (the finished and
returned counts into ``tx_clk``, the taken count into ``rx_fclk``, the sent,
received and error counts into ``core_clk``, and the open count into
``tx_clk``) now run under the FIFOs' reset handshake. The release count and
next sequence number into ``tx_clk`` count both ways and were left on their
synchronizers: a value caught mid-jump reaches only training flits, whose
counts the receiver ignores (specification, header table).

The sent count steps once a flit's last bit time has been launched. The
forwarded clock takes its reset on ``tx_clk90``, which can see it a cycle
before ``tx_clk``, so a flit can be counted whose last two bit times went
out without clock edges. A count three cycles after the choice was tried and
read one under the framed count on every port, because it then missed
flits that did arrive whole, so the two-cycle count stands and the bench
allows one such flit for each transmit reset.

At ``B = 16`` the port's input buffer holds 12 beats, from 3 +
``ceil(9 B / 16)`` rounded up to whole vectors, and the top's beat credit
starts at the same depth. At ``B = 8`` the depth stays 8 beats and no
register is added.

Layout (run ci9)
----------------

CI ran on a clean clone of commit ``0a12160`` with 14 cores, and took both
levels through detailed routing. A first CI run on the commit before it
read -39.9 ps on the port's ``path`` group, from ``cr_port_id`` into the ring
node's address compare: the pins were still timed as a ``core_clk`` input
under the core-to-ring bound of one core period, although the ring node now
decodes them on ``ring_clk``. They are timed as a ring input since, and the
group meets (+70.0 ps).

.. code-block:: text

   temari_port  setup func slow core_clk   +17.2   tx_fclk -33.1   hold tx_fclk -28.4
   temari_port  setup func fast core_clk  +167.0   tx_fclk -16.6   hold tx_fclk  +0.1
   temari_d2d   setup func slow core_clk  -315.7   tx0_fclk -80.2  hold tx0_fclk -83.9
   temari_d2d   hold  func fast core_clk   -43.7   (u_reassembly.g_pair[2].u_bank0.u_macro/wd_in[171])
   router violations 0 at both levels; the top's global route 310 tracks over
   the reserved share after repair, all with free tracks

The port's sign-off on this layout, with every check but DRC, the gate-level
runs and the bench group (which CI runs), passes size, placement,
structure, grid, crossings (21 of 21, with the new rows for the count
handshakes, the receive-clock watch and the static ``cr_port_id``), equiv,
LVS, electrical, parasitics, corners, routing and RTL, and fails slack only
on the transmit lanes:

.. code-block:: text

   OPEN  slack   25 of 30 items passed
         fail output_setup/func/SS: -0.033957 ns ... to tx_lane[13]; 64 of 707 endpoints miss
         fail output_hold/func/SS:  -0.027321 ns ... to tx_lane[27]; 64 of 699 endpoints miss
         fail output_setup/func/FF: -0.017101 ns ... to tx_lane[8];  64 of 707 endpoints miss

Against the frozen RTL's layout (run r4) the port's ``core_clk`` slack moved
from +15.1 to +17.2 ps at the slow corner, and the receive tree's spread
grew from 38.0 to 50.7 ps (2,566 sinks against 2,512), still listed. The
interface table at the port's pins, now against data valid 125 ps either
side of the edge and a transmit window of 30 ps a side, has every lane in
budget: skew 181.6 to 225.1 ps, spread 27.4 ps, receive setup 86.9 ps and
hold 58.3 ps at the slow corner.

On the top, ``core_clk`` misses at the egress lanes' clock gates as in run
ci8 (review row 47, -401.7 ps there after the tree), and one macro data pin
now misses hold after detailed routing, where no hold repair runs.

Mutants and coverage (CI's bench step): top 27 of 30 and 16 of 20, port 27
of 30 and 17 of 20; lines and branches 98.7% and 98.8% at the top, 98.0% and
98.5% in the port. The survivors, each of which wants a better test:

.. code-block:: text

   top  compact_select take_upper stuck 1; port 3 core reset stage stuck 1 (propose);
        reassembly_cross last_source inverted; txbuf read_hold stuck 1;
        u_cross_left enter_hold stuck 0; link_receive peer_release condition inverted;
        down station 3 take_first stuck 1
   port link_control core reset stage stuck 1 (silent_count); expand filled[7] stuck 1;
        u_cross_returned base[4] stuck 1; extract is_data stuck 1;
        framer 'rst || clock_lost' stuck 0; link_control open_seen condition stuck 1

The port's sign-off also passed exceptions, clocks, constrained, SDC,
power and IR (18 checks passed, slack open; ``SIGNOFF PARTIAL`` because DRC,
the gate-level runs and the bench group were left out). A second partial run
on the same layout took DRC and the gate-level runs:

.. code-block:: text

   PASS  drc          note: the deck ran on 50 of the die's 250 windows
   PASS  gatesim      24 of 24 items passed, 2334 s

With those rows listed, CI on a clean clone of commit ``425928e`` (the
repaired RTL, the added receive reset check and the pending rows) passed all
17 steps in 64.0 min, both slack gates included; the commits after it change
documents, run records and pending reasons only. Run ci9 took 75 min on 14
cores, the top's early checks (18.8 min) after its flow
(30.6 min) being the long end. The flows of both levels were run a second
time from a clean clone of the same commit, at the same 8 threads as CI's
flow step, and gave the same routed DEF and the same slack table at both
levels, so the slack gate's figures in the pending list repeat exactly.

Die targets on the routed top
-----------------------------

The project's die scripts ran for the first time on a routed top (the route
of run ci9, and its final stage built from it outside CI):

.. code-block:: text

   core_clk insertion             628.1 ps  under 650        met
   core_clk skew, hierarchy        73.6 ps  under 120        met
   tx_clk / tx_clk90 insertion    509.9 / 470.8 ps under 380  MISSED (slow)
   launch against forwarding       23.2 ps at port 1 (slow)   MISSED
   rxP_fclk insertion, spread     189.7 / 50.8 ps             MISSED (slow)
   interface, ports 0 and 1 slow  least skew 162.9 / 162.5 ps (165 to 235), MISSED
   interface, ports 2 and 3       every lane in budget at both corners
   latency                        8.89 ns slow, 8.71 ns fast  met
   flat timing, func slow         -836.6 setup / -361.3 hold  MISSED

The flat session's worst paths are scan data paths inside the ports, timed
in func, and ``core_rst_n`` into the reset synchronizers; the ports' own
views do not carry those paths, and the cause was not followed further.

After run ci9 one check was added to ``reset_rx``: the sibling fails every
fourth training flit while port 0's receive side is reset sixteen times at
both bit-time parities, and port 0 must never align (specification, Port
receive: four good training flits in a row). A framer whose good-flit run
survives a reset fails it (``CRC_ERRORS`` reads 3, expected 0, in a scratch
copy of the RTL). Whether it catches the framer survivor in the form that
sign-off draws was not measured. The other survivors have no new check: the
count crossings' bases (one in the top's draw, one in the port's) show only
across a hold, which comes only with a reset that also retrains the link
and rebases the counts, so they may not be visible at the pins at all.

Not run
-------

A whole sign-off of the port in one run (its checks ran in three partial
runs); the top's whole sign-off and its IR drop. The idle-clock counter case fails
on the frozen RTL only in the four-state simulator, because Verilator starts
every flop at zero. The ``B = 16`` case runs only in the four-state
simulator (``make sim-b16``, in CI's bench step of the top), outside
sign-off's bench and its mutants; it read 0.250 vectors a cycle in run ci9.
