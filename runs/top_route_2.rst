Second top route, with the stretched core reset
===============================================

This run rebuilt both levels from a clean checkout of commit ``be4797e`` and
signed them off in one ``make signoff``: the partition through routing, its
views and its whole sign-off, then the top through routing and its whole
sign-off, the project's checks and the hand-off views. Both levels' figures
were written to ``runs/signoff.csv`` with ``--record``. Two changes since
``top_route_1`` decided it, a fix of the RTL and a fix of the partition's
timing views.

.. image:: top_route_2.png
   :width: 500

Core reset held for six edges
-----------------------------

The run ``+test=core_reset_short`` pulses core_rst_n low across exactly one
core_clk edge during a drain. Before the fix, 6 of its 18 pulses let two beats
of the cut drain out after the reset, and the drain then stayed busy:

.. code-block:: text

   ERROR [1114.000 ns, edge 1002] 2 stale result beats with no DRAIN since a core reset,
     the first transferred at edge 310, 6 edges after core_rst_n fell: beat 8
     (row 2, lane 0, res_last 0) of the drain that the reset cut
   ERROR [1114.000 ns, edge 1002] STATUS 00000009 after a core reset and no command since

The top's synchronized reset lasted one cycle, and the partitions take it two
register stages later, so the top had left reset while each partition's
output register still sent the drain's words. The top now holds its core
logic in reset until a counter has seen five more edges (DR-15 in the design
review). Four registers were added at the top, and the partition is unchanged.

The longer reset moved the end of the core reset, as the APB side sees it, by
five core_clk cycles, still within the 8 apb_clk cycles that the interface
description allows. The testbench's register reads had assumed an earlier end
and failed on PSLVERR at power-on. They now retry within those 8 cycles, as
the CTRL write already did, and the limit of 16 apb_clk cycles on
an access phase is now held across every core reset, with added resets of 40
and 100 cycles across a whole transfer. All twelve runs pass.

Partition views without wires
-----------------------------

The view script extracted the partition's parasitics and wrote the views
straight after, but extraction keeps its result in the database and timing
had no wires at all: 24,822 drivers were unannotated. Every arc of the views
was short, and the clock arcs most. Reading the extraction back into timing
before writing the views fixed it:

=====================================  ================  ================
Item at SS                             Before the fix    After it
=====================================  ================  ================
View's clock tree path, lowest slew    101 to 143 ps     177 to 213 ps
Mean register arrival in the view      124 ps            192 ps
Partition registers less top's         +38.0 ps          -22.8 ps
=====================================  ================  ================

The offset is that of the clock report (``make check-clocks``), on the top
rebuilt with the new RTL before and after the views were fixed. The sign-off
run on the first of these was stopped before it gave figures, so the effect
on slack is seen only against ``top_route_1``, whose hold of +0.2 ps became
+10.1 ps here.

The partition's own sign-off was unaffected, since it extracts for itself, and
so were the flat timing runs, which read sign-off's parasitics.

Clock offset between the levels
-------------------------------

The tree builder now balances each partition's clock pin to the view's latest
clock arc, which is a memory's clock pin (201 ps mean at SS), while the
partition's registers arrive at 185 ps. The partitions' registers therefore
come 23 ps before the top's. Two trials put one buffer ahead of each
partition's clock pin after the tree, on a copy of the layout:

=============================  =============  ===========  ==========
Buffer                         Offset at SS   Setup (SS)   Hold (FF)
=============================  =============  ===========  ==========
none (this run)                -22.8 ps       +92.7 ps     +10.1 ps
BUFx2, RVT                     +20.1 ps       +83.2 ps     +7.3 ps
BUFx2, LVT                     not measured   +107.1 ps    -0.5 ps
=============================  =============  ===========  ==========

Neither gained margin, and the LVT trial failed hold on op_data[106] into the
ingress, a port path that the offset does not touch. Its hold repair had
simply landed differently. The layout keeps no buffer, and the offset stays
open.

Results
-------

Both levels gave SIGNOFF PASS in the one run. The partition's figures are
those of ``partition_route_1``, since its netlist and layout came out the same
on the rebuilt machine at the same thread count.

.. code-block:: text

   SIGNOFF PASS mpe_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 383 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 4033 s
   PASS  drc          3 of 3 items passed, 6175 s
   SIGNOFF PASS mpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ================  ================  ================
Item                                   Target            top_route_1       This run
=====================================  ================  ================  ================
Setup WNS at SS                        >= 0              +139.2 ps         +92.7 ps
Hold WNS, worst corner                 >= 0              +0.2 ps (FF)      +10.1 ps (FF)
Port register skew, worst corner       <= 55.6 ps        13.1 ps           6.1 ps
Clock pin slew at TT                   <= 60 ps          24.6 ps           27.1 ps
Static drop, VDD and VSS               <= 1.5%           1.48%, 1.42%      1.48%, 1.42%
Mutants caught, all and control        >= 85%, 70%       29/30, 20/20      29/30, 20/20
Cells at the top, cell area                              9,978, 1,789 um2  10,397, 1,823 um2
=====================================  ================  ================  ================

The worst setup path at SS now runs from cmd_data[2] into the sequencer's
second queue entry, and the worst hold path at FF from apb_paddr[1] into the
APB request address register. The top has 419 cells more than in
top_route_1. The reset counter accounts for a few of them, and the rest were
not broken down. Across the eight partitions the design has 195,733 placed cells
(8 x 23,167 + 10,397).

The project's checks passed in the same run. Flat timing between registers
gave +36.8 ps of setup at SS and +10.7 ps of hold at FF in both modes, with
no shift of the partition's inner hold, and the scan shift passed through all
36 chains:

.. code-block:: text

   flat timing: between registers, setup WNS 36.8 ps and hold WNS 28.3 ps
   PASS: flat timing in func at ss
   flat timing: between registers, setup WNS 474.3 ps and hold WNS 10.7 ps
   PASS: flat timing in func at ff
   36 passed, 0 failed
   SCAN SHIFT PASS
   signoff steps: 7 passed, 0 failed

The whole ``make signoff`` took 131 minutes on 15 cores, the partition's
stages on 8 threads and the top's on 4. The top's DRC took 103 minutes of
it. The lock check reads "not applicable" here because the clean checkout stood
outside the project's folder. The same configuration passes it in the
working copy.

What was not checked
--------------------

The clock offset of -22.8 ps between the levels stays open (see above and
``signoff/pending``). DRC ran on 240 of the die's 1,200 windows, and 850,099
markers lie in 13 rules that the command does not judge. The drop, the power
and the paths through the memories rest on the kit's typical-only memory
views and the assumed macro power, so they are estimates. The top's hand-off
views were rewritten with the fixed view script but have not been compared
with a flat run.
