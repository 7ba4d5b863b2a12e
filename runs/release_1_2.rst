Release 1.2: metal revision 1
=============================

Release 1.2 is metal revision 1 of release 1.1's kit update ECO top. A CTRL
write while the engine is busy fails with PSLVERR only if it would change
format or index width; any other such write completes and takes effect, so
software can clear enable to hold new commands while queued work finishes.
ID gains the metal revision in bits 11:8 and reads 0x4D50_0104 at LANES = 4.
The change is made in the metal layers only, from spare cells of the top, and
the partitions are release 1.1's ECO partition.

The run ``rev1_signoff_1`` was made in the project's folder on a new machine
of the same kind. It rebuilt the four levels of release 1.1 from commit
``5c102c3`` (``make eco-top``, 7 minutes), built the revision (``make
rev1-rtl rev1-synth rev1-eco rev1-gds``, 47 seconds) and signed off the ECO
partition (``make eco-partition-signoff``), whose sign-off report the
revision's reads; that run compared its figures with release 1.1's rows and
passed its record check. It then signed off the revision with ``--record``
at commit ``abddfb7`` (``make rev1-signoff REV1_SIGNOFF_FLAGS=--record``),
which wrote its rows of ``runs/signoff.csv``, wrote the revision's views
(``make rev1-views``), ran ``make checks-rev1`` and drew the DRC windows
with further seeds. Between the two commits the revision's ECO script did
not change; its make steps gained the base comparison ahead of the ECO and
the pictures, and the testbench gained the cases of +test=ctrl_busy.

The release run ``release_1_2``, one ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit ``d04cfb0``, then rebuilt all five designs
with the same DEFs and gave SIGNOFF PASS at each under the release bars, with
the project's checks passing (section Release run). Release 1.2 is commit
``d04cfb0``.

.. image:: release_1_2.png
   :width: 500

The south-west corner of the revision's top (``make rev1-picture``,
``change.png``), 60 x 35 um: the west strip's spare group spare_g00 lies at
about (11 to 15, 20) um, and the new wires run from it to the sequencer's
CTRL registers and the APB slave's answer register near the south edge.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS mpe_top_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mpe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check is not applicable in a run with ``--record``, which wrote
the 16 figures of mpe_top_rev1 to ``runs/signoff.csv`` (commit ``aadb664``).
The pending list was empty during the run.

The base
--------

Before any edit, ``make rev1-base`` held the rebuilt ECO top to the md5 sum
that release 1.1's record gives (section Final DEFs), and the ECO stops on
any difference:

.. code-block:: text

   base: runs/release_1_1.rst gives the sums of mpe_partition, mpe_partition_eco, mpe_top, mpe_top_eco
   base: mpe_top_eco e53761da16b3ceff60bb37b9922d343a, record e53761da16b3ceff60bb37b9922d343a
   base: PASS

All four DEFs of this rebuild equal release 1.1's sums, on a third machine of
the same kind (after the release run and the run of ``7a6d1c3``), so the
rebuild repeats across machines of this kind:

.. code-block:: text

   a0faa1b07b5fb224c73b071884d1211a  build/mpe_partition/final.def
   8148d2dbf6a664db8e5c2e6155bb79c7  build/mpe_partition_eco/final.def
   5bfb66f22120fe61bbecfa85affeece9  build/mpe_top/final.def
   e53761da16b3ceff60bb37b9922d343a  build/mpe_top_eco/final.def

``tests/checks/base_test.sh`` showed the comparison failing on the ECO top
with one cell moved by a site, on a record whose sum lacks a digit, on a
record without the level's line and on one without the section.

The netlist reading
-------------------

The RTL change is ``eco/rev1_rtl.patch`` on ``mpe_sequencer.v``: ID_VALUE
gains 0x100, ``ctrl_keeps_format`` compares bits 1 and 2 of the written data
with CTRL's format and index width, ``ctrl_write`` is allowed while busy when
they are kept, and the error's busy term needs a change. ``make rev1-synth``
synthesized the patched copy with the top's own script into the reference
netlist: 6,752 cells against 6,751 for the base RTL, with the same 3,018
flops, the difference being restructured logic around the sequencer.

Read against the 1.1 ECO top's netlist, the change needs:

