First whole sign-off of the ECO top
===================================

This run took the whole sign-off of ``signoff/mpe_top_eco.toml`` on the ECO
top of ``eco_partition_1`` (the frozen top of ``signoff_closing`` after
``make eco-top``, whose session read the frozen partition's clock tree views,
not the ECO partition's, as ``signoff_1_3`` found), at commit ``ebef5b9`` with
the project's build, not a clean checkout. It ran with ``-j 8`` and without
``--record``, in 54 minutes. The project's checks on the ECO hierarchy
(``make checks-eco``, added at ``59513cc``) then ran on its netlists and its
sign-off parasitics.

Results
-------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  gatesim      24 of 24 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 3226 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail mpe_partition: build/mpe_partition_eco/signoff/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mpe_top_eco: run once with --record, and commit it
   SIGNOFF FAIL mpe_top_eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Every check that judges the design passed, DRC, LVS and the gate-level
simulation included. ``levels`` failed because the ECO partition's only
whole run (``eco_partition_1``) failed on its missing record row, and
``record`` because the ECO top has none either. Both need runs with
``--record``, which the release run makes. The ECO top is not signed off by
this run.

=====================================  ================  ================
Top figure                             Frozen            ECO
=====================================  ================  ================
Setup, SS / hold, FF                   +117.7 / +9.8 ps  +116.4 / +10.2 ps
Drop, VDD / VSS                        1.28% / 1.25%     1.29% / 1.26%
Power (TT, workload)                   402.4 mW          404.6 mW
Placed cells                           10,366            10,377
Mutants, all / control                 29/30, 20/20      29/30, 20/20
Router violations, DRC                 0, 0              0, 0
=====================================  ================  ================

Checks on the ECO hierarchy
---------------------------

``make checks-eco`` passed all of its checks on the ECO netlists and
parasitics:

- four-state reset on the routed netlists of both levels (934 checks), and
  from random starts with seeds 1 to 3;
- scan shift through all 36 chains (19,746 flops; 522 or 523 in each
  partition chain, 988, 986, 986 and 58 at the top);
- flat timing at SS, TT and FF in both modes, with an inner hold shift of
  0.0 ps and a clock offset, partitions less top, of +1.9 ps at SS, +1.0 ps
  at TT and +1.1 ps at FF;
- the clock report: core_clk arrives at the top's registers at 449.8 ps at
  SS, 338.3 ps at TT and 274.3 ps at FF;
- targets (utilization, SLVT, channels of 11.98 um and spine of 11.88 um).

The top's model against flat timing
-----------------------------------

The check ran first on views that the ECO top's view script extracted
itself. Those differed from flat timing by up to 15.8 ps on the data ports
at SS (the clock-to-output of res_valid) and asked up to 14.8 ps too little
hold at scan_in. Views written on the sign-off parasitics of each corner
(``VIEW_SPEF``, which ``make top-views`` and ``make eco-top-views`` now pass)
gave, against the same flat runs:

.. code-block:: text

   group   setup                          hold                           clock-to-output max            clock-to-output min
   op_        +5.6 op_data[254]              +6.9 op_valid                  +0.4 op_ready                  +0.0 op_ready
   cmd_       +2.6 cmd_data[1]               +5.6 cmd_valid                 +1.0 cmd_done_tile             -0.3 cmd_done_tile
   res_       -0.2 res_ready                 +0.3 res_ready                 +0.8 res_data[192]             +0.1 res_data[5]
   apb_p      -0.8 apb_paddr[7]              +0.9 apb_paddr[11]             +1.3 apb_pready                +0.9 apb_prdata[30]
   scan_         -                          -10.0 scan_in[28]                  -                           +6.8 scan_out[22]
   reset    -413.6 core_rst_n                   -                              -                              -

(SS, model less flat, in ps.) On the data ports the model is within 7 ps of
flat, and where it differs it asks more hold than flat. At scan_in it asks
up to 10.0 ps less hold than flat, and the reset arcs still carry the clock
insertion delay.
