Port: whole sign-off of the final layout
========================================

The whole sign-off ran on the port of run r4 (the RTL of tag
``rtl-freeze``, pin buffers, the receive tree of ``runs/port_receive_tree.rst``)
at 4 threads, beside CI and other jobs. The checks that finished:

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid, lvs, crossings,
         equiv, electrical, parasitics, corners, coverage, power, routing,
         bench, ir, rtl, exceptions, constrained, sdc
   OPEN  slack        24 of 30 items passed, 2952 s
         fail output_setup/func/SS: -0.032226 ns (at least 0), ... to tx_lane[14]; 64 of 707 endpoints miss
         fail output_hold/func/SS: -0.027953 ns (at least 0), ... to tx_lane[27]; 64 of 699 endpoints miss
         fail output_setup/func/FF: -0.017697 ns (at least 0), ... to tx_lane[8]; 64 of 707 endpoints miss
         fail output_hold/func/FF: -0.000523 ns (at least 0), ... to tx_lane[27]; 6 of 699 endpoints miss
   FAIL  clocks       31 of 32 items passed
         fail pending/*: nothing fails under the pending row temari_port:clocks: remove the row

Slack misses only on the transmit lanes, the transmit window of review row
8. The clocks check now passes its port-skew items: in run r3 the receive
capture flops stood 100.6 ps from the mean arrival of ``rx_fclk`` at SS
against 40 ps, and the rebuilt receive tree puts them within that bound. The
pending row for it was removed. Electrical passes with a buffer on every
switching pin (168 unbuffered ports in the first whole run).

Before this run, the run on r3 failed its gate-level check on every run:
the design's assertions fired at time 0, before the reset synchronizers had
asserted their resets, and then ``out_*`` carried the flops' power-up
values. The testbench now switches assertions off for the first 10 ns and
takes no vector before the first core reset has gone in; the gate-level
check alone then passed all 24 runs on r3's netlists.

DRC passed later in the same run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6651 s
         note: the deck ran on 50 of the die's 250 windows; --seed draws others
         note: 31036 markers lie in 12 rules that stock blocks break too, and are not judged
   OPEN  gatesim      12 of 24 items passed, 6789 s
         fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL, after: ERROR 0.722 ns:
              a vector left that the sibling never sent (profile 100, err 1)

The run started before the testbench's second fix, so its gate-level runs
on the synthesized netlist still took the power-up ``out_*`` as a vector;
those on the final netlist passed. The gate-level check alone, with both
fixes, passed all 24 runs on the netlists of r3. DRC covers 50 of 250
windows, as sign-off draws them. The mutant check of this run had not
finished when this record was written.
