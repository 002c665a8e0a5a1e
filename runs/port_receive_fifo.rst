Receive buffer on core_clk behind an eight-flit FIFO
====================================================

The routed port of r1 missed both receive tree targets, 195.4 ps of insertion
against 180 ps and 130.3 ps of spread against 25 ps, because the 32-flit
receive buffer was the dual-clock FIFO itself, so its storage sat on
``rx_fclk`` behind 32 clock gates. The capture flops alone were within 6 ps
of each other.

Change
------

The receive clock domain now ends at the write side of a dual-clock FIFO of
eight flits (``u_rxfifo``). In the core domain the extractor moves each flit
from the FIFO into a buffer of 24 flits as soon as the buffer has room, and
takes the flits from there. The FIFO and the buffer hold the 32 flits of
credit together, so the credit arithmetic is unchanged: a vector flit is
finished when the extractor takes it from the buffer. The extractor keeps a
Gray-coded count of those flits (``u_extract.left_gray``), which a two-stage
synchronizer brings into ``rx_fclk``, where the finished count adds its steps
as it added the FIFO's freed entries before. The FIFO keeps the header's
kind, sequence and profile or index fields and slots 1 to 6 (210 bits),
because the count fields and the CRC are used on ``rx_fclk`` only.

Sizing
------

The writer sees an entry free again about 5.3 ns after writing it: up to
three ``core_clk`` edges for the write pointer's synchronizer and the move
(2.1 ns), and up to three ``rx_fclk`` edges for the read pointer's
synchronizer and its register (3.2 ns). At one flit every 1.6 ns that holds
four entries at most, so eight entries leave four. A buffer of 23 entries
behind the FIFO was tried in the unit testbench below and refused flits that
the credit had admitted, so the FIFO and the buffer must hold the whole
credit between them.

The credit round trip becomes about 25 ns, 16 flit times, and the 32 flits
keep the link busy with a margin of 2.0 (before: 21 ns, 13 flit times and
2.4, a sum that had left out the return of the read pointer into
``rx_fclk``).

Results
-------

Synthesis of the same working tree (``build/portrtl3``, four threads), with
and without the change. The clock pins are counted by tracing ``rx_fclk``
through the netlist's clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rx_fclk`` registers
     - 7,467 (6,720 in the buffer)
     - 2,433 (1,680 in the FIFO)
   * - ``rx_fclk`` clock gates
     - 33
     - 9
   * - cells
     - 63,842
     - 63,966
   * - registers
     - 28,878
     - 28,893
   * - cell area
     - 12,546.2 um2
     - 12,564.8 um2

The port grows by 124 cells, 0.2%, for the second set of pointers, the
credit count's synchronizer and a 24-entry read multiplexer. Variants with a
one-hot read select or a 209-bit word came out between 63,937 and 64,116
cells, so the figure moves by about 100 cells with the coding alone.

An assertion in the port checks on ``rx_fclk`` that the FIFO refuses a
write only while its reset handshake holds it. The testbench passed all 12
runs at the port and at the top with it, through the sign-off command on
commit ``e2e2e70`` with only this change and the FIFO storage change applied.
With the buffer cut to 16 entries the assertion failed in 10 of the 12 runs:

.. code-block:: text

   FAIL  bench        9 of 19 items passed, 106 s
         fail run/test=workload: %Error: temari_port.sv:564: Assertion failed in temari_tb.dut.u_port3

The sign-off command's rtl check passed on the synthesized netlist (6 of 6
items, 28,670 of 28,956 registers proved, no difference in 64 random runs).
Its crossings check counts each of the FIFO's 1,680 word bits into each of
the 24 buffer entries, so the port now shows 49,396 crossings instead of
15,922:

.. code-block:: text

   qualified/u_rxfifo.g_entry*.word     pass  40320 crossings
   synchroniser/u_extract.left_gray     pass  6 crossings

The unit testbench (FIFO, extractor and the count's synchronizer) sends
one-flit vectors at up to one flit every two ``rx_fclk`` cycles under a
32-flit credit whose return is delayed by 2 to 60 cycles, with random
back-pressure from the expansion. It checks every command's sequence number,
profile and slots, that no write is refused, a stall that fills the credit,
the drain when the link leaves OPEN, and a ``core_clk`` and an ``rx_fclk``
reset in mid-traffic. In the stall, 34 flits are outstanding: 24 in the
buffer, 8 in the FIFO, and two in the extractor's flit and command registers,
whose credit has returned.

.. code-block:: text

   flow: 7513 commands, most in the buffer 24, most in the fifo as the writer sees it 3
   stall: buffer 24, fifo 1, outstanding 34
   10349 commands checked, 0 refused writes, 0 errors

What failed or went unchecked
-----------------------------

No layout was run, so the receive tree's insertion and spread are not
measured yet. The crossings check fails its item for the reset inputs in mode
``shift`` on the synthesized netlist, which has no scan multiplexers. A
``core_clk`` reset clears the Gray count at once, which the receive side can
read as a false step in the two or three cycles before it stops counting;
the stamps that carry it are sent while the link leaves OPEN, and the unit
testbench does not check them.
