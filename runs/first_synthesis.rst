First synthesis of both levels
==============================

The port and the top were synthesized at full size from the RTL as it stood
on 2026-12-21 (files hashed together: ``96a9f61b8048``), with the clock of
709 ps, the slow corner (SS, 0.63 V, 100 C), LVT, RVT and SLVT cells, clock
gates on ICGx1 and the functional constraints. The top holds the ports as
black boxes. The run made the figures that set ``B``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - ``B``
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - Synthesis estimate of the clock
   * - port
     - 16
     - 64,428
     - 26,989
     - 3,151
     - 12,667
     - missed by 289 ps
   * - port
     - 8
     - 61,820
     - 26,533
     - 3,094
     - 12,256
     - missed by 269 ps
   * - top
     - (none)
     - 68,265
     - 28,452
     - 375
     - 38,513 (26,663 of it memories)
     - missed by 24 ps

.. list-table:: Four ports and the top
   :header-rows: 1

   * - ``B``
     - Cells
     - Against 310,000
   * - 16
     - 325,977
     - 5.2 % over
   * - 8
     - 315,545
     - 1.8 % over

``B`` = 8 brings the total nearest the target, so the port's RTL now sets
``B`` = 8 as its default, and every later run builds the port with it. It
takes only 4 % off a port, not the third that the plan expected, because the
port's size is set by its storage: the transmit and receive buffers (32
flits of 256 bits each) and the input buffer hold about 21,000 of the 27,000
registers, against the 15,000 registers that the plan gave the whole port.
The top likewise has 28,452 registers against the 14,000 planned.

The smaller ``B`` costs throughput at low fill. At ``B`` = 8 each port packs
a beat as two chunks of eight containers, and the four ports rather than the
top then set the ingress rate. On RTL ``8098f9442e7b`` (run ci3 of the
first CI record) the testbench's low-fill run took 0.386 vectors per cycle
at ``B`` = 8, against 0.496 at ``B`` = 16 on the same RTL and the 0.45 that
the run asks for, so that run fails at ``B`` = 8 and stands in the pending
list with its figure.

Outlines from these areas
-------------------------

The floorplan stage sizes each level from the synthesized area, with every
flop counted as its scan twin. The port comes out at 242.2 x 94.5 um of core
at 64 % (the plan had 200 x 78 um). Four such ports, 10 um apart, and the
40 um keep-out make the top 1,069.6 x 209.0 um of die at 61.9 %, 5.1 to 1
(the plan had 890 x 178 um). The width is set by the row of ports and the
height by the utilization.

Clock gating
------------

The first run of this series (an earlier RTL) gave 104,817 cells a port, with
no clock gate at all (the lines of each run are in
``tools/excerpts/first_runs.txt``). The synthesis script had
held the scan flops' longer setup as a path margin on every register, and
synthesis keeps the enable multiplexer of every register that a timing
exception covers. With the allowance given as a 2.5 % derate on register
paths instead (18 ps of a 709 ps path), 3,151 gates took the enables of
24,687 register bits and the port fell to 64,428 cells. A small block with
one 64-bit enable showed the same: 8 gates with the derate, none with the
margin.

Equivalence
-----------

The netlists were held against the RTL of the run with the equivalence
checker, the scan enable low and the clock gates read as enables. The port's
synthesized netlist is equivalent (67 s at 4 threads), and so are the placed,
scan-stitched netlists of both levels (port 68 s at 4 threads, top 43 s at 8
threads, in the placement records' runs).

A top netlist made from later RTL was once held against this RTL by mistake
and failed at the write enable of the entry bitmaps' memory in frame 12,
after 16 minutes. The trial runs had read the RTL from the working tree,
which changed under them. The flow's own runs and CI read one checkout, and
the proof takes its reference from the same files as synthesis.

Not yet checked
---------------

The counts rest on RTL that was still being written; the synthesis estimate
misses the clock at both levels (the port's worst paths are listed in the
placement record).
