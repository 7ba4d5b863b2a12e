Sign-off record 1.3
===================

This record run signed off all five designs again after two faults in the
flow and the constraints were mended. The RTL did not change.

* The kit update ECO of the top, and metal revision 1 on it, timed the
  partitions by the frozen partition's views. The top flow reads the
  partition through clock tree copies of its views (``PARTITION_CTS_VIEWS``),
  and the ECO's rewrite of the top flow's command line pointed the views at
  the ECO partition but left those copies at the frozen partition's. So the
  ECO's repair loop and its stop rule judged every boundary path with the
  frozen partition, and the stage hashes took in the ECO partition's
  libraries, which were not read. The ECO partition's views now record their
  mean register arrival, the ECO top gets clock tree views of its own made
  from them, and both steps stop unless the flow's settings give those views.
* No sign-off mode timed scan_en. Both levels held it by case analysis in
  shift as well as in func, and the top's layout freed it after the clock
  tree without giving it a delay. In shift scan_en is now free, timed from 0
  to 2.5 ns against both clocks at the top and by the port budgets at the
  partition. The layout and both ECOs of the top free it and give it that
  hold budget against both clocks (``flow/top/scan_enable.tcl``).

The record run ``signoff_1_3`` was one ``make signoff SIGNOFF_FLAGS=--record``
in the project's folder at commit ``252ab25``, on a machine whose ``build/``
had been empty at the start of the session. All 30 steps passed in 92
minutes (5,543 s). A first record run at ``8fe8814`` was stopped after its
top sign-off failed two checks, as described below.

.. image:: signoff_1_3.png
   :width: 500

