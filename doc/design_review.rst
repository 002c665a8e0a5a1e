Temari-D2D design review
========================

The plan was reviewed against the requirements alone, by reading and by
arithmetic, before design work began. The reviewers worked concrete cases
through it and reported only faults that they could show. A second review
took the plan with its first fixes, and a third took the changed plan that
the specification now describes. Each row gives the failing case, its
severity, the fix or the reason for none, and the testbench run or script
that covers it. Testbench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Counts stamped when a flit is built wait behind 8 to 11 queued flits,
       so the credit loop grows to about 35 ns against a buffer sized for
       20 ns, and each loaded link runs at 55 to 60%.
     - serious
     - The serializer stamps the counts as the flit leaves and completes the
       CRC by linearity.
     - ``test=workload`` (link use figure); link-protocol model
   * - 2
     - A flit that fails its CRC never enters the receive buffer, so its slot
       is never returned and after about 13 errors the link has no credit.
     - serious
     - The receiver finishes every flit it receives, failed and idle flits at
       once; only vector flits need credit.
     - ``test=lane_errors``; link-protocol model
   * - 3
     - A ``tx_rst_n`` moves the read pointer from 8 to 0 while the write side
       holds 13, and eight old flits are sent again with good CRCs.
     - serious
     - Every dual-clock FIFO and handshake crossing stops, clears and restarts
       both sides through a handshake, and stays empty until both sides are
       out of reset.
     - ``test=reset_tx`` and ``test=reset_rx`` (duplicate and stale vectors checked)
   * - 4
     - After a core reset the sibling restarts its window on the first
       RESTART, and an old flit still in another link's buffer completes the
       new entry 41 without ``out_err``.
     - serious
     - Restart is a handshake on each link; vector flits are dropped until the
       link opens; both dies restart windows and counters at the handshake.
     - link-protocol model; ``test=reset_core``
   * - 5
     - Port 2 holds vector 200 through a 2 us receive reset while the other
       links carry 256 more vectors, then delivers it into a later lap with a
       matching epoch.
     - serious
     - A port whose link leaves READY discards its transmit contents, returns
       the slots, and the top steers only to READY ports.
     - ``test=outage``
   * - 6
     - After a pause the head entry times out although it was never sent, and
       the window locks shut.
     - serious
     - The head timer runs only once a later sequence number has been seen;
       idle flits carry the sender's next sequence number.
     - ``test=idle_gap``; link-protocol model
   * - 7
     - A reset asserted just after edge k clears the ingress register at edge
       k+1 while the flop-driven ``in_ready`` is still high, so the vector is
       taken and lost.
     - serious
     - Ready outputs and FIFO not-full signals are gated by the domain's
       synchronized reset (see row 20 for the final form).
     - ``test=reset_core``, ``test=reset_tx``, ``test=reset_rx``, ``test=reset_ring`` (several phases with a transfer pending)
   * - 8
     - Data and forwarded clock come from unrelated roots, so 5% OCV falls on
       both whole paths, and after 24 ps of uncertainty the 35 ps window leaves
       11 ps, which a 110 ps path uses up.
     - serious
     - No fix within the requirements. Paths are short, equal and SLVT, setup
       and hold are centred, and each port's deficit is measured and listed.
     - sign-off slack on the transmit lanes at both corners; per-lane
       interface table
   * - 9
     - About 2,000 wires cross the line beside the middle gap against 1,300 to
       1,600 usable tracks.
     - serious
     - One down trunk per half feeding two stations, word buses per half with
       one shared bus each way, and a taller strip: about 1,400 wires against
       2,100 tracks.
     - first global route of the top with its congestion map
   * - 10
     - The core side had 8 stages (5.67 ns), giving about 10.2 ns of latency.
     - moderate
     - Mask map addressed at acceptance, steering chosen ahead, transmit
       buffer and dual-clock FIFO one structure, CRC completed at the
       serializer: about 9.6 ns.
     - ``test=latency``, plus post-layout insertion and pin path
   * - 11
     - With ``B`` = 8 and containers 6 to 15 valid, the start flit held two or
       four containers depending on timing, so the top and the receiver
       disagreed on the flit count.
     - moderate
     - The start flit holds ``min(4, popcount(bitmap[15:0]))`` containers, one
       formula everywhere.
     - flit counts checked by the testbench's sibling model against the
       formula; reference model tests
   * - 12
     - At 17 to 22 valid containers a shared cross bus needs 0.89 words per
       cycle against 0.78 free.
     - moderate
     - Words with no valid container are not written; the specification gives
       typical fill and the fill below which the top sets throughput.
     - ``test=workload`` and ``test=lowfill``
   * - 13
     - The top needs at least 13,700 flops, a port 15,600 um2, and the first
       die was 71% utilized.
     - moderate
     - Die re-estimated at 890 x 178 um; cell counts measured at the first
       synthesis and ``B`` set from the total.
     - first synthesis cell count; outline from measured areas at RTL freeze
   * - 14
     - ``out_ready`` to the reassembly read address takes 617 to 733 ps.
     - moderate
     - The head entry is read into a skid buffer regardless of ``out_ready``.
     - placed timing at the slow corner; ``test=backpressure``
   * - 15
     - RVT trunks give about 480 ps of transmit insertion to port 0 and 650
       to 700 ps of ``core_clk`` to port 3.
     - moderate
     - SLVT trunks with a non-default rule; a balanced branch for the
       ``in_*`` and ``out_*`` registers; receive trees under 150 ps.
     - clock-target script and sign-off clocks check at both levels
   * - 16
     - When a start flit is lost, neither the profile nor its default map is
       known at the head timeout.
     - moderate
     - A lost vector leaves with zero containers, a zero bitmap and profile
       zero unless its start flit arrived.
     - ``test=lane_errors``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - An ``rx0_rst_n`` of 32 ns drops 20 flits that the sender counted as
       sent, and after retraining the sent count stays 20 ahead, so the link
       is READY but sends only idle flits (or, past 64, overruns the buffer).
     - serious
     - Every link open empties the receive buffer and restarts the sent and
       finished counts at both ends from the first idle or vector flit.
     - ``test=reset_rx`` (each receive reset; traffic resumes on the link);
       link-protocol model
   * - 18
     - After a core reset each of four links completes its own restart
       handshake, and link 3's acknowledge restarts the window again while
       vectors 28 to 30 of the new window are in flight on link 0.
     - serious
     - Training flits carry a restart number and a propose flag; the window
       restarts once per number, and later links with the same number only
       open.
     - link-protocol model; ``test=reset_core``
   * - 19
     - Vector 10 reaches port 0 after its link left READY, waits through
       retraining and is sent two laps later as vector 266.
     - serious
     - A port that is not READY drops arriving vectors and returns their slots;
       flits carry the link's open count and stale ones are discarded; READY
       returns at least 64 cycles after it fell.
     - ``test=outage``
   * - 20
     - ``core_rst_n`` falls in the setup window of the switch's flops, the
       reset gate drops ``in_ready`` at that instant, and the switch's valid
       flag and queue pointer disagree.
     - serious
     - Reset assertion and release are both synchronized in every domain; the
       ready gates and the forwarded-clock stop use the synchronized copy.
     - ``test=reset_core`` (three phases); sign-off crossings check
   * - 21
     - A ring read of profile 5's mask meets the acceptance of a vector of
       profile 9 on the map's only address port.
     - serious
     - ``in_ready`` is low in the cycle of every ring access to the mask map;
       the egress read waits one cycle for every ring access to the default
       map.
     - ``test=ring_collide``
   * - 22
     - With ``out_ready`` high after 100 entries completed, the egress reads the
       bitmap macro every cycle while 0.3 bitmaps per cycle must be written.
     - moderate
     - Bitmaps are banked by parity: even entries in the macro, odd entries in
       a 64 x 64 flop array.
     - ``test=backpressure`` (release at one vector per cycle while traffic
       arrives)

