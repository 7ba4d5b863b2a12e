First whole sign-off of the ECO partition
=========================================

This run took the frozen partition of ``signoff_closing`` through the kit
update ECO (``make kit-update eco-partition``) at commit ``3ac12c3`` and ran
the whole sign-off of ``signoff/mpe_partition_eco.toml`` on it
(``make eco-partition-signoff``), whose corners extract with the scaled
rules. It was not a clean checkout, and it ran without ``--record``.

The ECO replaced the same 1,995 banned instances as in ``eco_trial_1``, since
the partition is unchanged, and closed in three rounds on extracted wires:

.. code-block:: text

   eco: 1995 banned instances in the frozen partition
   eco: round_0 setup -93.8 ps, hold 8.5 ps
   eco: cells 24404, added 1232, removed 0, resized 2435, moved 1073, banned 0, slvt_pct 10.95, setup_ps 4.6, hold_ps 14.9
   SIGNOFF FAIL mpe_partition_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for mpe_partition_eco: run once with --record, and commit it

Every check passed but ``record``, which needs a row of the ECO partition in
``runs/signoff.csv``. That row comes from a run with ``--record``, which has
not been made, so the ECO partition is not signed off yet.

=====================================  ================  ================
Figure                                 Frozen            ECO
=====================================  ================  ================
Setup, SS / hold, FF                   +37.5 / +10.7 ps  +11.2 / +14.9 ps
Drop, VDD / VSS                        0.39% / 0.37%     0.39% / 0.37%
Power                                  49.84 mW          50.10 mW
Placed cells, utilization              23,167, 54.3%     24,399, 54.9%
Mutants, all / control                 29/30, 18/20      29/30, 18/20
Router violations, DRC                 0, 0              0, 0
=====================================  ================  ================

The frozen check found pins, pin order and outline unchanged. The project's
checks on the ECO hierarchy were not run.

ECO top, in part
----------------

The frozen top of ``signoff_closing`` then went through its ECO
(``make eco-top``). Its session timed the partitions by the frozen
partition's clock tree views, not by the ECO partition's views, because the
flow's settings read the partition through those copies and ``make eco-top``
did not point them at the ECO partition (mended in ``signoff_1_3``). It held 11 XOR2 and XNOR2 in RVT, which became 11 gate pairs, and
44 nets were rerouted with no repair needed. ``signoff run
signoff/mpe_top_eco.toml --only slack,ir,frozen,clocks,electrical,routing,placement,macros``
passed all eight groups, with each partition at the ECO partition's 50.10 mW:

.. code-block:: text

   eco: cells 10385, added 11, removed 0, resized 11, moved 11, banned 0, slvt_pct 0.00, setup_ps 115.1, hold_ps 9.8
   PASS  frozen       3 of 3 items passed, 92 s
   PASS  ir           2 of 2 items passed, 657 s
   figures: ... setup_slack_ns=0.11639 hold_slack_ns=0.010174

=====================================  ================  ================
Top figure                             Frozen            ECO, in part
=====================================  ================  ================
Setup, SS / hold, FF                   +117.7 / +9.8 ps  +116.4 / +10.2 ps
Drop, VDD / VSS                        1.28% / 1.25%     1.29% / 1.26%
=====================================  ================  ================

The first try of this run failed on a missing TT view of the ECO partition,
because ``make eco-top`` builds only the SS and FF views that its layout
reads. ``make eco-partition-views`` builds all three, and ``make
signoff-eco`` runs it first. The ECO top's DRC, LVS, function, logic and
power groups and its whole sign-off were not run.
