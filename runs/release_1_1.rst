Release 1.1
===========

Release 1.1 is a new base revision of both levels with the RTL of release
1.0. It adds spare cells at both levels, replaces the top's core_clk tree
above the partitions with a designed trunk, and hands off timing models of
the top that are never optimistic, with the constraints that the cluster
applies. The kit update ECO was run again on the new frozen databases.

Two runs made the release. The record run ``signoff_1_1`` was one ``make
signoff SIGNOFF_FLAGS=--record`` in the project's folder, started at commit
``d464bd0`` after the layouts had been built there. It signed off the four
designs with ``--record`` (SIGNOFF PASS with 28, 29, 29 and 30 checks, the
record check not applicable) and wrote their rows of ``runs/signoff.csv``
(commit ``141bbb8``). Its project checks ran with the clock report of commit
``945e460``, which leaves idle spare flops out; the first clock report on the
merged layouts had failed on their tied clock pins. The release run
``release_1_1``, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``f5d3b5d`` beside the project's folder, so that the lock
check ran too, rebuilt every level and signed off the four designs under the
release bars, each compared with that record. All 22 steps of the release
run passed in 153 minutes (9,171 s), with the pending list empty.

Between the two commits the layout scripts did not change. The sign-off
record, documents and the list of ``make signoff``'s steps did: the ECO top's
two further DRC draws were taken out of it, because each takes about eight
core-hours at three cores and held the record run's last sign-off phase for
over an hour. A first release run, started at ``141bbb8``, was stopped in its
partition sign-off for that reason. The release checkout's four DEFs equal
those of the record run byte for byte (``md5sum`` of each ``final.def``), so
the record run's checks and draws hold for the release's layouts too.

.. image:: release_1_1.png
   :width: 500

The routed ECO top, drawn by ``make eco-top-picture`` in the release run. The
trunk rises from the clock pin at the middle of the south edge through the
centre channel and runs along the spine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mpe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff steps: 22 passed, 0 failed of 22

Excerpts of the sign-off reports:

.. code-block:: text

   mpe_partition
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  record       17 of 17 items passed, 0 s

   mpe_top
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  lvs          7 of 7 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 3459 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

   mpe_partition_eco
   PASS  frozen       3 of 3 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1201 s
   PASS  record       17 of 17 items passed, 0 s

   mpe_top_eco
   PASS  frozen       3 of 3 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Figures
-------

