Both levels laid out with the packer's rate fix and the receive tree mend
=========================================================================

The packer's fix for one port's rate at ``B = 16`` (``port_packer_rate.rst``)
changes the port's RTL, and the receive tree mend (``port_receive_spread.rst``)
its clock tree, so both levels were laid out again in CI on clean clones.

Run ci10: the packer's fix and the first tree mend
--------------------------------------------------

CI on a clean clone of commit ``8d1d50f`` failed 3 of 17 steps in 75.4 min:
the slack gates of both levels, whose pending rows still held the figures of
run ci9, and the port's equivalence check:

.. code-block:: text

   [ERROR STA-1640] cannot read build/temari_port/reports/6_final_slow_func.spef
   ci: temari_port equiv: FAIL in   1.4 min
   ci: temari_port check: PASS in   4.9 min

The port's flow step ended at detailed routing, and the floorplan check and
the equivalence check both read the final stage, so both built fill and the
final stage at once in one folder, and one replaced the other's parasitics.
The port's flow now ends at the final stage (commit ``5607a28``), so both
checks find it up to date.

On the port placed from the new RTL the receive tree spread 32.4 ps at the
slow corner and 24.3 ps at the fast corner: the capture branch stopped a
delay cell short of the rest of the tree. The balance now adds capture cells
by their measured delay and reads each register at its triggering edge
(runs rx6 to rx9).

Run ci11: the layout of record
------------------------------

CI on a clean clone of commit ``3cb18f3``, with the flows at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ci9
     - ci11
   * - port cells at synthesis
     - 66,531
     - 66,386
   * - port ``core_clk`` setup, slow
     - +17.2 ps
     - +49.4 ps
   * - port transmit lanes setup / hold, slow (flow)
     - -33.1 / -28.4 ps
     - -29.4 / -29.7 ps
   * - port transmit lanes setup / hold, fast (flow)
     - -16.6 / +0.1 ps
     - -16.1 / -1.7 ps
   * - port ``rx_fclk`` insertion and spread, slow
     - 165.0 / 50.7 ps
     - 131.1 / 17.3 ps
   * - port ``rx_fclk`` insertion and spread, fast
     - 103.5 / 37.3 ps
     - 82.1 / 15.7 ps
   * - port receive setup / hold margin, slow
     - 86.9 / 58.3 ps
     - 86.1 / 58.3 ps

Every CI step but the two slack gates passed, in 72.5 min on 14 cores; the
gates failed on the figures below, which the pending list did not yet hold.
With the rows of run ci11 the gate passes at both levels on that run's
reports:

.. code-block:: text

   temari_port: setup and hold of 48 items read, 4 negative, each within its listed figure
   temari_d2d: setup and hold of 76 items read, 42 negative, each within its listed figure

The transmit lanes of the port moved with the new placement: setup is
3.7 ps better at the slow corner, hold 1.3 ps worse, and 7 lanes now miss
hold by up to 1.7 ps at the fast corner, all the transmit window of review
row 8.

The port's sign-off
-------------------

On the layout of run ci11, one partial run took every check but CI's bench
group (``--only`` with size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and gatesim, 4
cores, 132 min):