- The busy rule: seven cells. The ECO top holds both polarities of the
  written format and index width and of CTRL's format and index width on
  short nets near the sequencer. Each comparison is an XOR or XNOR, which the
  kit update bans, so each is built from two cells: a NOR2 ahead of an AOI22
  (format kept) and a NAND2 ahead of an OAI22 (index width kept). A NAND2
  gives "the write changes either", an inverter takes the busy state from its
  existing inverse (net ``_03633_``), and a MAJI with one input low is the
  NAND2 that gives "the write is allowed". That net replaces ``_03633_`` at
  the CTRL write enable's AND4 and at the error's OA331. The plan estimated
  about eight.
- The revision bit: two cells. Bit 8 of the core side's answer register
  exists and loads zero. A NOR2 of its hold term and the term that loads the
  ID's other one bits, and an inverter, feed its D pin. The plan estimated
  about two.

Nine cells in all, no spare flop, clock pin, chain or crossing.

The ECO
-------

``eco/rev1.tcl`` checks every net and pin that the reading named and stops
on a mismatch, compares the spares it uses with ``eco/rev1_spares.txt``,
connects them, times the new paths on estimated wires at SS and FF under the
kit update's extraction, and only then reroutes the changed nets, extracts
them with the kit update's rules and checks antennas and routing. It uses
nine spares of group spare_g00 in the west strip, 23 um in x plus y from
CTRL's format register:

=====================  ===============  ========================================
Spare                  Master           Function
=====================  ===============  ========================================
spare_g00_nor2_0       NOR2xp33         written format NOR CTRL's inverse
spare_g00_aoi22        AOI22xp5         format kept
spare_g00_nand2_0      NAND2xp5         written width NAND CTRL's width
spare_g00_oai22        OAI22xp5         index width kept
spare_g00_nand2_1      NAND2xp5         the write changes either
spare_g00_inv_0        INVx2            busy
spare_g00_maj          MAJIxp5          write allowed (NAND2, C low)
spare_g00_nor2_1       NOR2xp33         bit 8 load, inverted
spare_g00_inv_1        INVx2            bit 8 next state
=====================  ===============  ========================================

A first version (commit ``5f16c78``) tapped CTRL's format, the index width's
inverse and the busy state on their own long nets with seven spares. Each
tapped net is routed again whole, so its new metal spread over 13 windows of
10 um, against 7 for the final version, as the message of commit ``4f4a70b``
gives them; the DRC window report below, on the sign-off's grid, finds 8 for
the final version. Taking the polarities found on short nets and building
each XOR from a NOR2 or NAND2 ahead of the AOI22 or OAI22 cost two more
spares.

.. code-block:: text

   rev1: 18 nets changed: _02967_ _03633_ _03662_ _03674_ _06418_ _06420_ net1418 rev1_busy
         rev1_ctrl_write_allowed rev1_format_changes rev1_format_nor rev1_format_same
         rev1_id8_load_n rev1_id8_next rev1_width_nand rev1_width_same spare_g00_hi spare_g00_lo
   rev1: 0 antenna violations, 0 routing violations
   eco: cells 10523, added 0, removed 0, resized 0, moved 0, banned 0, slvt_pct 0.00, setup_ps 127.3, hold_ps 9.9

A DEF comparison of the base and the revision differs only in those 18 nets:
components, pins, special nets and rows are equal. The revision's DEF has md5
``c7852f382b4ecc0cacd8356f31b2d360`` in this run and in an earlier run of the
same script.

New paths
---------

The new core_clk paths, timed by the ECO script at SS and FF under the kit
update's extraction, first on estimated wires before the routing was
committed, then on the routed and extracted wires
(``build/mpe_top_rev1/new_paths_*.rpt``). The slack of the worst path into
each endpoint, in ps:

==================  ===========  ===========  ===========  ===========
Endpoint            SS setup,    SS setup,    FF hold,     FF hold,
                    estimated    routed       estimated    routed
==================  ===========  ===========  ===========  ===========
cmd_ready_reg       +183.3       +243.8       +183.7       +173.7
core_read_data[8]   +238.1       +281.8       +94.0        +88.3
ctrl_enable         +281.0       +338.9       +132.6       +124.6
ctrl_index_width    +293.7       +343.5       +125.7       +120.7
core_error          +302.5       +353.2       +139.5       +134.1
ctrl_format         +309.0       +357.9       +119.7       +115.1
==================  ===========  ===========  ===========  ===========

The worst setup paths start at the sequencer's credits[2] (at
core_read_data[8], at the core reset synchronizer), and the worst hold paths
at CTRL's format register (at core_read_data[8], at itself).