The routed top of metal revision 1 in this run (``make rev1-picture``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mpe_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mpe_top_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff steps: 30 passed, 0 failed of 30

The record check is not applicable under ``--record``, which wrote each
level's rows of ``runs/signoff.csv`` (commit ``8f8c37e``). ``make checks``
(14 of 14), ``make check-eco``, ``make checks-eco`` (14 of 14) and ``make
checks-rev1`` (14 of 14) passed, and ``make handoff`` collected the frozen,
ECO and revision views.

First attempt
-------------

The first record run's top sign-off failed two checks once scan_en was free:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to
           u_apb_reset_sync.stages[0] (apb_clk), core_rst_n (asynchronous) to u_core_reset_sync.stages[0] (core_clk)
   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: core_clk to apb_clk: no bound on the paths to u_apb.abandoned$_DFFE_PP_/SE,
           u_apb.request$_DFFE_PP_/SE and 56 more; apb_clk to core_clk: no bound on the paths to
           core_reset_done$_SDFFE_PP0P_/SE, partition_reset_n[0]$_SDFF_PP0_/SE and 2975 more

With scan_en free, the reset ports reach their synchronizers' first stages
through the scan flops' data inputs in shift too, so the reset crossings are
now listed for shift at the three tops. The SDC had taken scan_en's delay
against the other clock away with false paths, which leave a crossing without
a bound. Those paths now have a bound of one shift period (10 ns) without
clock latency. A sign-off run of crossings, constrained, exceptions, sdc and
slack on the same routed top then passed all five groups, and the run was
started again at ``252ab25``. The layouts did not change between the two
attempts.

What changed
------------

=======================================  ===================  ===================
Figure                                   release_1_2          signoff_1_3
=======================================  ===================  ===================
Timed endpoints, partition (both)        9,606                11,713
Timed endpoints, each top                13,802               16,837
Exceptions, partition / top              2 / 10               1 / 11
Excepted endpoints, each top             284                  9,389 (rev1 9,393)
Partition setup SS / hold FF             +36.6 / +11.0 ps     +36.6 / +11.0 ps
ECO partition setup SS / hold FF         +11.5 / +11.0 ps     +11.5 / +11.0 ps
Top setup SS / hold FF                   +138.8 / +9.7 ps     +138.5 / +9.9 ps
ECO top setup SS / hold FF               +133.4 / +9.9 ps     +132.7 / +10.1 ps
Revision setup SS / hold FF              +133.4 / +9.9 ps     +132.7 / +10.1 ps
Top power, TT workload                   402.8 mW             402.8 mW
Top cells (own and spares)               10,504               10,503
=======================================  ===================  ===================

The partitions' DEFs are byte for byte release 1.2's. The top's differs from
release 1.2's, rebuilt on this machine from the earlier commit, in 61
instances: one hold buffer fewer, and 57 hold buffers, a NOR2 and two scan
flops in another size. No cell on a scan_en path changed, since every such
path had far more hold slack than the repair's margin. The timing graph of the
repair after the clock tree now holds scan_en's delays, and that changed the
order in which it visited the other hold misses. The ECO top and the revision
carry the same 61 differences.

The worst scan_en paths in shift, read by ``report_checks -from scan_en`` on
the top sign-off's database and parasitics with ``constraints/mpe_top.sdc``:

==========================================  ==================  ==================
Path                                        SS                  FF
==========================================  ==================  ==================
setup to core_clk (u_partition_7/scan_en)   +6,383.4 ps         +6,873.2 ps
setup to apb_clk                            +6,737.1 ps         +7,056.1 ps
hold to core_clk (partition_reset_n[1])     +236.9 ps           +119.6 ps
hold to apb_clk                             +496.2 ps           +284.6 ps
bound against the other clock, 10 ns        +6,440.9 ps         +6,876.3 ps
==========================================  ==================  ==================

On the ECO top's sign-off database the same reading gives +6,350.5 ps of
setup at SS and +124.9 ps of hold at FF. Inside the partition, the same
reading on its sign-off database gives scan_en
a setup slack of at least +3,618.1 ps (SS) and a hold slack of at least
+30.7 ps (FF, at u_lane_0.aligned_value[80]).

The ECO's partition views
-------------------------

The ECO top's session now names the partition views that it reads
(``build/mpe_top_eco/eco.log``):

.. code-block:: text

   eco: ss partition view /work/main/build/mpe_top_eco/cts_views/mpe_partition_ss.lib
   eco: ff partition view /work/main/build/mpe_top_eco/cts_views/mpe_partition_ff.lib
   eco: 11 banned instances in the frozen top
   eco: frozen setup 126.3 ps, hold 9.9 ps
   eco: final setup 126.3 ps, hold 9.9 ps
   eco: cells 10522, added 11, removed 0, resized 11, moved 11, banned 0, slvt_pct 0.00, setup_ps 126.3, hold_ps 9.9

The revision's session names the same two files. Release 1.1's ECO top,
rebuilt here from ``c7e424a``, gave ``e53761da…`` again, the recorded sum,
with its session's own timing of the frozen top at +127.3 ps and +9.9 ps on
the frozen partition's views. The ECO made the same 11 replacements on both
bases and needed no repair round in either. The new step that holds the
flow's libraries to the ECO partition's views passed in the run, and failed
when run with the flow's command line as it was before (``make --eval
'libs-check: ; $(eco_top_check_libs)' libs-check`` with ``eco_top_flow``
set to the old rewrite):

.. code-block:: text

   libs-check: the session would read the partition as .../build/mpe_top/cts_views/mpe_partition_ss.lib
   .../build/mpe_top/cts_views/mpe_partition_ff.lib, not .../build/mpe_top_eco/cts_views/mpe_partition_ss.lib
   .../build/mpe_top_eco/cts_views/mpe_partition_ff.lib

Flat timing and the models
--------------------------

From ``make checks``, ``make checks-eco`` and ``make checks-rev1`` in this run:

===================================  ====================  ====================
Check                                Frozen                ECO and revision
===================================  ====================  ====================
Flat, func SS setup / FF hold        +35.7 / +9.9 ps       +10.6 / +10.0 ps
Flat, shift SS setup / FF hold       +546.6 / +9.9 ps      +541.8 / +10.0 ps
                                                           (revision +521.0)
Inner hold shift, flat against alone +0.0 ps               +0.0 ps
Clock offset, partitions less top    +4.8 ps SS, +1.6 FF   +5.4 ps SS, +1.9 FF
core_clk insertion at SS, top        317.9 ps              322.7 ps
Top models against flat              +0.2 ps smallest      +0.2 ps smallest
                                     margin, 5 of 5        margin, 5 of 5
