First top route
===============

This run took mpe_top from synthesis to GDS on the partition's final views,
which were written from its routed database (``make top-route``, 4 threads),
and then ran the whole sign-off (``make top-signoff``). Each layout stage takes
under a minute, and the flow from the netlist to the merged GDS takes about
two. The trials that led to the fixes below ran first on the partition's
preliminary views and then on views written from its routed database before
they were final, so only the last column of the table comes from the final
views.

.. image:: top_route_1.png
   :width: 500

The picture shows the signal wires only. The buses run in the spine on M2, M4
and M6, the west and east strips hold the ingress and the drain, and M7 crosses
the partitions.

Clock tree
----------

The tree builder balances the partitions' clock pins against the insertion
delay that their views give, and is held to 20 ps of skew. Without that bound
it spent skew on timing. The top's registers then spread from 328 to 488 ps at
SS, and hold repair found 1,607 ends and added 2,023 buffers. With it, the
top's registers lie within 13 ps of each other at SS and the port registers
within 9.3 ps of their mean.

Most of the remaining hold ends were on the scan chains. Of 2,997 shift paths
between registers, 1,830 crossed from one clock gate's branch to another, and
1,363 of the 1,371 shift paths under 10 ps of hold slack were among them. The
chains are now stitched one clock branch after another.

Spine and channels
------------------

The first global route overflowed 363 gcells, all of them in the spine at the
mouth of the third channel (378.5, 114.0 um, 105% of what detailed routing can
fill). The placer had packed the drain's result buffer there. Timing repair
also added 3,725 buffers on the 3,292 nets into or over the partitions against
crosstalk, which no sign-off limit asks for, and that repair is now turned off
in the tool settings.

The drain's registers and the logic that only they feed or that only feeds
them are now fenced into the east strip during global placement. The fence
kept the result ports' buffers out of the strip, and 69 of them landed in the
spine, so that the spine's east end overflowed instead (1,764). They are now
set beside their pins and the fence is dropped before detailed placement. One
gcell then stayed over, at the clock pin of u_partition_6, where the tree's wide
rule took three tracks on a net into the partition. The tree now keeps that
rule off the nets into the partitions.

Detailed routing first stopped on 872 partition pins with no access point,
because the partitions were placed on the site grid and their M5 pins missed
the M5 tracks. place_macro now sets them on the tracks, which makes every
channel 11.978 um wide.

Sign-off fixes
--------------

The layout check found 2,088 n-wells inside the partitions with no tap,
because it knows only the top's own tap cell. The top now uses the partition's
tap cell (TAPCELL_ASAP7_75t_L), and the check passes. The flow leaves scan_en
free after the tree so that hold repair covers the chains, and repair then
merged the scan_en leaves (widest net 46 pins). Fixing the whole scan_en tree
left the trunk unbuffered, with 0.71 ns of slew at the branch buffers, so only
the leaves are fixed now.

Static drop
-----------

Once the top's sign-off named the partition's own run, each partition counted
with the 49.86 mW of its workload (398.9 mW over the eight), twice the 25 mW
that the early drop run had assumed. The drop at the partitions then missed
the top's 1.5% share:

.. code-block:: text

   fail drop/VDD: 1.8001 % (at most 1.5), 12.6 mV at u_partition_1 (192.408, 173.779)
   fail drop/VSS: 1.9763 % (at most 1.5), 13.8 mV at u_partition_0 (77.208, 173.395)

The M7 straps now stand 2.16 um apart instead of 5.4 um, at 0.608 um, the
widest odd multiple of 32 nm that the M7 rules allow. That brought VDD under
the share but left VSS at 1.79%, at the four outer partitions. VSS has 36
bumps to VDD's 50, and its bump columns stop 50 um short of both die edges, so
the outer partitions read about twice the drop of the inner ones (12.5 mV
against 5 to 6 mV). One more VSS strap on M8 and M9 in each gap between the
bump bands, clear of every pad, took VSS to 1.42%.

Results
-------

Each row compares the run before a fix with the run after it.

