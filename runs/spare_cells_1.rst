Spare cells at both levels
==========================

This run built release 1.1's spare cells into both levels and took the kit
update ECO through them again (commit ``79dfbca``). ``make partition-route
partition-views top-route`` rebuilt both levels with six threads, and ``make
eco-partition eco-partition-views eco-partition-gds eco-top eco-top-gds`` ran
the ECO on the new databases. The sign-off command was run on parts of each
level with ``--only`` (below), never as a whole run.

Placement
---------

The floorplan places 23 groups of 13 cells at each level right after the taps,
before the power grid connects the supplies. The partition's core is sized from
the netlist before that, and the die stayed at 103.22 x 103.22 um. The macros
and the clock, reset and supply pins are where they were. The other 57 of 107
signal pins moved along the south edge, by up to 22.7 um and each within its
third of the edge, because the pin placer follows the first global placement,
which the fixed spares shift. The same flow with an empty group plan placed
every pin exactly as release 1.0 did, so the spares alone move them. The top's
745 pins are all where they were, and the top was placed on the new views. To
keep the partition's pins as well, the groups would have to be placed after
that first placement, just before the pins, and so later than the floorplan
stage that the architecture names.

.. code-block:: text

   Spare group spare_g12 at (49.410, 51.570)
   Placed 299 spare cells in 23 groups
   spares          299 (27.2 um2), counted in the kinds above

The first placement stopped at the scan stitch, which took every scan flop and
met a spare flop on a dont_touch tie net (ODB-0372). Both levels' stitch now
leaves spare flops out. The partition's views then failed on the mean register
arrival, which an unclocked spare flop made infinite, so registers that no
clock reaches are left out of that mean.

Figures
-------

Cells count the spares, and the row below gives the design's own cells. The
release 1.0 figures are from the run ``release_1_0``.

=================================  ================  ===================
Figure                             Release 1.0       With spares
=================================  ================  ===================
Partition cells, routed            23,167            23,219
of which spares                    0                 299
Partition utilization, routed      54.3%             54.4%
Partition setup at placement       +5.7 ps           +34.8 ps
Partition setup / hold after CTS   +10.5 / +10.3 ps  +10.4 / +10.0 ps
Partition setup / hold, sign-off   +37.5 / +10.7 ps  +36.6 / +11.0 ps
Farthest partition cell            --                17.93 um (limit 20)
Top cells, routed                  10,366            10,284
of which spares                    0                 299
Top setup / hold after CTS         +83.4 / +10.9 ps  +66.6 / +10.0 ps
Top setup / hold, sign-off         +117.7 / +9.8 ps  +95.3 / +10.7 ps
Farthest strip or spine cell       --                27.86 um (limit 40)
ECO partition cells                24,399            24,398
ECO partition setup / hold         +4.6 / +14.9 ps   +3.8 / +11.1 ps
ECO top setup / hold (router)      --                +84.2 / +10.6 ps
=================================  ================  ===================

Setup at the top's detailed placement read -399.7 ps, against +37.0 ps in
release 1.0, on the credit path from the drain to the sequencer across the
die, which repair then buffered. After the clock tree the top read +66.6 ps.

Sign-off
--------

Each level was judged in parts with ``signoff run ... --only``, each part with
its own ``--out``. Every check that ran passed:

=========  ==================================================  ================
Level      Checks                                              Verdict
=========  ==================================================  ================
partition  size, equiv, structure, placement, macros, grid,    16 passed,
           routing, electrical, clocks, slack, constrained,    antenna N/A
           crossings, parasitics, corners, sdc, exceptions
partition  lvs, power, ir, gatesim                             4 passed
partition  drc                                                 passed
top        the 16 checks of the partition's first part         16 passed
top        lvs                                                 passed
top        power, ir                                           2 passed
=========  ==================================================  ================

.. code-block:: text

   partition: setup_slack_ns=0.036582 hold_slack_ns=0.010954
   partition: drop/VDD 0.38671 % (at most 0.5), drop/VSS 0.36929 % (at most 0.5), power 49.86 mW (TT workload)
   partition: size, the design has 20076 of the 48000 cells planned
   top: setup_slack_ns=0.095313 hold_slack_ns=0.010679
   top: drop/VDD 1.282 % (at most 1.5), drop/VSS 1.2544 % (at most 1.5), power 402.8 mW (TT workload)
   top: lvs opens 0 of 10748 nets open, shorts 0 shorts

The top's power and drop read each partition's power from the partition's
sign-off report. No whole partition run was made, so the partition's folder
for that report was pointed at its ``lvs,power,ir,gatesim`` run, whose power
check (49.86 mW) is the one that a whole run makes. The first top run of power
and drop, without that report, failed to start.

The structure check passes the spares' open outputs and tie nets, and the
partition's equivalence with its synthesis holds with the spares in. The
placed partition is also equal to the RTL in the equivalence step of CI.

The ECO kept every spare: ``make check-eco`` passed all four items (added
1,179, removed 0, resized 2,497, moved 1,069 in the partition, 11, 0, 11 and
11 at the top), and ``check-spares`` against the frozen layouts found all 299
spares of each level with the same master and place. The ECO partition's
frozen, placement and structure checks passed.

``make check-scan`` passed both designs, frozen and ECO: every chain shifts,
and the 23 idle spare flops of each level are left out of the chains.

Not checked
-----------

No whole sign-off run was made, so the top's DRC, both levels' record and
levels checks, and the function checks other than gatesim were not run on
these layouts. The flat timing, clock and top model checks, which read a whole
run's parasitics, were not run either, and neither was the sign-off of the
ECO top. The 367 top cells along the south edge, outside the strips and the
spine, are up to 132 um from a group, because the architecture plans no group
there.