The paths from the APB side's request registers into the same endpoints are
apb_clk to core_clk crossings under the SDC's maximum delay of one core_clk
period; the worst keeps +501.6 ps at SS, routed. The whole top keeps setup
+127.3 ps and hold +9.9 ps, as before the edit, so no repair was needed and no
spare was spent on timing. Shift mode and the other corners are judged by the
sign-off and by flat timing below.

An excerpt of the worst routed core_clk path at SS:

.. code-block:: text

   Startpoint: u_sequencer.credits[2]$_SDFF_PP1_ (core_clk)
   Endpoint: u_sequencer.cmd_ready_reg$_SDFF_PP0_ (core_clk)
     336.0 ^ u_sequencer.credits[2]$_SDFF_PP1_/CLK (SDFHx2_ASAP7_75t_R)
     454.4 v u_sequencer.credits[2]$_SDFF_PP1_/QN
     ...
     826.3 ^ _07361_/Y (INVx1_ASAP7_75t_R)
     846.5 v spare_g00_inv_0/Y (INVx2_ASAP7_75t_R)
     910.0 ^ spare_g00_maj/Y (MAJIxp5_ASAP7_75t_R)
     969.8 ^ _10330_/Y (AND4x1_ASAP7_75t_L)
    1148.8 v u_sequencer.cmd_ready_reg$_SDFF_PP0_/D
           243.8 slack (MET)

Sign-off
--------

Excerpts of the revision's sign-off report (``build/mpe_top_rev1/signoff``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 190 s
           ports, placement, base_layers, pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed, 197 s
           setup/func/SS     +133.43 ps, op_valid to u_ingress.u_beat_gate.u_cell/ENA
           hold/func/FF      +9.90 ps, u_drain.input_data[5] to u_drain.input_data[4]/SI
           setup/shift/SS    +521.84 ps, u_apb.request_data[1] to u_sequencer.cmd_ready_reg/D
           hold/shift/FF     +9.90 ps
   PASS  rtl          6 of 6 items passed, 490 s
           3018 of 3018 registers' next states proved equal to the RTL
   PASS  equiv        6 of 6 items passed, 599 s
           3018 of 3018 registers' next states proved equal to the synthesised netlist
   PASS  bench        16 of 16 items passed, 775 s      (12 runs at revision=1)
   PASS  coverage     3 of 3 items passed, 901 s        485 of 485 lines, 248 of 248 branches
   PASS  lvs          7 of 7 items passed, 969 s
   PASS  power        4 of 4 items passed, 1278 s       404.8 mW, TT workload
   PASS  routing      6 of 6 items passed, 1321 s       0 router violations
   PASS  ir           2 of 2 items passed, 1631 s       VDD 1.288%, VSS 1.260% (at most 1.5)
   PASS  gatesim      24 of 24 items passed, 1640 s     synthesized and final netlists
   PASS  mutants      2 of 2 items passed, 2705 s       29 of 30, control 20 of 20
   PASS  drc          3 of 3 items passed, 4701 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others

The figures equal those of the ECO top in release 1.1 where the change cannot
move them: setup +133.4 ps and hold +9.9 ps, drop 1.29% and 1.26%, power
404.8 mW, and the workload's 64.0 MACs a cycle with latencies of 13 and 7
cycles. The worst shift-mode setup path is now one of the new paths, an
APB request register into cmd_ready_reg, with +521.8 ps. The mutant draw
holds no mutant in the new terms; the 16 hand mutants of those terms in the
document on mutants, section Metal revision 1, are all caught by
+test=ctrl_busy at revision 1 (``scripts/rev1_hand_mutants.py`` at commit
``e430b2f``).

The project's checks
--------------------

``make checks-rev1`` passed 14 of 14 checks on the revision, with the ECO
partition:

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Base (``rev1-base``)                     the ECO top's DEF equals release 1.1's sum
Revision (``check-rev1``)                9 of 299 spares used, 18 nets rerouted (9
                                         changed, 9 new), 0 added, removed, resized
                                         or moved, 0 banned in DEF and netlist
Spare cells                              9 of 9 listed spares used; every other spare
                                         as in release 1.1; reach as in release 1.1
Four-state reset, patched RTL            pass, seeds 1 to 3
Four-state reset, routed netlists        pass, seeds 1 to 3
Scan shift                               36 of 36 chains, 19,746 flops; 23 idle spare
                                         flops of each level left out
Flat timing, every path with the         func SS +10.6 / +28.5 ps, TT +265.1 / +15.3,
ports (setup / hold)                     FF +340.5 / +9.9; shift SS +521.5 / +28.5,
                                         TT +716.9 / +15.3, FF +822.5 / +9.9
