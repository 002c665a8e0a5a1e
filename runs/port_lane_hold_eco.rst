Port: transmit lane hold by flavour steps on the routed layout
==============================================================

Each of the port's 64 transmit lanes leaves through two launch flops, an
XOR and a pin buffer, and is timed at its pin against ``tx_fclk``
(Temari-D2D specification, section Lane launch). The window cannot close at
5% OCV (Temari-D2D design review, row 8), so every lane misses both setup and
hold at SS. The sum of a lane's setup and hold slack is about -55 ps there on
the layout of run ci11, and where a lane falls inside that deficit follows
its own arrival. Lanes 24 to 39, whose launch flops hang on leaves 3 and 4
of the transmit branch, arrive earliest: their setup is the best and their
hold the worst at both SS and FF.

Run eco1 ran the new stage after detailed routing, then fill and the final
stage, at 6 threads on the routed port of commit ``92024b8``, whose layout is
that of run ci11. Sign-off slack on that build before the stage read exactly
the figures of run so7. The earlier stages were not run again.

Fix
---

The stage times each lane on extracted wires at the slow and fast corners
and, for each lane whose hold slack is below its setup slack at some corner,
tries the pin buffer and then the XOR one flavour slower. A step is kept only
if the lane's setup slack at each corner stays 0.3 ps above the worst lane's
before the edit, so the worst setup cannot move. A flavour swap keeps the
footprint and pins, and the routed wires stay as they were. The swapped
cells are held, and ``swapMaster`` refuses a held cell (ODB-0368), so the
hold is lifted for the swap alone.

Trial swaps on the route of run ci11, in sessions of one corner each on
lanes 24 to 39, gave these steps from SLVT to LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pin buffer ``BUFx2``
     - -3.8 ps
     - +3.3 to +3.4 ps
     - -1.3 to -1.4 ps
     - +1.1 to +1.2 ps
   * - XOR ``XOR2x2``
     - -6.9 to -7.0 ps
     - +4.4 to +4.5 ps
     - -2.3 ps
     - +1.6 ps
   * - leaf ``BUFx8`` (8 lanes)
     - -6.6 to -6.8 ps
     - +5.4 to +5.6 ps
     - -2.5 to -2.6 ps
     - +2.1 to +2.2 ps

Only the pin buffer fits the setup room of the early lanes, which is 4.7 ps
at most at SS. A leaf step would take every lane of the leaf past the worst
setup (to -31.3 to -33.0 ps at SS in the stage's timing, against -29.4 ps),
so the stage leaves the leaves alone. It stepped six buffers:

.. code-block:: text

   lane eco: worst setup at the slow corner -29.4 ps, bound -29.1 ps
   lane eco: worst setup at the fast corner -16.1 ps, bound -15.8 ps
   lane eco: tx_lane[26] buffer output6434 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -24.7/-29.7 fast -11.9/-1.0 -> slow -28.5/-26.3 fast -13.3/0.1
   lane eco: tx_lane[27] buffer output6435 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -24.9/-29.6 fast -11.1/-1.7 -> slow -28.7/-26.2 fast -12.5/-0.5
   lane eco: tx_lane[30] buffer output6439 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -25.0/-29.5 fast -12.0/-1.0 -> slow -28.8/-26.2 fast -13.3/0.2
   lane eco: tx_lane[24] buffer output6432 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -25.1/-29.3 fast -12.1/-0.9 -> slow -29.0/-26.0 fast -13.5/0.3
   lane eco: tx_lane[25] buffer output6433 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -25.2/-29.3 fast -12.0/-0.9 -> slow -29.0/-25.9 fast -13.4/0.2
   lane eco: tx_lane[35] buffer output6444 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, setup/hold slow -25.2/-29.2 fast -12.3/-0.7 -> slow -29.1/-25.8 fast -13.6/0.5
   lane eco: 6 cells stepped

The routed DEF differs from that of detailed routing in these six masters
alone, and the router's check finds no violation.

The stage's figures are not sign-off's. On the layout of run ci11 sign-off
read each lane's setup 1.3 to 2.1 ps worse at SS than the flow's corner
reports, and its hold 1.2 to 1.9 ps better. On lane 57, the worst, the
setup differed by 1.8 ps, so no lane differed by more than 0.3 ps beyond it,
which the room of 0.3 ps covers.

Sign-off
--------

Slack alone (``signoff run --only slack``), before on the layout of run ci11
and after on that of run eco1:

.. code-block:: text

   before  fail output_hold/func/SS: -0.028096 ns (at least 0), u_link.g_lane[30].u_launch.rise_q$_DFF_P_/QN to tx_lane[30]; 64 of 699 endpoints miss
           fail output_hold/func/FF: -0.00077 ns (at least 0), u_link.g_lane[27].u_launch.fall_q$_DFF_N_/QN to tx_lane[27]; 7 of 699 endpoints miss
   after   fail output_hold/func/SS: -0.027516 ns (at least 0), u_link.g_lane[37].u_launch.rise_q$_DFF_P_/QN to tx_lane[37]; 64 of 699 endpoints miss
           fail output_hold/func/FF: -0.000253 ns (at least 0), u_link.g_lane[28].u_launch.fall_q$_DFF_N_/QN to tx_lane[28]; 2 of 699 endpoints miss

.. list-table::
   :header-rows: 1

   * - Item
     - r4
     - ci11
     - eco1
   * - output setup, SS
     - -32.2 ps
     - -31.2 ps (lane 57)
     - -31.2 ps (lane 57)
   * - output hold, SS
     - -28.0 ps
     - -28.1 ps (lane 30)
     - -27.5 ps (lane 37)
   * - output setup, TT
     -
     - -21.1 ps
     - -21.1 ps
   * - output hold, TT
     -
     - -7.6 ps
     - -7.1 ps
   * - output setup, FF
     - -17.7 ps
     - -17.2 ps (lane 57)
     - -17.2 ps (lane 57)
   * - output hold, FF
     - -0.5 ps
     - -0.8 ps, 7 endpoints
     - -0.3 ps (lane 28), 2 endpoints

Every other slack item passes in both modes, as before. The lanes with the
worst hold now (28, 32, 36 and 37, -27.4 to -27.5 ps at SS) read -27.1 to
-27.3 ps of setup at SS. A buffer step would bring lanes 28 and 37 to within
0.1 ps of the worst setup in the stage's timing, which the room does not
allow, and lanes 32 and 36 past it. With no room at all the worst hold at SS
would gain 0.1 ps at most, since lane 32 would still read -27.4 ps. The
window of review row 8 stays open.

Slack, clocks, electrical, LVS and DRC ran on the layout of run eco1 in one
run at 6 threads:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 249 s
   PASS  electrical   13 of 13 items passed, 511 s
   OPEN  slack        24 of 30 items passed, 516 s
   PASS  drc          3 of 3 items passed, 1271 s
         note: the deck ran on 50 of the die's 250 windows; --seed draws others
         note: 32001 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  clocks       31 of 31 items passed, 2996 s

Not run
-------

The port's timing views were not written again from the new final stage, so
a top built now would still read the lanes of run ci11. Of sign-off only
slack, clocks, electrical, LVS and DRC were run on this layout, and DRC
covered 50 of the 250 windows. The top was not laid out again.