======================================  ==================  ==================
Figure                                  Frozen              ECO
======================================  ==================  ==================
Partition setup SS / hold FF            +36.6 / +11.0 ps    +11.5 / +11.0 ps
Top setup SS / hold FF                  +138.8 / +9.7 ps    +133.4 / +9.9 ps
Flat between registers, SS / FF         +35.7 / +9.7 ps     +10.6 / +9.9 ps
core_clk insertion at SS / TT / FF      317.5 / 244.7 /     322.2 / 248.3 /
(top's registers, sign-off)             203.7 ps            206.7 ps
Partition copies less top, flat, SS     +4.1 to +6.6 ps     +4.7 to +7.3 ps
Partition copies less top, flat, FF     +1.0 to +2.9 ps     +1.3 to +3.3 ps
Partition copies less top, clock        -3.5 to -5.8 ps     -3.2 to -5.4 ps
report, SS
Partition drop, VDD / VSS               0.39% / 0.37%       0.39% / 0.37%
Top drop, VDD / VSS                     1.28% / 1.25%       1.29% / 1.26%
Power, TT workload                      402.8 mW            404.8 mW
Partition cells (own + spares)          23,219 (22,920 +    24,398
                                        299)
Top cells (own + spares)                10,504 (10,205 +    10,515
                                        299)
Partition utilization                   54.4%               54.9%
SLVT, partition / top / all levels      16.2% / 0.0% /      11.3% / 0.0% /
                                        15.3%               10.7%
Mutants, all / control (partition)      29/30, 18/20        29/30, 18/20
Mutants, all / control (top)            29/30, 20/20        29/30, 20/20
DRC markers judged, router violations   0, 0                0, 0
======================================  ==================  ==================

Against release 1.0 (``release_1_0``), the top's setup rose from +117.7 to
+138.8 ps and its insertion delay fell from 442.6 to 317.5 ps at SS. The
partition's own cells fell from 23,167 to 22,920 with the same RTL, as the
spares shift the placement and its repair.

Spare cells
-----------

Each level has 23 groups of 13 RVT cells, placed and fixed with the taps
before global placement. ``make check-spares`` in ``make checks`` and ``make
checks-eco`` held both levels to their plans, and the ECO to the frozen
layout:

.. code-block:: text

   spares: 23 groups of 23 planned, 299 spare cells
   spares: core: 22920 standard cells, farthest 17.93 um from a group, 0 over, limit 20 um
   spares: 23 groups of 23 planned, 299 spare cells
   spares: east strip: 4902 standard cells, farthest 27.86 um from a group, 0 over, limit 40 um
   spares: outside the strips and spine: 373 standard cells, farthest 131.95 um from a group, 0 over, not judged
   spares: spine: 1839 standard cells, farthest 22.95 um from a group, 0 over, limit 40 um
   spares: west strip: 3091 standard cells, farthest 27.81 um from a group, 0 over, limit 40 um
   spares: 299 spares of build/mpe_partition/final.def compared      (ECO)
   spares: 299 spares of build/mpe_top/final.def compared            (ECO)

======================  =============  =============  ==============
Level                   Own cells      Spare cells    Spare flops
======================  =============  =============  ==============
mpe_partition           22,920         299            23
mpe_top                 10,205         299            23
block (8 partitions)    193,565        2,691          207
======================  =============  =============  ==============

The scan check left the 23 idle spare flops of each level out of the chains
and traced all 19,746 working flops on the 36 chains. The clock report leaves
them out as well, since their clock pins sit on the low tie. The 373 cells
outside the strips and the spine at the top (repeaters in the channels and
the south edge's pin logic) are up to 132 um from a group; the plan places
groups only in the strips and the spine.

``make spare-trial`` ran again on the record run's ECO partition, which is
the release's byte for byte, and passed the frozen check as in
``spare_trial_1``:

.. code-block:: text

   trial: _38060_/A gets two inversions, setup slack 893.4 ps
   trial: spare_g12_flop is clocked from clknet_leaf_0__02613_
   eco: rerouting 6 nets
   PASS  frozen       4 of 4 items passed, 100 s
   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

Clock trunk
-----------

From the clock report (``make checks`` and ``make checks-eco``), partition
copies less the mean of the top's registers:

=======  ===================  ===================  =================  =================
Corner   Top's registers      Top's registers,     Copies, frozen     Copies, ECO
                                ECO
=======  ===================  ===================  =================  =================
SS       317.5 ps             322.3 ps             -3.5 to -5.8 ps    -3.2 to -5.4 ps
TT       244.7 ps             248.3 ps             -3.0 to -4.9 ps    -2.7 to -4.8 ps
FF       203.7 ps             206.7 ps             -1.7 to -3.5 ps    -1.5 to -3.4 ps
=======  ===================  ===================  =================  =================

Flat timing gives the copies +4.1 to +6.6 ps at SS and +1.0 to +2.9 ps at FF
(frozen), and +4.7 to +7.3 ps and +1.3 to +3.3 ps (ECO). Release 1.0's
insertion delay was 442.6 ps at SS (449.8 ps after the ECO), so the trunk
saved 125.1 ps at SS. The trunk has double spacing but the default width on
M6 and M7, because the kit allows no width there between 0.032 and 0.16 um.

Models
------

``make check-top-model`` compared each of the five models of each design
with flat timing under the cluster's constraints, at every port, for both
edges:

.. code-block:: text

   frozen  func SS  smallest margin +0.2 ps   1256 checks on 743 ports   PASS
   frozen  func TT  smallest margin +0.2 ps   1256 checks                PASS
   frozen  func FF  smallest margin +0.2 ps   1256 checks                PASS
   frozen  shift SS smallest margin +0.1 ps   1330 checks                PASS
   frozen  shift FF smallest margin +0.2 ps   1330 checks                PASS
   ECO     func SS / TT / FF, shift SS / FF: smallest margin +0.2 ps     PASS

The fit raised the reset arcs most: core_rst_n's setup to core_clk by
278.4 ps at SS, 215.1 ps at TT and 179.4 ps at FF (frozen).

DRC draws
---------

Besides the sign-off's own draw, the DRC windows of each ECO level were drawn
twice more, each draw in a folder of its own. The ECO partition's draws ran
in ``make signoff`` beside the top's sign-off. The ECO top's took about
2.6 hours each at three cores, so they ran in the record run, on the ECO top
that the release rebuilt byte for byte.

=================  ======  ================  ========  ==================================
Level              Seed    Windows           Result    Markers in rules not judged
=================  ======  ================  ========  ==================================
mpe_partition_eco  1       36 of 121         PASS      42,867 in 11 rules (1,408 s)
mpe_partition_eco  2       36 of 121         PASS      40,600 in 11 rules (1,419 s)
mpe_top_eco        1       240 of 1,200      PASS      949,467 in 13 rules (9,442 s)
mpe_top_eco        2       240 of 1,200      PASS      942,164 in 14 rules (9,310 s)
=================  ======  ================  ========  ==================================

With the sign-off's own draw, three draws of 36 windows judged at most 108
of the ECO partition's 121 windows and three of 240 at most 720 of the ECO
top's 1,200, since draws may overlap.

The project's checks
--------------------

``make checks`` (frozen) and ``make checks-eco`` passed every check:

=======================================  ================================  ================================
Check                                    Frozen                            ECO
=======================================  ================================  ================================
Four-state reset, RTL                    934 checks, seeds 1 to 3          (no RTL change)
Four-state reset, routed netlists        934 checks, seeds 1 to 3          934 checks, seeds 1 to 3
Scan shift                               36 of 36 chains, 19,746 flops     36 of 36 chains, 19,746 flops
Spare cells                              both levels to plan               both levels, and as frozen
Flat timing, SS / TT / FF, both modes    6 of 6                            6 of 6
Flat between registers, SS / FF          +35.7 / +9.7 ps                   +10.6 / +9.9 ps
Inner hold, flat against alone           shift 0.0 ps                      shift 0.0 ps
Top models against flat                  5 of 5                            5 of 5
Clock report, 3 corners, both levels     6 of 6                            6 of 6
Targets (SLVT, utilization, channels)    14 of 14                          14 of 14
ECO targets (``make check-eco``)         --                                4 of 4
=======================================  ================================  ================================

Port timing by edge of the ECO top (``make port-timing``; worst slack in ps,
flat through both levels in func under the cluster's constraints, budgets
counted from the edge at the clock pin):

.. code-block:: text

   edge            ports                  input setup at SS              input hold at FF               output setup at SS             output hold at FF
   west            op_, cmd_              +469.1 (cmd_data[2])           -174.4 (op_data[119])          -84.5 (op_ready)               +254.8 (cmd_done)
   east            res_                   +507.6 (res_ready)             -149.0 (res_ready)             -103.3 (res_valid)             +244.9 (res_last)
   south, APB      apb_p                  +2414.6 (apb_penable)          -1.1 (apb_paddr[10])           +2466.2 (apb_pready)           +75.4 (apb_prdata[11])
   south, scan     scan_                  -                              -170.3 (scan_in[34])           -                              +69.8 (scan_out[35])
   south, resets   core_rst_n, apb_rst_n  +923.9 (core_rst_n)            -                              -                              -

The negative figures come from counting the budgets from the clock pin, not
from the clock's arrival inside the block, as the integration notes explain;
sign-off, which counts them from that arrival, passes at every port.

The ECO's changes
-----------------

.. code-block:: text

   item        level          figure                                           limit                result
   banned      mpe_partition  0 in DEF, 0 in netlist                           0                    PASS
   banned      mpe_top        0 in DEF, 0 in netlist                           0                    PASS
   macros      mpe_partition  5 of 5 as frozen, 5 in ECO                       5 as frozen          PASS
   macros      mpe_top        8 of 8 as frozen, 8 in ECO                       8 as frozen          PASS
   SLVT share  mpe_partition  11.28% (2752 of 24398)                           <= 32%               PASS
   SLVT share  mpe_top        0.00% (0 of 10515)                               <= 32%               PASS
   SLVT share  all levels     10.70% (22016 of 205699, 8 partitions)           <= 32%               PASS
   changes     mpe_partition  added 1179, removed 0, resized 2497, moved 1069  as the ECO's record  PASS
   changes     mpe_top        added 11, removed 0, resized 11, moved 11        as the ECO's record  PASS

Final DEFs
----------

The md5 sums of the four final DEFs of the release run. A clean-checkout
``make signoff SIGNOFF_FLAGS=--release`` of ``7a6d1c3`` on another machine of
the same kind gave the same four sums, with every figure equal to the
README's, so the rebuild repeats across machines of this kind. The flow of
metal revision 1 holds the rebuilt ECO top to its sum before any edit.

.. code-block:: text

   level              md5 of final.def
   mpe_partition      a0faa1b07b5fb224c73b071884d1211a
   mpe_top            5bfb66f22120fe61bbecfa85affeece9
   mpe_partition_eco  8148d2dbf6a664db8e5c2e6155bb79c7
   mpe_top_eco        e53761da16b3ceff60bb37b9922d343a

What was not run
----------------

DRC ran on a sample of the windows of each level, as the sign-off command
draws them, three draws at each ECO level and one at each frozen level. The
memories have typical views only and an assumed power, so their paths, the
power and the drop are estimates. The models were compared with flat timing
only at the cluster constraints' drivers and loads, and read only by the
timing tool that writes them. The metal-only trial was judged by the frozen
check alone. No test patterns were generated.