Partition copies less top's registers    +4.7 to +7.3 ps at SS, +1.3 to +3.3 ps at FF
(flat)
Top models against flat timing           smallest margin +0.2 ps in each of 5 models
                                         (func SS, TT, FF; shift SS, FF)
Clock report                             core_clk at the top's registers 322.3 ps
                                         mean at SS, as in the ECO top
Port timing, targets                     pass
=======================================  ===============================================

The revision check's table:

.. code-block:: text

   revision check: 299 spares, 9 used: 1 AOI22xp5_ASAP7_75t_R, 2 INVx2_ASAP7_75t_R, 1 MAJIxp5_ASAP7_75t_R,
                   2 NAND2xp5_ASAP7_75t_R, 2 NOR2xp33_ASAP7_75t_R, 1 OAI22xp5_ASAP7_75t_R
   revision check: 18 nets rerouted (9 changed, 9 new, 0 removed)
   | Level | Spares used | Nets rerouted | Added | Removed | Resized | Moved |
   | mpe_top | 9 | 18 | 0 | 0 | 0 | 0 |

The failure tests of the new checks ran on this build with ``make -f
tools/checks.mk check-tests``: ``base_test.sh``, ``spares_test.sh`` (a used
spare that the list does not name fails, DR-33), ``revision_test.sh`` and
``drc_windows_test.sh`` each passed, that is, each check failed every fault.

DRC windows
-----------

The sign-off draws 240 of the top's 1,200 DRC windows by wire density. The
revision's new metal lies in 8 windows of the die's grid of 50 x 24 windows
of 10 x 9.667 um, all in the south-west corner. ``make rev1-drc-windows``
(``scripts/drc_windows.py``) lists them from the DEFs of the base and the
revision, places each draw's window clips on the grid, and counts a window as
judged by a draw whose DRC passed and whose clip holds every new piece of
that window.

Besides the sign-off's own draw, seeds 1 and 2 ran to the end (``make
rev1-drc-draws``, three cores each, 7,456 s and 7,024 s) and passed. Seeds 3
to 7 were started as well, and their clips were read once written: none held
a window that was still open, since they held the same four windows of the
south edge as seed 1, so they were stopped before their deck had run and
count as samples that judge nothing. That is eight draws in all, the plan's
limit.

.. code-block:: text

   draw build/mpe_top_rev1/signoff: drc pass, 240 clips, new-metal windows in its clips: 1,0 2,0 4,0
   draw build/mpe_top_rev1/drc_seed1: drc pass, 240 clips, new-metal windows in its clips: 1,0 2,0 3,0 4,0
   draw build/mpe_top_rev1/drc_seed2: drc pass, 240 clips, new-metal windows in its clips: 1,0 2,0 2,1 3,0 4,0
   draw build/mpe_top_rev1/drc_seed3: drc stopped, 240 clips, new-metal windows in its clips: 1,0 2,0 3,0 4,0
   (seeds 4 to 7 the same as seed 3)
   stand-in 1,1: the flow's deck finds 10964 markers in the base, 10964 in the revision, 0 added
   stand-in 1,2: the flow's deck finds 9345 markers in the base, 9345 in the revision, 0 added
   stand-in 2,2: the flow's deck finds 9187 markers in the base, 9187 in the revision, 0 added
   drc windows: PASS (5 of 8 windows judged by a passing draw)

==========  ==========================  =========  ===============================
Window      Place (um)                  New        Judged by
                                        pieces
==========  ==========================  =========  ===============================
1,0         x 10-20, y 0-9.7            15         sign-off, seeds 1 and 2
2,0         x 20-30, y 0-9.7            66         sign-off, seeds 1 and 2
3,0         x 30-40, y 0-9.7            18         seeds 1 and 2
4,0         x 40-50, y 0-9.7            6          sign-off, seeds 1 and 2
2,1         x 20-30, y 9.7-19.3         13         seed 2
1,1         x 10-20, y 9.7-19.3         14         no draw: the flow's deck
1,2         x 10-20, y 19.3-29.0        182        no draw: the flow's deck
2,2         x 20-30, y 19.3-29.0        3          no draw: the flow's deck
==========  ==========================  =========  ===============================