Third review
------------

This review took the changed plan, which is the specification with rows 17 to
22 in, and worked the link protocol flit by flit.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - B's receive buffer holds 20 flits of vectors 40 to 43 when A's core is
       reset. B restarts its window, then its extractor rebuilds the old
       vectors into the new window's entries 40 to 43, and one leaves as good
       data.
     - serious
     - Leaving OPEN drains the receive buffer and drops the extractor's vector
       and the beats not yet taken; the top ignores up beats for 16 cycles
       after a restart.
     - ``test=reset_core``
   * - 24
     - A's core reset, then B's core reset 20 ns after B restarted for A:
       stale fresh flits make B take 1 with propose while A restarts to 7 with
       propose, and each ignores the other's number for ever.
     - serious
     - A fresh die that takes a proposal also sets ``heard[p]``, a die without
       a proposal adopts any proposal other than 0 and its own number, and a
       proposing die adopts one only if it is numerically larger. The
       link-protocol model passes with these rules and fails without each of
       them. The RTL's restart table and the testbench's sibling follow these
       rows, which row 35 supersedes.
     - link-protocol model (``link_restart``); ``test=reset_core`` runs the
       rows of rows 35 and 46 that replace these
   * - 25
     - A ``tx_rst_n`` empties four full transmit buffers without reads, so no
       slot returns and the ports never become eligible again.
     - serious
     - A flush of the transmit buffer returns the slots of every flit in it
       (the FIFO's write side counts the entries it held).
     - ``test=reset_tx`` (traffic resumes on every port)
   * - 26
     - A half-built vector 10 held through a 3 us receive reset ends with
       ``up_err`` one lap later and overwrites entry 10 of the current lap.
     - moderate
     - When the link leaves OPEN, the partial vector is dropped without
       being sent.
     - ``test=outage``
   * - 27
     - The start flit of the last vector of a burst is lost, idle flits carry
       ``head + 1``, and the timer never starts because it needed a gap of two.
     - moderate
     - The timer runs when a report is 1 to 128 ahead of the head.
     - ``test=lane_errors`` (lost start flit of the last vector)
   * - 28
     - A receive reset loses about 10 vectors spread over 40 sequence numbers,
       and the head waits a whole timeout for each, stalling the window for
       7 us.
     - moderate
     - At expiry the head and every incomplete entry below the report captured
       when the timer started leave as lost.
     - ``test=outage`` (time to recover measured)
   * - 29
     - After a restart an old idle flit on a slow link sets port 2's release
       report to 5, which later lets the sibling overrun the window.
     - moderate
     - Release and sequence reports come only from flits received while the
       link is OPEN or READY, and clear when it leaves OPEN.
     - ``test=reset_core``; link-protocol model
   * - 30
     - Both dies in SYNC: a SYNC flit that lags behind the sibling's OPEN sends
       the link from OPEN back to TRAIN, so bring-up never completes.
     - serious
     - In OPEN only a TRAIN flit leaves; in READY any state below OPEN leaves;
       a retrain sends at least four TRAIN flits.
     - every bench run (bring-up); link-protocol model

Findings during implementation
------------------------------

These faults were found while the layout, the bench and the unit benches
were built, after the third review.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A frame is already arriving when ``ring_rst_n`` is released. Node 0
       loses its first byte and decodes a data byte as a header, and the
       short frame's read leaves its result at the head of port 1's result
       buffer, so that node answers status 3 until the next ring reset. A
       result acknowledged in the cycle in which its frame leaves blocks a
       node in the same way.
     - serious
     - After its reset a node takes bytes only from a frame boundary, and a
       result that arrives as its frame leaves is dropped.
     - ``test=reset_ring``; the ring node's unit testbench
   * - 32
     - A core access that outlasts the ring crossing's reset handshake (a
       mask-map access during the map's 256-cycle initialization) can take
       the next request's acknowledge, so a write is lost with status 1 or a
       read returns the wrong data.
     - moderate
     - The top's register unit finishes an access whose request falls
       before its end without a done pulse, and starts the next access
       after it (one flop).
     - ``test=reset_ring`` (a mask write held through map initialization at
       bring-up, a ring reset under it, then a write and two reads of node
       0)
   * - 33
     - The port's receive domain was fenced into the southern 15 um. Its
       receive buffer holds about 8,600 registers, and the port's global
       route overflowed by 22,785 tracks above the band (19,764 with a 30 um
       band).
     - serious
     - The fence is removed. The lane flops stay in the rows along the south
       edge, and the receive tree is built from the pin to the capture flops
       first, with the buffer storage behind its clock gates.
     - port route (``runs/port_first_route.rst``): 53 tracks of overflow at
       placement, 0 router violations
   * - 34
     - The port's packer took a new vector only after every data flit of the
       previous one was built, so at low fill a port stood idle up to five
       cycles a vector and four ports took 0.39 vectors per cycle against
       the top's 0.5.
     - moderate
     - The next vector's chunks follow without a gap, only its start flit
       waits for the previous vector's last data flit, and steering counts a
       beat credit in the cycle in which it returns.
     - ``test=lowfill`` (0.501 vectors per cycle)
   * - 35
     - The links of a die pair differ in delay by a few cycles. A proposes
       7 and B proposes 1. B takes A's 7 on link 0, and A hears B's 7 and
       clears its proposal. B's older (1, propose) then arrives on link 2
       and A, without a proposal, restarts to 1. A holds 1, B holds 7,
       neither proposes, and the links train for ever (11 of 1,000 random
       trials of a two-die unit testbench with 0 to 2 cycles of skew).
     - serious
     - Restart numbers are compared in serial order. A die adopts only a
       newer proposal, proposes it until it hears it back and leaves
       ``heard[p]`` clear, and a proposing die that hears a newer number
       without a proposal proposes ``next(h)``. The links' delays must
       differ by less than one link latency. The specification, the
       link-protocol model, the RTL's table and the testbench's sibling
       hold the rule, with row 46's change. The design's worst skew between
       links is not derived (pending ``restart_link_order``).
     - link-protocol model ``link_trace``, ``link_restart_progress``,
       ``link_restart_half``, ``link_restart_wrap``, ``link_mixed``;
       ``fault_serial`` fails on the previous rows; ``test=reset_core``
       (two close core resets with the sibling's links up to 2.4 ns apart)

Review of the changed plan
--------------------------

The changed specification and interface manual were reviewed against the
requirements alone, after rows 31 to 35. Rows 36 to 45 are its findings.
Each one that is not fixed stands in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Entries 8 to 11 are complete and ``out_ready`` is low; the egress
       has read them, so 10 and 11 wait in the macros' output registers. A
       station writes beat 0 of entry 12 into bank 0, and the macro's
       output takes the old contents of the written word, so vector 10
       leaves with wrong containers and ``out_err`` low. The bitmap macro
       and a ring write to the default map do the same.
     - serious
     - The macro models now give read data only in the cycle after a read,
       as the kit's model does. The egress takes the words into flops in
       that cycle, into the output register or a queue of three vector
       registers, and reads only while fewer than four vectors are held
       (4,146 more flops, 88,530 cells at the top). The default map word
       and the even bitmap are kept in flops until the read.
     - ``test=backpressure`` (egress stall: eight vectors arrive and a
       default map word is written while vectors wait); the hold check of
       ``out_*`` in every run; the egress assertions. The reassembly model
       keeps a skid buffer of two
   * - 37
     - The restart rows of row 24 deadlock when the ports carry a change of
       restart number a ``tx_clk`` cycle apart (the trace of row 35, found
       independently with 0.3 ns of skew between ports).
     - serious
     - As row 35.
     - link-protocol model with per-link order; ``test=reset_core`` (close
       resets, skewed links)
   * - 38
     - For 120 ps of skew, the top's registers must arrive no earlier than
       about 322 ps if port 3's arrive at 442 ps; then ``in_ready`` misses
       its 320 ps budget by about 30 ps and ``out_*`` leave 4.6 ps for the
       path to the pin.
     - serious
     - The trunk's share follows from the pin budgets, which count from the
       mean arrival of the top's own registers: 573 - 215 = 358 ps in run
       c2. ``out_valid`` has a flop at its pin. ``out_ready`` still reaches
       the egress lanes' clock gates (-224.8 ps in c2), so the row stays
       open (pending ``core_clk_pin_budget``).
     - the flat-timing script with planned latencies; sign-off setup and
       the clock-target script
   * - 39
     - A window restart under back-pressure empties the skid buffer, so
       ``out_valid`` falls without a handshake and vectors already read
       and released are neither output nor counted as lost.
     - moderate
     - Vectors already read leave with the handshake ahead of the new
       window and do not count as releases; only entries not read are
       emptied.
     - ``test=backpressure`` (sibling reset under back-pressure); the hold
       check of ``out_*`` in every run
   * - 40
     - The receive tree misses its targets (195.4 ps, 130.3 ps spread)
       because the 32-flit buffer's storage is on ``rx_fclk``.
     - moderate
     - The receive domain ends at an 8-flit dual-clock FIFO into
       ``core_clk``, and the other 24 flits are on ``core_clk`` (2,433
       registers and 9 clock gates on ``rx_fclk`` in synthesis, from 7,467
       and 33).
     - the receive clock-target script
   * - 41
     - At port 0 each transmit path is about 462 ps with no common clock
       path, so 5% derate alone differs by 46 ps against +/- 35 ps.
     - moderate
     - State how the window is judged and give it a budget in the shares.
     - the per-lane interface table at both corners
   * - 42
     - Ring reset outcomes are not edge-exact: a frame to node 3 in the two
       cycles after reset completes with status 1, a frame at the first
       edge is both lost and status 3, a lost frame's fragment may reach
       later nodes, and a write in flight may or may not take effect.
     - moderate
     - The interface manual gives the outcome at each edge and node (Ring
       reset). A node starts no access in its first seven edges out of
       reset, so an early read for node 0 always returns status 3. Node 0
       drives ``valid`` low for the rest of a frame that it drops.
     - ``test=reset_ring`` (releases at edges -1, -2 and -6, assertions at
       16n to 16n + 3 for each port node and at 9, 10 and 11 for node 0)
   * - 43
     - The top starts at 58.1% against 62%; at about 5:1 that needs a 56 um
       station band, which overflowed.
     - moderate
     - Listed (``top_start_utilization``), or a 3.9:1 outline.
     - the floorplan check
   * - 44
     - "15 valid containers or fewer" is wrong when beat 0 holds fewer than
       four (13 in beats 1 to 3 take 4 flits, 0.443 vectors a cycle), and
       0.501 exceeds the stated ceiling of 0.5 without naming its window.
     - minor
     - The Throughput section now gives the threshold as ``12 + s``
       containers and names ``B = 8`` and the 500 ns window of the figure.
     - reading of the specification; no testbench case of 13 containers in
       beats 1 to 3 yet
   * - 45
     - The Floorplan section's bands add to 199.7 um, not 195.7 um, unless
       the north band of that run was 6 um.
     - minor
     - The Floorplan section now names that run's north band of 6 um.
     - reading of the specification

Findings while the changed plan was built
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - A pair on 7. Die 1 is reset, so die 0 restarts to 8 and proposes,
       and is reset with the proposal on the links. Fresh die 1 takes 8,
       fresh die 0 sees an earlier 0 and proposes 1, die 1 restarts to 9
       and then adopts 1, which serial order makes newer than 9, while die
       0 lands on 9. Each clears its proposal on the other's earlier flit,
       and the dies hold 1 and 9 without a proposal (13 of 10,000 trials
       of a two-die unit testbench with 0 to 3 cycles of skew).
     - serious
     - 1 is kept for the fresh pair and is older than every other number,
       and ``next()`` runs over 2 to 15, compared modulo 14.
     - link-protocol model ``link_restart_pair``; ``fault_pair_bottom``
       fails without the change
   * - 47
     - The egress now holds four vectors in flops, and ``out_ready`` reaches
       the enables of 36 clock gates across the storage row. The gates'
       clock comes about 240 ps before that of their registers, so the
       enables miss by 401.7 ps after the clock tree on the frozen RTL.
     - serious
     - None yet. The output register should take ``out_ready`` through
       its data input instead of a clock gate, within the top's size bar
       of 90,000 cells.
     - the top's flow in CI (run ci8); pending ``temari_d2d:slack``
   * - 48
     - Each down trunk's beat select is decided 255 ps after the ingress
       register and then crosses up to 600 um to the far station of its
       half, which misses by 344.1 ps on the frozen RTL.
     - moderate
     - None yet. A register stage on the trunk before the far station, or
       one-hot beat selects registered a cycle ahead for each slice.
     - the top's flow in CI (run ci8); pending ``temari_d2d:slack``

Findings by simulation after the freeze
---------------------------------------

Simulation of the die at ``B = 8`` and of the port at ``B = 16`` against the
requirements and the documents found these faults after the RTL freeze. Each
fix came with a check in the testbench that fails on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - ``core_rst_n`` alone for 40 ns with the ring running. Every port's
       node number was reset to 1 with the core domain and crossed into
       ``ring_clk`` in binary, so a read for node 3 returned status 0 and a
       write for node 1 was also made by port 1, whose node then answered
       every frame with status 3.
     - serious
     - The node number is 1 + ``cr_port_id``, from the tied pins with no
       register or reset on the way. A node whose core domain is in reset
       answers its own frames with status 3.
     - ``reset_ring`` (release swept over 1 to 8 ring cycles after byte 0
       reaches node 2, then every node read)
   * - 50
     - Thirty-two vector flits unfinished at the sibling, then ``rxP_rst_n``
       for 3.4 to 8 ns. The count crossings into ``tx_clk`` were cleared in
       one edge, so the serializer sent a 33rd vector flit and stamped
       finished counts that went back while the link showed READY.
     - serious
     - Every count crossing whose source can be reset alone runs under the
       FIFOs' reset handshake: the source freezes its count until the
       destination has stopped, and the destination holds its count.
     - ``reset_rx`` (six resets of 3.4 to 8 ns over the four ports)
   * - 51
     - Typical fill in both directions. The extractor issued a command every
       second cycle, so the receive side drained a six-flit vector in about
       14.5 cycles against 13.5 between arrivals and the links carried
       vector flits in 93.0 to 93.9% of flit times.
     - serious
     - A skid register behind the extractor's command register, so a
       command issues in every cycle (9.7 cycles a vector).
     - ``workload`` (link use per link in both directions, the sibling's
       receive side timed as Flow control gives it)
   * - 52
     - ``core_rst_n`` alone after traffic, and power-up with ``tx_clk`` or
       ``rx_fclk`` idle. The event counts crossed into ``core_clk`` through
       synchronizers that the core reset cleared while the sources kept
       their values, so ``FLITS_SENT`` and ``FLITS_RECEIVED`` read 1 and
       ``CRC_ERRORS`` read 1 or 2, and transmit resets counted flits that
       were cut short.
     - moderate
     - The counts cross under the reset handshake of row 50, and a flit is
       counted once its last bit time has been launched. A forwarded clock
       that stops two bit times ahead of the lanes can still leave one
       counted flit unreceived for each transmit reset, which the
       specification states.
     - ``reset_core``, ``reset_tx`` (idle clocks from power-up, and twelve
       transmit resets in traffic)
   * - 53
     - The sibling's forwarded clock stops for 300 ns and returns at a new
       flit phase. The aligned bit stayed 1 for the whole stop, and the
       framer kept its old offset, so four flits failed their CRC.
     - moderate
     - After 32 core cycles without a sign of life the link control clears
       the aligned status and tells the framer through a synchronizer, which
       makes it search afresh when the clock returns.
     - ``outage`` (the clock stops on ports 0 and 2)
   * - 54
     - The port at ``B = 16`` with the quickest top took 0.172 vectors a
       cycle, against one every four cycles, because its input buffer held
       8 beats at every ``B`` and the beat credit loop is 9 cycles.
     - moderate
     - The buffer holds 3 + ``ceil(9 B / 16)`` beats rounded up to whole
       vectors (8 at ``B = 8``, 12 at ``B = 16``), and the top's beat credit
       starts at that depth.
     - ``lowfill`` built at ``B = 16`` (``make sim-b16``), one port's rate
   * - 55
     - The port's receive lanes were timed to 135 / 265 ps of input delay,
       which adds the top's stub share to the bump window instead of taking
       it off, so every receive margin of the port was 10 ps optimistic.
     - moderate
     - 125 / 275 ps in the constraints, the port's sign-off budget and the
       integration manual, and 30 ps a side of transmit skew at the port's
       pins in the interface table.
     - sign-off's port budgets; the interface table
   * - 56
     - A pending row ``LEVEL:slack`` let the CI gate pass any setup or hold
       miss of the level, whatever its figure, group, mode or corner.
     - moderate
     - Each listed miss is a row of its own with its figure, and the gate
       fails on a miss that is new or worse than its row.
     - ``tests/test_slack_gate.py``

Review of the repaired plan
---------------------------

The specification and interface manual with the repairs of rows 49 to 56
were reviewed against the requirements alone. Each finding that is not
fixed stands in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - ``tx_rst_n`` alone with the transmit buffer's read count at 23 and
       nine flits queued. The plan described the count crossings as a Gray
       count behind a synchronizer, so the core side could see 41 slot
       returns instead of 9, and the status counters could jump by up to 63.
     - serious
     - The reset handshake of the count crossings is stated in the
       specification (Resets): the source holds its count until the
       destination has stopped, and the destination holds what it shows.
     - ``reset_tx``, ``reset_rx``, ``reset_core``; sign-off's crossing
       check (21 of 21 on the layout of run ci9)
   * - 58
     - A one-way flight of 20 ns, which the head timer's margin allows,
       makes the credit round trip about 39 flit times. With 32 vector
       flits held at the receiver, ``sent - heard`` reaches 71, which is 7
       modulo 64, and the sender overruns the receive buffer.
     - moderate
     - None yet. The specification must bound the flight time (about 12 ns
       one way) or the counts must widen to 7 bits.
     - pending ``credit_flight_time``
   * - 59
     - A ring reset one edge after a mask-map read starts is specified as
       an exact outcome (16n + 2), while a write in the same position
       (16n + 10) may have either outcome.
     - moderate
     - None yet. The two rows must agree, or the manual must give the
       reason that they differ.
     - pending ``ring_reset_read_edge``
   * - 60
     - The port's receive budget of 125 / 275 ps is not in the
       specification, and the 5 ps a side that the top keeps must also
       cover a clock stub that drives more load than a lane stub.
     - moderate
     - The budget and its derivation stand in the integration manual
       (Receive window). The stub difference is measured, not derived.
     - the die's interface table (run ci9): receive setup 94.6 ps and hold
       57.8 ps or more at the bumps
   * - 61
     - After a transmit reset the sibling may also flush whole flits that
       wait in its receive pipeline, so ``FLITS_SENT`` less the sibling's
       ``FLITS_RECEIVED`` can exceed one a reset, and the two documents
       disagreed on the forwarded clock's stop.
     - minor
     - Both documents say the clock can stop up to two bit times earlier
       or later than the lanes. The bound against the sibling's receive
       count is not stated.
     - ``reset_tx`` bounds ``FLITS_SENT`` against the flits framed whole
   * - 62
     - A receive clock stopped for 30 or 36 core cycles. The plan gives no
       tolerance on the 32 cycles, and a short stop can add up to four
       ``CRC_ERRORS`` before the four-failure rule drops alignment.
     - minor
     - The specification (Resets) gives the stops that the watch always
       sees (21.7 ns and longer at nominal clocks) and never sees (19.6 ns
       and shorter), and the stop from which none adds ``CRC_ERRORS``
       (26.2 ns), below which any stop can add up to four. The bounds are
       counted from the RTL, not simulated.
     - ``outage`` (a 300 ns stop)
   * - 63
     - At ``B = 16`` the 12-beat buffer covers the 9-cycle loop with no
       cycle to spare, and the loop's stage list does not match the
       latency table's three cycles from acceptance to the station. One
       more register would drop two ports' rate to 0.43 vectors a cycle.
     - minor
     - The specification states that the buffer has no slack at
       ``B = 16``. The design is built at ``B = 8``, where the loop fits.
     - ``make sim-b16 TEST=lowfill`` (0.250 vectors a cycle for one port)
   * - 64
     - The plan took ``heard`` from the newest good flit, which includes
       training flits, whose count fields are free.
     - minor
     - ``heard`` is taken from idle, start and data flits only
       (specification, Flow control).
     - ``reset_core``, ``outage`` (links retrain with traffic)

Findings on the repaired RTL and its layout
-------------------------------------------

Simulation of the port at ``B = 16`` and the figures of the repaired port's
layout found these faults.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 65
     - At ``B = 16`` one port alone takes vectors of a start flit and a
       data flit at 0.160 a cycle against the link's 0.2216. A start flit
       waits for the last data flit of the vector ahead, and the vector's
       last chunk waits for its start flit, so each vector behind one with
       a data flit loses about two cycles.
     - moderate
     - The start flit's fields are read through a vector slot pointer of
       their own, and the last chunk goes ahead of its start flit when
       every flit ahead of that start flit leaves in the same cycle
       (specification, Port transmit).
     - ``make sim-b16 TEST=port_rate``, four shapes
   * - 66
     - The port's receive tree spread grew from 38.0 to 50.7 ps (slow) and
       from 24.9 to 37.3 ps (fast) when the count crossings' registers
       joined the receive domain. The tree script balanced to a mark taken
       in its first round and counted every delay cell as 20 ps, so three
       clock gates ended 10 ps past the mark.
     - moderate
     - The balance measures its mark again every round and takes out a
       cell that overshoots it, reads each register at its triggering
       edge, and brings the capture branch to the tree's earliest register
       by measured cell delays. The ungated registers hang on one driver
       for each part of at most eight leaves, and the narrow gates are
       SLVT. The spread is 17.3 ps (slow) and 15.7 ps (fast).
     - ``make LEVEL=temari_port targets``, run ci11
   * - 67
     - At ``B`` = 9 to 15 a port alone takes a vector every eight cycles,
       not every ``64/B``, because each beat is packed as two chunks
       whenever ``B`` is below 16.
     - minor
     - ``B`` is 8 or 16 (the specification's Levels and parameters and
       Throughput), and the design is built at 8. Both meet the rate.
     - ``port_rate`` at ``B = 8`` and ``B = 16``

Findings on the die's layout on the repaired ports
--------------------------------------------------

The top, whose RTL and flow had not changed, was laid out again on the
repaired ports' views, and several of its figures grew. These are the causes
found in its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 68
     - The router put two ``tx_clk90`` trunk segments on M4 and every
       ``tx_clk`` segment on M6, so ``tx_clk90`` reached port 0 up to 43 ps
       later than in the run before: launch match 60.6 ps, lane hold
       -116.9 ps at port 0, every port's transmit skew out of the window.
     - moderate
     - Both trunks keep to M6, with M5 for the steps, set before placement
       repair and global routing (specification, Clock trees).
     - the flow's transmit lane figures and ``make LEVEL=temari_d2d
       targets``, run ci12
   * - 69
     - The top's ring registers reached ``ring_clk`` about 140 ps before its
       registers reached ``core_clk``. In shift one test clock drives both
       roots, so hold repair padded the ring request nets, and the
       crossing's 709 ps bound missed by 141.1 ps.
     - moderate
     - Buffers in front of the leaves of the top's ring registers bring
       their mean arrival to ``core_clk``'s (specification, Clock trees).
     - the crossing's path group in the flow's reports, run ci12
   * - 70
     - Hold repair in shift sees only shift's setup checks and put 108 ps
       of hold buffers on ``out_ready``'s net ahead of the egress clock
       gates, on a path that misses ``func`` setup.
     - moderate
     - The nets of paths within 100 ps of ``func``'s setup are held while
       it runs (specification, Timing repair).
     - the flow's reports, run ci12
   * - 71
     - Detailed routing left a reassembly memory data pin 61.5 ps short of
       its hold requirement at the fast corner, and no repair followed it.
     - moderate
     - A stage after detailed routing puts hold cells in front of the
       memory pins that are short, where their setup spares the cells
       (specification, Timing repair).
     - the stage's reports, run ci12
   * - 72
     - The port's new layout moved its transmit lanes' hold at sign-off
       from -28.0 to -28.1 ps at SS and from -0.5 to -0.8 ps at FF.
     - minor
     - The lanes whose data leaves early get a slower flavour of their
       pin buffer where their setup keeps its room (specification, Timing
       repair).
     - ``signoff`` slack on run eco1
   * - 73
     - The top's ``core_clk`` setup moved from -291.4 ps (ci8) to between
       -311.1 and -358.9 ps over five layouts of the same RTL. The egress
       clock gates, which ``out_ready`` enables, take their clock about
       260 ps before the top's registers, and the buffering of
       ``out_ready`` across the storage row varies by 40 ps between
       layouts.
     - serious
     - The bitmap pins over their pairs and the SLVT clock gates (rows 81
       and 82) bring it to -267.6 ps slow and -30.1 ps fast, better than
       run ci8. Lane 0's gates, 570 um from ``out_ready``, still take their
       clock about 210 ps ahead of the registers; rows 47 and 48 need RTL
       changes.
     - pending ``slack/temari_d2d/func/*/core_clk/setup``, run ci13

Review of the changed clock plan
--------------------------------

The changes of rows 68 to 71, with two that were tried and dropped
(inverter trunks at twice the wire width, and the ring balance at the tree's
root), were reviewed against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 74
     - With the ``out_ready`` nets held, shift's hold at the egress enables
       could stay about 100 ps short.
     - serious
     - None needed: ``func`` and shift time ``out_ready`` from the same
       mean arrival, and ``func``'s hold repair covers it. Hold at the
       ``core_clk`` registers meets in both modes at both corners.
     - the flow's shift hold reports, run ci12
   * - 75
     - Holding whole nets also holds a flop's scan branch when its output
       feeds a near-critical ``func`` path, so a chain link could be left
       short of hold in shift.
     - serious
     - None needed so far: no chain link misses hold in shift at either
       corner. A miss would show in the gate and in the scan shift run.
     - the flow's shift hold reports and ``make scan-shift``, run ci12
   * - 76
     - A session with both corners mixes their latencies on a generated
       clock, so the forwarded clock's timing in the stage after routing
       can be off.
     - moderate
     - At the top the stage judges the lanes from the route's reports of
       one corner a session and measures in its own session only what a
       buffer's flavour adds (row 85). The port's lane step judges its
       lanes in such a session; sign-off,
       one corner a session, confirmed every step on run eco1, but on a
       later layout the step's figures can differ from sign-off's.
     - ``signoff`` slack on the port
   * - 77
     - Incremental routing in the stage after routing could move the
       trunks off M6.
     - moderate
     - The trunks' nets are held in the stage. After it, every segment of
       both trunks runs on M6 (102.6 to 130.5 um each).
     - the stage's DEF, run tr3
   * - 78
     - A repair of shift hold on routed wires would need the held nets of
       row 70 again.
     - serious
     - The stage repairs no shift hold. It adds cells only at memory pins
       whose setup at the slow corner spares them.
     - the stage's reports, run ci12
   * - 79
     - Buffers at ``ring_clk``'s root would also delay the ports'
       ``ring_clk`` pins by about 140 ps, against the pins that each port's
       crossings were closed on.
     - moderate
     - The buffers stand in front of the leaves of the top's own ring
       registers only.
     - flat timing, ``make LEVEL=temari_d2d targets``
   * - 80
     - The balance is measured at the slow corner, and RVT buffers shrink
       more than the SLVT tree between corners, so the ring registers would
       come out about 25 ps early at the fast corner.
     - minor
     - The buffers are SLVT, like the ``core_clk`` tree. The ring registers
       arrive 17.7 ps after ``core_clk``'s at the slow corner and 7.7 ps
       after at the fast corner.
     - the flow's clock arrival figures, run ci12

Review of the changed top layout
--------------------------------

Run ci12's top was laid out again with the changes of rows 81 to 84, and the
changed plan was reviewed against the requirements alone. Rows 81 to 84 give
the changes with the faults that they answer. Rows 85 to 92 are the review's
findings, checked against the layouts of runs eg5 to eg9 and ci13.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 81
     - With ``out_bitmap`` in the middle gap, each egress lane's 32 bitmap
       registers stood by the pins and its 1,024 container registers by
       their pair, up to 570 um apart. The tree builder gave each lane's
       clock gates a deep tree over both places and clocked the gates about
       256 ps ahead of their registers, which came off the enable path from
       ``out_ready`` (-348.0 ps, run ci12).
     - serious
     - ``out_bitmap[8k+7:8k]`` leave over pair ``k`` with the slice of
       ``out_data`` whose containers they mark (specification, Pins of the
       top). The bitmap registers' own paths keep at least 36 ps.
     - the flow's ``core_clk`` figures, runs eg1 and ci13
   * - 82
     - The RVT clock gate that the wrapper names needs about 60 ps of enable
       setup at the slow corner.
     - moderate
     - The top's 1,160 gates take the SLVT ``ICGx1`` of the same footprint
       before placement (about 35 ps).
     - run eg3; equivalence in CI, run ci13
   * - 83
     - The other M6 wires beside the transmit trunks changed from layout to
       layout (333 um two tracks from ``tx_clk`` in run ci12, 266 um beside
       ``tx_clk90`` in run eg5), and the coupling moved ``tx_clk90`` against
       ``tx_clk`` at port 0 by about 30 ps: launch match 50.0 ps in run eg5.
     - serious
     - A non-default rule keeps other wires 0.2 um from both trunks. No
       other wire lies within 0.19 um of them in run ci13, and ``tx_clk``
       and ``tx_clk90`` reach the ports in 449.8 and 436.7 ps (slow).
     - ``make LEVEL=temari_d2d targets``, run t7
   * - 84
     - After the repair on the global routes, the incremental update left
       461 tracks over the reserved share (run ci12) against 38 for the
       first route.
     - moderate
     - The top also routes the repaired netlist in full and keeps the route
       with fewer tracks: 34 in run ci13, where the full route left 108.
     - the flow's global route log, run ci13
   * - 85
     - The stage's own session has both corners loaded, which mixes the
       forwarded clocks' latencies, so a trim judged there could centre
       the wrong window.
     - moderate
     - The trim reads each port's setup and hold from the route's reports,
       one corner a session, and measures in its session only the delay
       that a flavour adds on one lane (LVT 6.2 and RVT 16.9 ps slow). Its
       predictions came within 1.5 ps of the stage's own reports.
     - the stage's log and reports, run ci13
   * - 86
     - The transmit trunks carry about 420 ps to port 0 at the slow corner,
       so ``tx_clk`` and ``tx_clk90`` cannot reach port 0 within the
       specification's 380 ps.
     - serious
     - None within the floorplan: the clocks enter at the south-east corner
       (architecture, Floorplan). Listed with its figure.
     - pending ``die_transmit_clocks``
   * - 87
     - The trim moves data only. Where the trunks shift ``tx_clk90`` against
       ``tx_clk``, the launch match is not restored by it.
     - serious
     - The trunks' spacing rule (row 83) holds the match to 16.8 to
       22.5 ps at the slow corner; ports 1 and 2 still miss by 2.5 and
       1.3 ps (run t7).
     - pending ``die_transmit_clocks``
   * - 88
     - The path from ``out_ready`` to lane 0's gates, about 570 um, cannot
       meet the 709 ps period with a 285 ps outside delay at any gate
       placement.
     - serious
     - None in the flow; rows 47 and 48.
     - pending ``slack/temari_d2d/func/*/core_clk/setup``
   * - 89
     - The scan inputs' repeater chains from the west edge to port 3 vary
       from layout to layout, so the shift hops into port 3 can grow.
     - moderate
     - None. In run ci13 they read -463.8 ps at worst, better than runs
       ci8 and ci12; listed.
     - pending ``top_shift_scan_roots``
   * - 90
     - The RVT and LVT flavours cannot centre port 0's window: it needs
       about 25 ps, and the largest step is 16.9 ps at the slow corner and
       4.9 ps at the fast corner.
     - moderate
     - None beyond the flavours. The window's sum is unchanged by the trim,
       and port 0 reads -75.8 ps setup and -81.0 ps hold (slow) in run
       ci13.
     - pending ``tx_window``
   * - 91
     - The bitmap registers' path from the egress control in the middle to
       lane ``k`` may no longer meet with the pins moved.
     - moderate
     - None needed: none of those paths is among the 2,000 worst
       ``core_clk`` ends, whose last keeps 36.4 ps (run eg6).
     - the flow's reports
   * - 92
     - A full route of the repaired netlist after repair replaces the
       routes whose parasitics the repair used.
     - moderate
     - The flow keeps the full route only if it leaves fewer tracks, and
       the detailed route's own reports judge the result. In run ci13 the
       update was kept.
     - the flow's global route log, run ci13

