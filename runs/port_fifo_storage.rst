Dual-clock FIFO storage as one register per entry
=================================================

The port's whole sign-off run stopped in its rtl check, because the reader
found the storage of ``temari_fifo_async`` as one memory with several write
clocks and left it unmapped (``$mem_v2`` in ``u_rxbuf.storage``). Each entry
was written through its own clock gate into one unpacked array, so the
reader saw 32 write ports on 32 gated clocks. Verilator's lint reported the
same structure:

.. code-block:: text

   %Warning-MULTIDRIVEN: rtl/common/temari_fifo_async.sv:26:21: Signal has multiple
       driving blocks with different clocking: 'temari_port.u_txbuf.storage'

Fix
---

Each entry is now a register of its own, declared inside the generate loop
and written by its own ``always_ff`` on its own gated clock. The entries are
gathered into a packed array for the read multiplexer. The write enable, the
clock gates, the read path and the reset handshake are unchanged. The
crossing entries of the two buffers' words now name ``g_entry*.word``.

Runs
----

The port was synthesized from the working tree of commit ``e2e2e70`` with
the new FIFO, under ``build/portrtl3``. A DEF written from that netlist,
without placement, stood in for the final layout in a copy of the sign-off
configuration, and the rtl and crossings checks were run on it.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1006 s
         28653 of 28938 registers' next states proved equal to the RTL
         0 differences from the RTL in 64 random runs of 20000 cycles
         not a full proof: 285 of 87262 compare points rest on 20000 random cycles

   qualified/u_txbuf.g_entry*.word   pass  8256 crossings
   qualified/u_rxbuf.g_entry*.word   pass  6848 crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - rtl check
     - error, storage left as ``$mem_v2``
     - pass, 6 of 6 items
   * - synthesized cells, registers
     - 63,844, 28,875
     - 63,844, 28,875
   * - lint, multiple-driver warnings
     - 2
     - 0
   * - testbench, 12 runs at the port and at the top
     - pass (CI of ``988ef41``)
     - pass

The points left to random cycles are CRC registers and rank tables
(``u_builder.first_crc``, ``u_extract.vector_ranks``, ``u_input.g_info`` and
the framer's CRC), none of them in the FIFOs.

The testbench ran through the sign-off command (``--only design,bench``) at
both levels on commit ``e2e2e70`` with only this change applied, and passed
every run.

What failed or went unchecked
-----------------------------

The crossings check on the synthesized netlist failed one item, the reset
inputs in mode ``shift``. That netlist has no scan multiplexers, which in the
routed port hold these paths, so the item does not judge the FIFO. The rtl
check ran on the synthesized netlist, not on a routed one, so the port's
whole sign-off still waits for the next layout.