.. code-block:: text

   PASS  crossings    21 of 21 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        24 of 30 items passed
         fail output_setup/func/SS: -0.031239 ns, u_link.g_lane[57].u_launch.rise_q to tx_lane[57]
         fail output_hold/func/SS: -0.028096 ns, u_link.g_lane[30].u_launch.rise_q to tx_lane[30]
         fail output_hold/func/FF: -0.00077 ns, u_link.g_lane[27].u_launch.fall_q to tx_lane[27]; 7 of 699 endpoints miss
   PASS  clocks       31 of 31 items passed
   PASS  drc          3 of 3 items passed (50 of the die's 250 windows)
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PARTIAL temari_port (not signed off): 20 passed; open: slack; not applicable: macros, antenna

Slack fails only on the 64 transmit lanes, at every corner (-21.1 ps setup
and -7.6 ps hold at TT, -17.2 ps setup at FF). The bench group passed in CI's
bench step of the same commit. The checks frozen, rebuilt, levels, goals,
faults and record run only in a whole sign-off, which was not run.

The top
-------

The top's RTL and flow did not change, but it was placed and its trees built
again on the new port views:

.. list-table::
   :header-rows: 1

   * - Figure (flow, after detailed routing)
     - ci9
     - ci11
   * - ``core_clk`` setup, slow / fast
     - -315.7 / -36.5 ps
     - -311.1 / -38.3 ps
   * - ``core_clk`` hold at a reassembly macro data pin, fast
     - -43.7 ps
     - -61.5 ps
   * - ring request crossing, one-period bound (group path)
     - met
     - -141.1 ps
   * - transmit lanes at port 0, setup / hold, slow
     - -80.2 / -83.9 ps
     - -49.2 / -116.9 ps
   * - global route over the reserved share after repair
     - 310 tracks
     - 151 tracks
   * - router violations
     - 0
     - 0

The ring crossing's path runs through eight ``BUFx2`` and two ``HB4xp67``
that hold repair put on the request fields' nets; which other endpoint the
repair served was not traced.

Die targets
-----------

``make LEVEL=temari_d2d targets`` on the route of run ci11 and its final
stage, built from it outside CI:

.. code-block:: text

   core_clk insertion               622.3 ps  under 650        met
   core_clk skew, hierarchy          67.9 ps  under 120        met
   tx_clk / tx_clk90 insertion      473.1 / 501.5 ps under 380  MISSED (slow)
   launch against forwarding         60.6 ps at port 0 (slow)   MISSED at ports 0 to 2
   rxP_fclk insertion, spread       155.8 / 17.4 ps             met
   interface, slow                  greatest skew 239.1 to 261.6 ps (165 to 235), MISSED at every port
   interface, fast                  ports 0 and 1 MISSED, ports 2 and 3 met
   latency                          8.88 ns slow, 8.70 ns fast  met
   flat timing, func slow           -823.3 setup / -344.6 hold  MISSED

The receive clocks now meet their targets at the die. The transmit clocks
came out worse than in run ci9 (23.2 ps launch match at worst, ports 2 and 3
of the interface table in budget), although the trunks are fixed chains of
the same cells on the same top RTL. At port 0 the forwarding flop sees
``tx_clk90`` at 458.4 ps on its rising edge and 501.5 ps on its falling edge
(432.2 and 470.8 ps in run ci9), and the latest ``tx_clk`` sink is a scan
lockup latch at 473.1 ps (509.9 ps in run ci9). Where the change comes from
(the trunks' routed wires, the ports' own trees behind their pins, or the
loads on the taps) was not traced.

Mutants and coverage
--------------------

CI's bench step: top 27 of 30 and 16 of 20, port 27 of 30 and 17 of 20;
lines and branches 98.7% and 98.8% at the top, 98.0% and 98.6% in the port.
The survivors, each of which wants a better test:

.. code-block:: text

   top  compact_select take_upper stuck 1; port 3 core reset stage stuck 1 (propose);
        reassembly_cross last_source inverted; txbuf read_hold stuck 1;
        u_cross_left enter_hold stuck 0; link_receive peer_release condition inverted;
        down station 3 take_first stuck 1
   port link_control core reset stage stuck 1 (silent_count); expand filled[7] stuck 1;
        u_cross_returned base[4] stuck 1; extract is_data stuck 1;
        packer flits_leaving 'emitted == entry_total' inverted; link_control open_seen stuck 1

The packer's survivor is caught by ``port_rate`` at ``B = 16``, which
sign-off's draw does not build (``port_packer_rate.rst``). The framer's
survivor of run ci9 is no longer drawn.

Not run
-------

The top's whole sign-off, a whole sign-off of the port in one run, and the
port's DRC on the other 200 windows. Run ci11's slack rows were written
after the run, so CI on the landed commit is the first run whose gates read
them; the flows repeat exactly at 8 threads (run ci9's record), so its
figures are expected to match.
