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
=======================================  ==================  ==================

The final layout gave these figures at sign-off.

=====================================  ================  ================
Item                                   Target            Result
=====================================  ================  ================
Setup WNS at SS                        >= 0              +93.0 ps
Hold WNS, worst corner                 >= 0              +11.5 ps
Port register skew at SS               <= 55.6 ps        9.3 ps
Clock pin slew at TT                   <= 60 ps          25.8 ps
Router violations, DRC (judged rules)  0                 0, 0
Static drop, VDD and VSS               <= 1.5%           1.80%, 1.98%
Cells at the top, cell area                              10,692, 1,843 um2
=====================================  ================  ================

The partitions_running register, which gates cmd_ready, op_ready, res_valid
and cmd_done across the die, meets setup after the tree. The worst setup path
at SS runs from cmd_valid into the sequencer's tail register (+93.0 ps).

The core_clk tree reaches the top's registers at 406 ps at SS (296 ps at TT,
231 ps at FF) and the partitions' clock pins at 253 to 261 ps. The views
state 101 to 153 ps from the pin to the partition's registers, so the tree
sees them balanced. In a flat run, with each level's extracted parasitics, the
partitions' registers arrive at 479 ps on average at SS, 73 ps after the top's,
and 43 ps after them at FF. The views' clock arcs read shorter than the
partition's own sign-off arrival (208.9 ps at SS), and the offset follows from
that. Flat timing between registers still passes, with +16.7 ps of setup from
the partitions into the top at SS and +23.6 ps of hold from the top into the
partitions at FF.

Whole sign-off
--------------

The first whole run on this layout gave the setup, hold and power figures
recorded in ``runs/signoff.csv``. Its report was overwritten by a second whole
run, started after the structure and levels settings were corrected, and that
second run had not finished when this record was written. The verdict of the
first run was not kept. The checks were then run in groups on the same
layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  levels       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.8001 % (at most 1.5), 12.6 mV at u_partition_1 (192.408, 173.779)
           fail drop/VSS: 1.9763 % (at most 1.5), 13.8 mV at u_partition_0 (77.208, 173.395)

Placement, macros, grid, corners, parasitics, constrained and exceptions
passed as well, and lock, design, bench, coverage and mutants pass in CI. The
static drop misses the top's share. Each partition counts with the 49.86 mW of
its own workload run, 398.9 mW over the eight, of which 41.5 mW a partition is
in its memories. The early drop run that sized the grid assumed 25 mW a
partition (top_placement_first). The drop item stands in ``signoff/pending``.
DRC, LVS and the gate-level simulation of this layout were left to the second
whole run. Runs of those groups on earlier versions of this layout passed
DRC on 240 windows and LVS.

What was not checked
--------------------

The tree is balanced to the views, not to the flat arrival, so the offset
above stands until the partition's views state its real insertion delay. The
DRC deck ran on 240 of the die's 1,200 windows. Paths through the partitions'
memories and the drop rest on typical-only memory models and assumed macro
power, so they are estimates.