=======================================  ==================  ==================
Item                                     Before the fix      After it
=======================================  ==================  ==================
Top register clock spread at SS          328 to 488 ps       397 to 410 ps
Hold ends after the tree                 1,790               488
Hold buffers, after tree and route       1,901 and 2,740     509 and 1,267
Buffers against crosstalk, global route  3,725               0
Global routing overflow (M2 to M7)       363                 0
Partition pins without router access     872                 0
Widest scan_en leaf net                  46 pins             41 pins
Untied n-wells                           2,088               0
Static drop, VDD and VSS                 1.80% and 1.98%     1.48% and 1.42%
=======================================  ==================  ==================

The final layout gave these figures at sign-off.

=====================================  ================  ================
Item                                   Target            Result
=====================================  ================  ================
Setup WNS at SS                        >= 0              +139.2 ps
Hold WNS, worst corner                 >= 0              +0.2 ps (FF)
Port register skew, worst corner       <= 55.6 ps        13.1 ps
Clock pin slew at TT                   <= 60 ps          24.6 ps
Router violations, DRC (judged rules)  0                 0, 0
Static drop, VDD and VSS               <= 1.5%           1.48%, 1.42%
Cells at the top, cell area                              9,978, 1,789 um2
=====================================  ================  ================

The partitions_running register, which gates cmd_ready, op_ready, res_valid
and cmd_done across the die, meets setup after the tree with +192.6 ps to
cmd_ready at SS. The worst setup path at SS runs from op_valid into the enable
of the ingress's activation clock gate (+139.2 ps). The worst hold path runs
from op_data[106] into u_ingress.act_beat_data[106] at FF (+0.2 ps), because
that register's gated branch arrives 49 ps after the register that the input
delay counts from, at the slow end of the derates.

The core_clk tree reaches the top's registers at 416 ps at SS (304 ps at TT,
239 ps at FF). On the layout before the grid change it reached them at 406 ps
and the partitions' clock pins at 253 to 261 ps. The views
state 101 to 153 ps from the pin to the partition's registers, so the tree
sees them balanced. The views' clock arcs read shorter than the partition's
own sign-off arrival (208.9 ps at SS), so the partitions' registers come late.
The clock report (``make check-clocks``), which adds the partition's own
insertion delay to the arrival at its pins, puts them 36.5 ps after the top's
at SS. A flat run with each level's extracted parasitics, averaging every
partition register's arrival midway between early and late, puts them 73 ps
after at SS and 43 ps after at FF. Flat timing between registers still
passes, with +16.7 ps of setup from the partitions into the top at SS and
+23.6 ps of hold from the top into the partitions at FF.

Whole sign-off
--------------

The first whole run, on the layout before the grid change, failed two checks,
both in the configuration:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 75 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], apb_pwdata[11], ...
   FAIL  levels       0 of 1 items passed
           fail mpe_partition: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mpe_top (not signed off): 27 passed; failed: structure, levels

The 75 inputs are the reserved bits apb_pwdata[31:3] and cmd_data[63:18],
which the interface description has written as zero and ignored. They are now
listed with that reason, and the configuration names the partition's own run.
Every other check passed in that run, DRC among them (no marker in a judged
rule on 240 windows, and 399,405 markers in rules that stock blocks break too)
and LVS. That run counted no power in the partitions, so its drop read 0.14%
and 0.20%. The second whole run, with the partition's run named, failed only
the drop as above and was stopped during DRC. The third whole run, on the
stronger grid, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  routing      6 of 6 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 5868 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures replaced the first run's in ``runs/signoff.csv`` (a run of the
moved groups with ``--record``). The whole run took 98 minutes on 4 threads,
of which DRC took most.

What was not checked
--------------------

The tree is balanced to the views, not to the flat arrival, so the offset
above stands until the partition's views state its real insertion delay, and
the flat figures above come from the layout before the grid change. Hold
leaves 0.2 ps at FF on the ingress's input ports, and the drop leaves 0.02
points of the top's share on VDD, and the early drop run
(``make top-ir``) still assumes 25 mW a partition and feeds whole pads, so it
reads lower than sign-off. The DRC deck ran on 240 of the die's 1,200 windows.
Paths through the partitions' memories and the drop rest on typical-only
memory models and assumed macro power, so they are estimates.
