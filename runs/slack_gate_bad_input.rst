Slack gate on bad inputs
========================

The CI slack gate (``make gate``) took a row ``LEVEL:slack`` of
``signoff/pending`` as listing every setup and hold miss of the level, at any
figure, in any group, mode or corner. Run ci8's worst hold at the top
(-112.3 ps) stood in no row and passed, and a new miss on ``core_clk``,
``rx_fclk`` or ``ring_clk`` in the port would have passed as well. A missing
pending list was read as an empty one.

The gate now reads the last stage's table of worst slack by check, mode,
corner and path group (``5_3_route_groups.txt``, from ``flow/route_figures.py``)
and the timer's own worst slack of each corner and mode
(``5_3_route_<corner>_<mode>.figures``). Each listed miss is a row of its own:

.. code-block:: text

   slack/temari_port/func/slow/tx_fclk/setup   -31.7  the transmit window as under temari_port:slack, ...

A miss fails when no row lists it or when it is worse than its row's figure.
No tolerance is allowed, because both figures are kept to 0.1 ps. A row whose
item meets or has no paths fails too, so the list follows the layout. The
``LEVEL:slack`` rows stay for sign-off, which reads keys without a colon as
the project's own.

Bad inputs
----------

The hand-made reports in ``tests/cases/slack_gate`` are run by
``tests/test_slack_gate.py`` with the reference model's tests in CI. The
old gate, given a figures file with the first case's worst setup and hold,
passed:

.. code-block:: text

   temari_port: setup slack -35.0 ps, listed in signoff/pending
   temari_port: hold slack -28.5 ps, listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - Case
     - Old gate
     - New gate
   * - ``tx_fclk`` setup at -35.0 ps, listed at -31.7 ps
     - pass
     - fail (exit 1)
   * - ``core_clk`` setup at -4.2 ps, no row
     - pass
     - fail (exit 1)
   * - a line of the table cut short
     - no such table read
     - fail (exit 1)
   * - the timer's worst hold (-40.3 ps) in no group of the table
     - no such figure read
     - fail (exit 1)
   * - no pending list
     - read as empty
     - fail (exit 1)
   * - every miss within its row
     - pass
     - pass

.. code-block:: text

   temari_port: setup func slow tx_fclk -35.0 ps is worse than listed (-31.7 ps)
   temari_port: setup func slow core_clk -4.2 ps is negative and not listed in tests/cases/slack_gate/pending
   slack gate: tests/cases/slack_gate/unparsed/5_3_route_groups.txt:42: unread line 'hold   shift  fast   ring_clk'
   slack gate: hold in func at the slow corner: worst group -28.5 ps, the timer -40.3 ps

The report format was checked on a four-flop netlist in one timing session
at the slow corner, with two clocks and an asynchronous reset, so that the
recovery and removal checks form the group ``asynchronous``. Its reports
stood for every corner and mode. The table from ``flow/route_figures.py``
agreed with the timer's worst slack (-79.0 ps setup, 66.8 ps hold), and the
gate failed on the eight unlisted setup misses.

Not checked
-----------

The new gate has not run on a routed level's reports. The port's rows carry
the flow's figures of run r4, which come from the final stage's corner
reports, while the gate reads the detailed-route stage. The top's rows are
those that run ci8 recorded with their group, mode and corner: ``core_clk``
at both corners and port 0's transmit lanes. Its shift-mode miss of -475.8 ps
at the slow corner, its worst hold of -112.3 ps, and ports 1 to 3's transmit
lanes were not recorded by group, so they have no row, and the top's gate will
fail on them until the next run's figures are listed.
