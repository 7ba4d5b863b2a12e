First top placement
===================

This run took mpe_top from its first synthesized netlist through detailed
placement (``make top-place``), with the partitions as a preliminary view: a
105.03 um square box with its pins on the south edge, M6 supply pins and
scalar timing arcs (setup 60 ps, clock to output 250 ps at SS). Every figure
that crosses the partition boundary is therefore an estimate. The top itself
is 6,719 cells after synthesis (3,014 registers) and 8,299 after placement,
with 3,014 scan flops in four chains (987, 985 and 985 on core_clk, 57 on
apb_clk) and a scan_en tree of 130 leaf and 8 branch buffers.

Reset path
----------

The first placed run missed setup by 191 ps. All ten worst paths started at
the core reset synchronizer, whose second stage feeds the port gates of
op_ready, cmd_ready and res_valid and the drain's counters across the whole
die:

.. code-block:: text

   u_core_reset_sync.stages[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   17.44 fF  224.59 ps slew  144.25
   ...
   res_valid (out)                                                          823.68
   633.00   data required time
   -190.68  slack (VIOLATED)

The platform bars every scan flop from repair, so the synchronizer stayed at
the weakest drive after the scan swap. The flow now lets repair size scan
flops (never a flop with Q or without a scan twin), and the path met.

Drop
----

The early drop run (``make top-ir``) feeds each rail at its bumps with 19 mW
of macros and an assumed 6 mW of logic in every partition, and the top's
cells at their default activity, at 0.7 V. The grid first kept only three of
the five M8 and M9 straps meant for each bump row and column, because the grid
builder drops straps of one rail that stand 2 um apart or less, and the clock
gates that the placer packs into the spine sat on the stock M5 and M6 pitch.

======================  ==============  ==============
Worst drop              before          after
======================  ==============  ==============
VDD, partitions         4.26 mV         3.30 mV (0.47%)
VSS, partitions         7.45 mV         6.20 mV (0.89%)
VDD, top cells          10.64 mV        3.97 mV (0.57%)
VSS, top cells          11.55 mV        7.24 mV (1.03%)
======================  ==============  ==============

The figures before come from an earlier placement, in which the 141 buffers
added for scan were not yet joined to the supplies. The straps now stand 4 um apart, five to a bump row or column, and the top's
M5 and M6 straps are twice as dense as the partitions'. The top's share is
1.5%, so the estimate leaves 0.47 points on VSS. It rests on the assumed
partition logic power and not on the workload's activity.

Results
-------

======================================  ===========  ==========
Item                                    Target       This run
======================================  ===========  ==========
WNS at SS after global placement        -55 ps       +9.7 ps
WNS at SS after detailed placement      -55 ps       +46.0 ps
Hold at SS, ideal clocks                             +41.3 ps
SLVT share                              32%          0%
West, spine, channels, east rows used                10.9, 10.3, 5.1, 8.6%
Global routing overflow (M2 to M7)                   30, with 7.3% used
Floorplan check                                      passed
Early sign-off (lock, sdc, constrained,              passed
exceptions, taps)
======================================  ===========  ==========

Global routing and the shift-mode timing ran on the placement before this one,
from the same scripts. The tightest routing area is at the mouth of the channel
between the third and fourth columns, at 96% of what detailed routing can fill,
because the placer puts part of the drain there rather than in the east strip.
Shift mode with ideal clocks gave setup +350 ps and hold +41 ps.

With the partition's views
--------------------------

The same scripts then ran on the views that the partition flow wrote from its
placed database (103.222 um square). The strips grew to 25.5 um because the die
stays at 500 x 232 um.

======================================  ===========  ==========
Item                                    Target       With views
======================================  ===========  ==========
Cells at the top, after placement                    9,702
WNS at SS after global placement        -55 ps       -37.8 ps
WNS at SS after detailed placement      -55 ps       +11.2 ps
Hold at SS, ideal clocks                             +36.1 ps
SLVT share                              32%          0%
West, spine, channels, east rows used                9.1, 13.8, 3.9, 7.8%
Global routing overflow (M2 to M7)                   32, with 6.8% used
Worst drop, partitions (VDD, VSS)       1.5%         0.45%, 0.69%
Worst drop, top cells (VDD, VSS)        1.5%         0.53%, 1.02%
Floorplan check and its fault test                   passed
Early sign-off (signoff/mpe_top.toml)                passed
======================================  ===========  ==========

The worst path runs from partitions_running, which gates op_ready, cmd_ready
and cmd_done on the west edge and res_valid on the east edge, through four
repeaters to cmd_ready (+11.2 ps). Shift mode with ideal clocks gave setup
+402 ps and hold +36 ps.

Not checked: any clock tree, the drop with the workload's power, and routing.
