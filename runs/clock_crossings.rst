Clock crossings of the port and the top
======================================

The port's first whole sign-off run, on its routed layout under
``build/portpd``, found 18,095 crossings with no ``[[crossing]]`` entry. Both
sign-off configurations now list every crossing by the scheme that the RTL
builds: a synchronizer wrapper (``u_sync_*``), a Gray-coded dual-clock FIFO,
or a request and acknowledge handshake. The crossings check passes at both
levels. No crossing outside these schemes was found.

Transmit lanes
--------------

128 of the port's crossings (and 256 at the top) were the lane flops of
``tx_clk`` into the forwarded clock, which is generated from ``tx_clk90``.
Both clocks come from one PLL at a fixed phase (integration manual, Clocks),
so both configurations declare them related, and sign-off leaves these paths
to timing:

.. code-block:: toml

   related_clocks = [["tx_clk", "tx_clk90"]]

Entries
-------

Resets are listed for the functional mode only. Sign-off searches no other
mode, because the shift mode only shifts the chains. An entry of scheme
``other`` for the shift mode therefore failed:

.. code-block:: text

   fail other/core_rst_n: core_rst_n, tx_rst_n, rx_rst_n, ring_rst_n, u_core_reset.stage and 4 more:
        matches no crossing that an earlier entry has not taken

A capture mode, if one is added, needs reset entries of its own.

At the top, the ports are hard blocks, and the reset scheme rejects their
reset pins (``core_rst_n reaches u_port0.core_rst_n, which is no
flip-flop``). These pins are listed as ``other``, because the port's own check
verifies the synchronizers behind them. The top's scan inputs reach the
ports' ``scan_in`` pins, whose arcs in the port's view have no ``scan_en``
condition. In the routed port netlist, each ``scan_in`` bit drives exactly
one scan input of a scan flop, through buffers, and the port's own check
holds those multiplexers and finds no crossing from them.

.. list-table:: Port, routed layout
   :header-rows: 1

   * - Scheme
     - Entries
     - Crossings
     - Contents
   * - reset
     - 4
     - 5
     - the five reset synchronizers
   * - synchroniser
     - 9
     - 104
     - Gray-coded FIFO pointers, the reset handshake states, request and
       acknowledge toggles, Gray-coded link counts (three stages into
       ``core_clk``), link state and levels, the ring node number
   * - qualified
     - 5
     - 17,858
     - both buffers' storage, the ring node's request fields and result,
       the payload and report handshake data

.. list-table:: Top, placed layout with the routed port's views
   :header-rows: 1

   * - Scheme
     - Entries
     - Crossings
     - Contents
   * - reset
     - 2
     - 2
     - the top's ``core_clk`` and ``ring_clk`` reset synchronizers
   * - other
     - 8
     - 48
     - the ports' reset pins (16), the ports' scan inputs (32)
   * - synchroniser
     - 1
     - 6
     - the top ring node's toggles and reset handshake states
   * - qualified
     - 2
     - 1,082
     - the top ring node's request fields and result

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and layout
     - Before
     - After
   * - port, routed (``build/portpd``)
     - FAIL, 18,095 unlisted
     - PASS, 20 of 20 items, 17,967 crossings
   * - port, placed from the working tree's RTL
     - not run
     - PASS, 20 of 20 items, 15,922 crossings
   * - top, placed (``build/toprtl``, 15:33)
     - FAIL, 1,394 unlisted
     - PASS, 15 of 15 items, 1,138 crossings

The routed port is older than the working tree's RTL in eleven files. A
placed port from the working tree's RTL was therefore checked too. Its
entries matched the same registers, and only the bit counts differed: the
extractor's flit register takes 4,608 storage bits instead of 6,656, and the
port registers' ``access_error`` has 16 address bits instead of 13. The top
has no routed layout yet. Its placed DEF came from a synthesis that is older
than the working tree's ring node, restart and steering RTL.

Weaknesses
----------

The check judges structure only. The following three cases pass it, but the
RTL has to be read to see them. Each one also samples a value while the
value can change:

* ``u_registers`` of the top (``temari_top_registers``) loads
  ``request_write``, ``request_index`` and ``request_data`` from the ring
  node's request fields in every idle cycle, and not only when ``start`` is
  true. When the ring side writes the fields, these flops can go metastable.
  They are loaded again on the ``start`` edge, at least three core cycles
  later, and no reader uses them before that, so no wrong value is used.
  Loading them on ``start`` gives the same values wherever they are read.
* The port's extractor (``flit``, ``count_bitmap``, ``is_start``,
  ``is_data``, ``hits_start``) and serializer (``staged``) take the buffer
  word at the read pointer whenever their register is free, also while the
  buffer is empty. The writer can be writing that entry at the same moment.
  The word is then marked invalid and dropped.
* ``node_id_core`` changes from 1 to 1 + ``cr_port_id`` when a core reset
  ends. For ports 1 and 3 two bits change at once, so for one ring cycle the
  ring side can see a wrong node number.

Not covered
-----------

* Gray coding, pulse widths, data stability and reconvergence, which are
  left to the bench.
* The shift mode, at either level.
* The ``other`` entries, which are taken on their reasons.