Window 1,2 holds the spare group itself and most of the new wires, and no
draw reached it or its two neighbours: the west strip's windows there are
sparse in wires, and the draw favours dense ones. They stand in
``signoff/pending`` as the project's own rows, each with a reason that starts
with ``tool:``. For each, the flow's own deck (the platform's KLayout DRC)
ran on a clip of the window with a 2 um halo, cut from the base's GDS and
from the revision's, and the revision added no marker. The deck finds about
10,000 markers in each clip of the base too, at the clip's edges and in rules
that the sign-off does not judge, so the stand-in compares markers between
the two clips and does not judge the window on its own.
``tests/checks/drc_windows_test.sh`` showed the stand-in passing the
revision as built and failing it with a sliver of M2 under the minimum width
added in a window (1 marker added).

Release run
-----------

The release run ``release_1_2`` was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``d04cfb0``, made
beside the project's folder so that the lock check ran too, with ``build/`` a
link to an empty folder and the pending list as committed. It rebuilt every
level from the RTL, built the revision from ``eco/``, and signed off the five
designs under the release bars, each compared with its rows of
``runs/signoff.csv`` (record check passed at all five). All 30 steps passed
in 166 minutes (14:47 to 17:33 on the run's clock, 9,941 s), among them
``make checks``, ``make check-eco``, ``make checks-eco``, ``make
checks-rev1`` (14 of 14) and ``make handoff``, which collected
``build/handoff/frozen``, ``eco`` and ``rev1``.

.. code-block:: text

   SIGNOFF PASS mpe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mpe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mpe_top_rev1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff steps: 30 passed, 0 failed of 30

The five final DEFs equal, by ``md5sum``, those of release 1.1's record
(section Final DEFs) and the revision of ``rev1_signoff_1``:

.. code-block:: text

   a0faa1b07b5fb224c73b071884d1211a  mpe_partition/final.def
   5bfb66f22120fe61bbecfa85affeece9  mpe_top/final.def
   8148d2dbf6a664db8e5c2e6155bb79c7  mpe_partition_eco/final.def
   e53761da16b3ceff60bb37b9922d343a  mpe_top_eco/final.def
   c7852f382b4ecc0cacd8356f31b2d360  mpe_top_rev1/final.def

So the DRC draws, window report and stand-ins of ``rev1_signoff_1`` hold for
the release's layout of the revision, and the revision's picture
(``change.png``) came out byte for byte as the one above. Excerpts of the
revision's report in the release run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  frozen       6 of 6 items passed, 160 s
   PASS  rtl          6 of 6 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  bench        16 of 16 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  lvs          7 of 7 items passed, 798 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1995 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=6752 ... power_mw=404.78 period_ns=1.111 setup_slack_ns=0.13343 hold_slack_ns=0.009895 ...

Its figures are those of ``rev1_signoff_1``: setup +133.4 ps at SS, hold
+9.9 ps at FF, drop 1.288% and 1.260%, power 404.8 mW, 6,752 cells in the
patched RTL's netlist, 100% of lines and branches, mutants 29 of 30 and
control 20 of 20. The four base designs gave release 1.1's figures again
(setup and hold of the partition +36.6 / +11.0 ps, of the top +138.8 / +9.7
ps, of the ECO partition +11.5 / +11.0 ps and of the ECO top +133.4 / +9.9
ps). ``make checks-rev1`` in the release run gave, as before: 9 spares and 18
nets (9 changed, 9 new), 0 cells added, removed, resized or moved, 0 banned;
36 of 36 chains with 19,746 flops; flat timing over every path, the ports'
included, at SS +10.6 / +28.5 ps, TT +265.1 / +15.3 ps and FF +340.5 / +9.9
ps in func, and SS +521.5 ps setup in shift; partition copies +4.7 to +7.3 ps from the top's registers
at SS; the top's models at least +0.2 ps over flat timing in all five.

.. image:: release_1_2_top.png
   :width: 500

The routed revision, drawn by ``make rev1-picture`` (``final.png``) in the
release run: the eight ECO partitions, the spine, and the west and east
strips; the new wires lie in the south-west corner, too few to see at this
scale.

What was not run
----------------

- In ``rev1_signoff_1`` the frozen partition, the frozen top and the ECO
  top were rebuilt byte for byte but not signed off again, and ``make
  handoff`` did not run; the release run above did both.
- Three windows with new metal were judged by no sign-off draw; the flow's
  own deck stands in for them, as above.
- The bench with the new cases ran at revision 0 on the ECO top's netlists
  only through ``signoff run signoff/mpe_top_eco.toml --only bench,gatesim``
  (16 of 16 and 24 of 24 passed), not in a whole sign-off of mpe_top_eco.
- No test patterns were generated; the chains are only shifted. The
  memories have typical views only and an assumed power, so their paths, the
  power and the drop are estimates, as in release 1.1.
