Link model with links of unequal delay
======================================

The link model held every flit in one queue, so all links had one flight
time and flits reached the sibling in the order in which they were sent on
any link. The links of the design do not behave so. Each has its own receive
clock and report crossing, and the top takes the ports' reports in turn, so
two links can deliver out of order by several cycles. The testbench stalled
in 11 of 1,000 random trials with 0 to 2 cycles of skew between links.

The model now keeps one queue per port and delivers from any of them. A flit
may be overtaken by later flits of its die on other links, but never by the
sibling's answer to one of them. The design meets this as long as the links
differ in delay by less than one link latency, because an answer needs two
link latencies.

Restart rows of the specification
---------------------------------

From the first step of the stalled trial (die 0 proposes 7, die 1 proposes
1, each proposal on its way) the restart rows of the specification fail in
``fault_serial``. Compact trace, restart number and propose flag of each die
after each delivery:

.. code-block:: text

   start                               die 0: 7 propose  die 1: 1 propose
   link 0, (7, propose) to die 1       die 1 restarts to 7
   link 0, (7, SYNC) to die 0          die 0 clears its proposal
   link 1, (1, propose) to die 0       die 0 restarts to 1
   liveness property "links return to service" violated

From the usual start with two ``core_clk`` resets the same rows also fail
(``fault_serial_resets``): stale proposals of 1 and 2 make die 0 restart back
and forth, three restarts for two resets.

Serial order as first tried
---------------------------

The candidate compares numbers in serial order over 1 to 15 (``h`` is newer
than ``g`` when ``(h - g) mod 15`` is 1 to 7) and adopts a proposal only when
it is newer, whether or not the die proposes. It passes the trace above, but
fails after two ``core_clk`` resets within a round trip (``fault_candidate``).
Die 1's proposal of 2, sent before its reset, reaches fresh die 0, which
takes it. Fresh die 1 has seen an earlier 0 of die 0 and proposes 1. Die 0
ignores 1 because 2 is newer, and die 1 ignores 2 because it comes without a
proposal. A fresh pair restarts at 1, which has no place in serial order, so
the rule must also work when serial order gives the wrong answer.

The corrected rule adds three parts, and each run below drops one of them:

.. list-table::
   :header-rows: 1

   * - Part
     - Run without it
     - Result
   * - an adopted number is proposed until the die hears it back
     - ``fault_adopt_propose``
     - die 0 adopts a stale 2 without proposing, fresh die 1 proposes 1
       and clears the proposal on die 0's earlier (1, propose), and neither
       proposes again; liveness violated
   * - a proposing die that hears a newer number without a proposal
       restarts with the number after it and proposes that
     - ``fault_pass``
     - the candidate's trace; liveness violated
   * - adopting leaves ``heard[p]`` clear
     - ``fault_adopt_heard``
     - die 0 adopts die 1's stale 2 on link 1 and marks link 1 heard; die 1's
       0, sent after its reset and already answered on link 0, then restarts
       die 0 again; a window restarted more often than the dies were reset

The model now also checks that a window restarts no more often than the dies
are reset, and that a die with a working link restarts only for a
``core_clk`` reset of the sibling since its own last restart. The count fails
in ``fault_serial_resets`` and ``fault_adopt_heard``. The check of working
links fails in ``fault_working_link``, where the count is switched off and
the skew bound taken away: a 0 that die 1 sent after its reset waits on link
1 while the dies pair again on link 0, and then restarts die 0 with link 0
READY.

Bound for serial order
----------------------

A die makes a new number with ``next()`` only when the sibling was reset or
when it passes a newer number. While a flit is on a link, the skew bound
lets the die hear nothing that answers a later flit of its own. With the
ghost limit ``NEXT_LIMIT`` the model checks that at most two numbers are made
by ``next()`` while any flit is on a link (``link_restart_progress``), and
``fault_next_limit`` shows that two are reached. Serial order needs fewer
than half the range, seven of 15 in the design. The model passes with five
numbers (``link_restart_range``, ``GN = 6``) and fails with three
(``fault_serial_range``). Without the skew bound three numbers are made
(``fault_skew``).

Without the skew bound the corrected rule passed every other check in two
scratch runs, one with two ``core_clk`` resets, no vector and progress, and
one with two resets and a vector for safety, because three numbers are still
well inside serial order. The bound is therefore argued from the design, and
the model does not show it necessary for the corrected rule.

Runs
----

``make model`` (4 threads, 300 s limit per run) on the working tree, before
with the figures of the specification's last runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (one queue)
     - After (a queue per port)
   * - ``link_traffic``
     - 6,341,787 states, 40 s
     - 6,707,739 states, 55 s
   * - ``link_traffic_progress``
     - 1,990,626 states, 59 s
     - 2,110,354 states, 94 s
   * - ``link_restart``
     - 3,121,192 states, 56 s, safety and progress
     - 10,045,684 states, 88 s, safety
   * - ``link_restart_progress``
     -
     - 1,439,294 states, 47 s
   * - ``link_restart_vector``
     -
     - 1,662,310 states, 49 s
   * - ``link_restart_half``
     -
     - 1,269,969 states, 39 s
   * - ``link_restart_wrap``
     -
     - 1,109,965 states, 31 s
   * - ``link_restart_range``
     -
     - 1,339,680 states, 40 s
   * - ``link_trace``
     -
     - 25,073 states, 1 s
   * - ``link_lanes``
     - 4,593,970 states, 22 s
     - 7,413,856 states, 61 s
   * - ``link_lanes_progress``
     - 289,099 states, 5 s
     - 520,617 states, 16 s
   * - ``link_mixed``
     -
     - 3,406,020 states, 104 s

``link_restart`` with progress and one two-flit vector took 313 s, so it was
split into a safety run and two progress runs,
one without vectors and one with a single one-flit vector and at most two
flits on the links. A run with one ``core_clk`` reset, one lane fault and a
vector reached 53,030,519 states in 498 s, and one with three faults without
vectors did not finish its progress proof in 600 s, so ``link_mixed`` carries
no vector and two faults. These sizing runs used a form of the rule that
still set ``heard[p]`` on adoption. The reassembly runs are unchanged,
1,185,234 states in 120 s and 288,197 states in 144 s. ``make faults`` failed every one of its 20 runs as
expected in 586 s, the longest run 57 s.

Left unchecked
--------------

No run has three faults, or a ``core_clk`` reset together with a lane fault
and a vector. Progress after two ``core_clk`` resets is proved with at most
one single-flit vector on two flits of the links. The skew bound is a rule of
the model, and whether the links and the report turn of the design keep to
it is not checked here.
