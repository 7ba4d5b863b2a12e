Closing sign-off of the frozen design
=====================================

This run rebuilt both levels from a clean checkout of commit ``652359e`` and
signed them off in one ``make signoff``: the partition through routing, its
views and its whole sign-off, then the top through routing and its whole
sign-off, the project's checks and the hand-off views. Both levels' figures
were written to ``runs/signoff.csv`` with ``--record``. All seven steps
passed in 124 minutes, with the pending list empty.

The design is that of ``top_route_3`` (the top's routed DEF is the same, byte
for byte) with one more testbench check: a read that completes with PSLVERR
must read zero. The partition's netlist and layout are those of
``partition_route_1``.

.. image:: signoff_closing.png
   :width: 500

Results
-------

.. code-block:: text

   SIGNOFF PASS mpe_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 3497 s
           note: survivor 20 (all): rtl/mpe_ingress.v:238: u_ingress.row[1] stuck at 0 ...
   PASS  drc          3 of 3 items passed, 5639 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   signoff steps: 7 passed, 0 failed

=====================================  ================  ================
Figure                                 top_route_2       This run
=====================================  ================  ================
Top setup, SS                          +92.7 ps          +117.7 ps
Top hold, FF                           +10.1 ps          +9.8 ps
Top drop, VDD / VSS                    1.48% / 1.42%     1.28% / 1.25%
Top cells placed                       10,397            10,366
Top mutants, all / control             29/30, 20/20      29/30, 20/20
Partition setup / hold                 +37.5 / +10.7 ps  +37.5 / +10.7 ps
Partition drop, VDD / VSS              0.39% / 0.37%     0.39% / 0.37%
Partition mutants, all / control       29/30, 18/20      29/30, 18/20
Flat, between registers, SS / FF       +36.8 / +10.7 ps  +36.8 / +10.7 ps
Clock offset (clock report), SS        -22.8 ps          -3.9 ps
Clock offset (clock report), TT        not recorded      -1.8 ps
Clock offset (clock report), FF        +28.4 ps          -0.3 ps
Clock offset (flat timing), SS / FF    not printed       +0.9 / +0.5 ps
SLVT, partition / top / all levels     14.5% / -- / --   14.5% / 0.0% / 13.7%
=====================================  ================  ================

The top's mutant draw moved with the new RTL of the APB slave. Mutant 103,
the core side's clearing of its answer when it raises the acknowledge during
a core reset, survived the first run of the new RTL and is caught here by
``+test=apb_reset``. Top #20 and partition #6, #95 and #107 survive, each with
a written argument in the document on surviving mutants. The design's cells
number 195,702 (8 x 23,167 + 10,366).

The project's checks passed in the same run: the four-state reset check
(934 checks, and seeds 1 to 3 from random starts), the scan shift through all
36 chains, flat timing at SS, TT and FF in both modes, the comparison of the
top's timing model with flat timing at SS and FF, the clock report and the
targets (channels 11.98 um, spine 11.88 um).

What was not run or is an estimate
----------------------------------

The lock check is not applicable outside the project folder, where the lock
is missing. The drop, the power and every path through the memories rest on
typical-only memory views and the assumed macro power. DRC covered 240 of
the top's 1,200 windows and 36 of the partition's 121. The kit update ECO is
not part of ``make signoff`` and did not run here. The top's timing model
still differs from flat timing by up to 14.8 ps outside the resets
(``top_model_1``).
