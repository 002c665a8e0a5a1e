One port's rate at B = 16 for vectors with a data flit
========================================================

At ``B = 16`` a port alone took vectors of one flit every four cycles, but
vectors with a data flit far below its link's rate. The bench run
``port_rate`` offers four shapes of vector to port 0 alone, with the other
links held in TRAIN, and measures vectors accepted a cycle over 2 us after
0.5 us of warm-up. Its bound is the lower of ``B/64`` and the link's rate
for the vectors accepted in the window (a flit every 1.6 ns, flits counted by
the specification's formula on the masked bitmap), and it fails below 0.96 of
the bound.

Cause
-----

A vector's start flit waited until the last data flit of the vector before
it had left the packer (``start_valid`` needs ``engine_done``, which lags a
cycle, and an idle builder), and the vector's last chunk waited for its
start flit, because the start flit's fields were read at the head of the
input buffer. At ``B = 16`` a vector is four chunks, fewer cycles than the
packer's pipeline from a chunk's take to its data flit, so each vector behind
one with a data flit lost about two cycles. At ``B = 8`` the eight chunks hid
the wait.

Fix
---

The start flit's fields are read through a vector slot pointer of their own
in the input buffer, which moves on as each start flit goes, so the head can
leave a vector whose start flit is still due. The last chunk goes ahead of
the start flit only when every flit ahead of that start flit leaves the
packer by the end of the cycle, and the start flit then follows within two
cycles, before the beat credit of the last beat can bring a new vector into
the slot (at least three cycles through the port's own registers). The
packer holds up to two due start flits. Assertions check that the start
flit goes the cycle after its vector's chunks are all taken, that no chunk
of the vector behind reaches the write stage first, and that no vector slot
of the input buffer is written again while its start flit is owed.

Figures
-------

``make LEVEL=temari_d2d sim-b16 TEST=port_rate`` on commit ``06b0b18`` and
on the fix, vectors a cycle:

.. list-table::
   :header-rows: 1

   * - Shape
     - Before
     - After
     - Bound
   * - (a) 0 to 4 containers in beat 0, one flit
     - 0.2502
     - 0.2502
     - 0.2500
   * - (b) 1 to 6 containers in beats 1 to 3, two flits
     - 0.1598 (fails)
     - 0.2215
     - 0.2216
   * - (c) 7 to 12 containers in beats 1 to 3, three flits
     - 0.1371 (fails)
     - 0.1478
     - 0.1477
   * - (d) 0 to 6 containers anywhere, 1.81 flits
     - 0.1740 (fails)
     - 0.2456
     - 0.2453

After the fix link 0 carries vector flits in every flit time of shapes (b)
to (d). At ``B = 8`` the figures do not change: ``port_rate`` 0.1247 to
0.1251 against 0.125, ``lowfill`` 0.501 vectors a cycle and one port 0.125,
``workload`` link use 100% and ``latency`` 8,301 ps. All 18 bench runs pass at
``B = 8`` and at ``B = 16``. Synthesis of the port at ``B = 8`` gives 66,386
cells and 29,612 registers (66,531 and 29,611 before).

What is open
------------

* At ``B`` = 9 to 15 a port still takes a vector every eight cycles, before
  and after the fix, because the packer splits each beat into two chunks
  whenever ``B`` is below 16. ``port_rate`` at ``B = 12`` fails against its
  bound of 0.1875. Chunks that span beats would mend it, and are not built.
  The item is listed in ``signoff/pending``.
* Sign-off's mutant draw builds the port at ``B = 8`` only. Mutant 102
  inverts ``emitted == entry_total`` in the test that lets the last chunk go
  ahead of its start flit, and survives, because no run at ``B = 8`` reaches
  a last chunk with its start flit due (0 such cycles counted in
  ``workload``, ``lowfill``, ``backpressure``, ``idle_gap``, ``outage`` and
  ``port_rate``). ``port_rate`` at ``B = 16`` catches it: the packer's
  assertions fail and shape (d) drops to 0.2215. The port's draw catches 27
  of 30 mutants and 17 of 20 in control logic.
* The four shapes were run with one seed.