Scan shift                           36 of 36 chains,      the same
                                     19,746 flops
===================================  ====================  ====================

Static drop at the top's own cells
----------------------------------

The comment on the top's power grid gave a false reason for its M5 and M6
pitch. From the top sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, the top's own cells, which draw 3.91 mW, drop at most
0.752% on VDD and 0.825% on VSS, and the partitions' pins 1.282% and 1.254%.
The comment now says so, and the pitch is unchanged.

Release run
-----------

The release run ``release_1_3`` was one ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of ``8f8c37e`` (the record's commit with
``runs/signoff.csv`` and the grid comment), beside the project's folder so
that the lock check ran too, with ``build/`` a link to an empty folder. All
30 steps passed in 93 minutes (5,577 s):

.. code-block:: text

   SIGNOFF PASS mpe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mpe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mpe_top_rev1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff steps: 30 passed, 0 failed of 30

The lock and record checks passed at all five designs, and ``make checks``,
``make checks-eco`` and ``make checks-rev1`` passed 14 of 14 each. The five
final DEFs equal the record run's byte for byte (the four sums below and the
revision's), and so does the revision's change picture, so the DRC draws and
the figures of this record hold for the release.

DRC windows of metal revision 1
-------------------------------

The revision's new metal lies in the same 8 windows as in release 1.2, with
the same pieces. The sign-off's own draw judged three of them. The window
clips of seeds 1 to 7 were then read from draws stopped once their clips were
written, each on one core. Every seed's clips held window 3,0, seed 2's
also 2,1, and none held 1,1, 1,2 or 2,2, so seed 2 alone ran whole (three
cores, 3,456 s) and passed. Seed 1 was started whole beside it as well and
stopped once that was seen, and its clips count as a sample. ``make rev1-drc-windows
REV1_DRC_SEEDS=2 REV1_DRC_SAMPLES="1 3 4 5 6 7"`` gave:

.. code-block:: text

   draw build/mpe_top_rev1/signoff: drc pass, 240 clips, new-metal windows in its clips: 1,0 2,0 4,0
   draw build/mpe_top_rev1/drc_seed2: drc pass, 240 clips, new-metal windows in its clips: 1,0 2,0 2,1 3,0 4,0
   draw build/mpe_top_rev1/drc_seed1: drc stopped, 240 clips, new-metal windows in its clips: 1,0 2,0 3,0 4,0
   (seeds 3 to 7 the same as seed 1)
   stand-in 1,1: the flow's deck finds 10964 markers in the base, 10964 in the revision, 0 added
   stand-in 1,2: the flow's deck finds 9345 markers in the base, 9345 in the revision, 0 added
   stand-in 2,2: the flow's deck finds 9187 markers in the base, 9187 in the revision, 0 added
   drc windows: PASS (5 of 8 windows judged by a passing draw)

Windows 1,1, 1,2 and 2,2 of the west strip stay in ``signoff/pending`` as the
project's own rows, with reasons that start with ``tool:`` and now name these
draws. The sign-off command is the same version (1.6d) and still draws its
windows by wire density.

The ECO top's two further draws (``make eco-top-drc-draws
DRC_DRAW_THREADS=4``, seeds 1 and 2) then ran on the same ECO top, after the
release run, and passed in 2,697 s and 2,622 s.

What failed or went unchecked
-----------------------------

* The first record run, stopped after its top sign-off failed the two checks
  above.
* Three windows with new metal of metal revision 1 are judged by no sign-off
  draw, as above.

Final DEFs
----------

The md5 sums of the four base designs' final DEFs in this record run. The
flow of metal revision 1 holds the rebuilt ECO top to its sum before any
edit. The revision's DEF is ``c1499ae63a12ace614386f2d8b51c34d``.

.. code-block:: text

   level              md5 of final.def
   mpe_partition      a0faa1b07b5fb224c73b071884d1211a
   mpe_top            50237098b28a56b7608e65ab6b6ed640
   mpe_partition_eco  8148d2dbf6a664db8e5c2e6155bb79c7
   mpe_top_eco        d78bee9aa4e743596451fc441edbfaed
