Release 1.0
===========

This run is the release of Bobolink-MPE. It rebuilt every level from a clean
checkout of commit ``4b17ff5`` and signed off four designs in one ``make
signoff SIGNOFF_FLAGS=--release``: the frozen partition, the frozen top, and
the kit update ECO of each. Every sign-off ran with ``--release`` and ``-j
12``, one at a time, and compared its figures with ``runs/signoff.csv``
(``record``), whose ECO rows ``eco_signoff_1`` wrote. Beside the sign-off
runs the same make built the next level, ran the project's checks on both
designs and the ECO's target check, wrote the top's views on its sign-off
parasitics and collected the hand-off views. The checkout sat beside the
project's folder, so the lock check ran too. All 20 steps passed in
127 minutes, with the pending list empty.

The checkout's four DEFs equal, byte for byte, those of ``signoff_closing``
(frozen) and ``eco_signoff_1`` (ECO), so the figures below are theirs too.

.. image:: release_1_0.png
   :width: 500

The routed ECO top, drawn by ``make eco-top-picture`` in this run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mpe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff steps: 20 passed, 0 failed of 20

Excerpts of the sign-off reports:

.. code-block:: text

   mpe_partition
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  drc          3 of 3 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 943 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  record       17 of 17 items passed, 0 s

   mpe_top
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  ir           2 of 2 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 2462 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

   mpe_partition_eco
   PASS  frozen       3 of 3 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  record       17 of 17 items passed, 0 s

.. code-block:: text

   mpe_top_eco
   PASS  frozen       3 of 3 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 2507 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Figures
-------

=====================================  ==================  ==================
Figure                                 Frozen              ECO
=====================================  ==================  ==================
Partition setup SS / hold FF           +37.5 / +10.7 ps    +11.2 / +14.9 ps
Top setup SS / hold FF                 +117.7 / +9.8 ps    +116.4 / +10.2 ps
Flat between registers, SS / FF        +36.8 / +10.7 ps    +10.3 / +13.1 ps
Clock offset, flat, SS / TT / FF       +0.9 / +0.4 / +0.5  +1.9 / +1.0 / +1.1 ps
Partition drop, VDD / VSS              0.39% / 0.37%       0.39% / 0.37%
Top drop, VDD / VSS                    1.28% / 1.25%       1.29% / 1.26%
Power, TT workload                     402.4 mW            404.6 mW
Partition cells, utilization           23,167, 54.3%       24,399, 54.9%
Top cells                              10,366              10,377
SLVT, partition / top / all levels     14.5% / 0.0% / 13.7%  10.95% / 0.0% / 10.4%
Mutants, all / control (partition)     29/30, 18/20        29/30, 18/20
Mutants, all / control (top)           29/30, 20/20        29/30, 20/20
DRC markers judged, router violations  0, 0                0, 0
=====================================  ==================  ==================

The ECO's changes
-----------------

From ``make check-eco`` in this run:

.. code-block:: text

   item        level          figure                                           limit                result
   banned      mpe_partition  0 in DEF, 0 in netlist                           0                    PASS
   banned      mpe_top        0 in DEF, 0 in netlist                           0                    PASS
   macros      mpe_partition  5 of 5 as frozen, 5 in ECO                       5 as frozen          PASS
   macros      mpe_top        8 of 8 as frozen, 8 in ECO                       8 as frozen          PASS
   SLVT share  mpe_partition  10.95% (2672 of 24399)                           <= 32%               PASS
   SLVT share  mpe_top        0.00% (0 of 10377)                               <= 32%               PASS
   SLVT share  all levels     10.40% (21376 of 205569, 8 partitions)           <= 32%               PASS
   changes     mpe_partition  added 1232, removed 0, resized 2435, moved 1073  as the ECO's record  PASS
   changes     mpe_top        added 11, removed 0, resized 11, moved 11        as the ECO's record  PASS

The ECO's own record counts 24,404 and 10,385 instances, where the sign-off
and the SLVT count give 24,399 and 10,377 placed cells: the record counts the
partition's five memories and the top's eight partitions too.

The project's checks
--------------------

``make checks`` (frozen) and ``make checks-eco`` passed every check:

=======================================  ============================  ============================
Check                                    Frozen                        ECO
=======================================  ============================  ============================
Four-state reset, RTL                    934 checks, seeds 1 to 3      (no RTL change)
Four-state reset, routed netlists        934 checks, seeds 1 to 3      934 checks, seeds 1 to 3
Scan shift                               36 of 36 chains, 19,746 flops 36 of 36 chains, 19,746 flops
Flat timing, SS / TT / FF, both modes    6 of 6                        6 of 6
Inner hold, flat against alone           shift 0.0 ps                  shift 0.0 ps
Top model against flat, data ports       within 6.7 ps                 within 6.9 ps
Top model, scan_in hold                  8.1 ps less than flat         10.0 ps less than flat
Clock report, 3 corners, both levels     6 of 6                        6 of 6
Targets (SLVT, utilization, channels)    14 of 14                      14 of 14
ECO targets (``make check-eco``)         --                            4 of 4
=======================================  ============================  ============================

Port timing by edge of the ECO top (``make port-timing``; worst slack in ps,
flat through both levels in func, budgets counted from the edge at the clock
port):

.. code-block:: text

   edge            ports                  input setup at SS              input hold at FF               output setup at SS             output hold at FF
   west            op_, cmd_              +597.8 (cmd_data[0])           -213.5 (op_data[103])          -255.4 (cmd_done)              +332.9 (cmd_done_tile)
   east            res_                   +615.5 (res_ready)             -220.7 (res_ready)             -208.6 (res_valid)             +317.1 (res_data[7])
   south, APB      apb_p                  +2448.6 (apb_penable)          -34.7 (apb_pwrite)             +2359.5 (apb_pready)           +109.5 (apb_prdata[10])
   south, scan     scan_                  -                              -229.3 (scan_in[34])           -                              +104.4 (scan_out[35])
   south, resets   core_rst_n, apb_rst_n  +887.5 (core_rst_n)            -                              -                              -

The frozen top's figures are within 16 ps of these. The negative figures
come from counting the budgets from the clock port, not from the clock's
arrival inside the block, as the integration notes explain; sign-off, which
counts them from that arrival, passes at every port.

Hand-off
--------

``make handoff`` collected GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC of both levels of both designs in ``build/handoff/frozen`` and
``build/handoff/eco`` (336 MB), and checked that none is missing.

What was not run
----------------

DRC ran on 240 of each top's 1,200 windows, as the sign-off command draws
them. The memories have typical views only and an assumed power, so their
paths, the power and the drop are estimates. The top's model is compared in
func mode only. No test patterns were generated.
