# Bobolink-MPE

Bobolink-MPE is the matrix outer-product engine with codebook dequantization of
one four-core cluster of a server CPU. Weights arrive as 2- or 4-bit indices
into per-group codebooks and activations as FP16. The engine accumulates a
32 x 32 tile in FP32 (or INT8 products in INT32) at 64 multiply-accumulates a
cycle, on ASAP7 at 900 MHz. It is built as one top level (mpe_top) and eight
copies of one hardened partition (mpe_partition), with 40 SRAM macros.

**Release 1.3 is commit `8f8c37e`: the five designs of release 1.2, signed
off again after two faults in the flow and the constraints were mended.**
The kit update ECO of the top and metal revision 1 now time the partitions
by the ECO partition's views, where they read the frozen partition's before,
and shift mode times scan_en at both levels, where both held it constant
before. The RTL is release 1.2's. One `make signoff SIGNOFF_FLAGS=--record`
at `252ab25` (run `signoff_1_3`, record in
[runs/signoff_1_3.rst](runs/signoff_1_3.rst)) wrote `runs/signoff.csv`, and
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
`8f8c37e` (run `release_1_3`) rebuilt every level, gave the same five DEFs
byte for byte and SIGNOFF PASS under the release bars at all five designs,
each compared with its rows of the record. All 30 steps passed in 93
minutes:

| Design | Verdict | Setup SS / hold FF | Drop VDD / VSS | Power, TT workload |
|---|---|---|---|---|
| mpe_partition (frozen) | PASS, 29 checks | +36.6 / +11.0 ps | 0.39% / 0.37% | 49.9 mW |
| mpe_top (frozen) | PASS, 30 checks | +138.5 / +9.9 ps | 1.28% / 1.25% | 402.8 mW |
| mpe_partition_eco | PASS, 30 checks | +11.5 / +11.0 ps | 0.39% / 0.37% | 50.1 mW |
| mpe_top_eco | PASS, 31 checks | +132.7 / +10.1 ps | 1.29% / 1.26% | 404.8 mW |
| mpe_top_rev1 | PASS, 31 checks | +132.7 / +10.1 ps | 1.29% / 1.26% | 404.8 mW |

To build release 1.3, check out `8f8c37e` in a clean clone and run `make
signoff` there. The partitions' DEFs are release 1.2's byte for byte. The
three tops differ from release 1.2's in 61 instances (57 hold buffers, a NOR2
and two scan flops in another size, and one hold buffer fewer), because the
repair after the clock tree now also times scan_en and took the other hold
misses in another order. Every scan_en path in shift meets timing with at
least +119.6 ps of hold slack. `make checks`, `make checks-eco` and `make
checks-rev1` passed 14 of 14 each in both runs, and `make handoff` collected
the views. Metal revision 1's DRC windows were drawn again on its new layout,
with the same three windows left to the flow's own deck (see Open).

**Release 1.2 is commit `d04cfb0`: metal revision 1 of the ECO top.** It
changes the rule for a CTRL write while the engine is busy: the write fails with PSLVERR only if it would change format or index width,
and otherwise completes and takes effect, so software can clear enable to
hold new commands while queued work finishes. ID gains the metal revision in
bits 11:8 and reads 0x4D50_0104 at LANES = 4 (0x4D50_0004 in releases 1.0 and
1.1). The change is made in the metal layers only, on release 1.1's kit
update ECO top, from nine spare cells of one group in the west strip; no cell
is added, removed, moved or resized, and the partitions are release 1.1's ECO
partition. rtl/ stays release 1.1's: the change is the patch
`eco/rev1_rtl.patch`, applied to a copy under `build/`. One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `d04cfb0` (run
`release_1_2`, record in [runs/release_1_2.rst](runs/release_1_2.rst))
rebuilt every level and gave SIGNOFF PASS under the release bars at all five
designs, each compared with its rows of `runs/signoff.csv`, with the
project's checks passing on each design. All 30 steps passed in 166
minutes, and `make handoff` collected the frozen, ECO and revision views:

| Design | Verdict | Setup SS / hold FF | Drop VDD / VSS | Power, TT workload |
|---|---|---|---|---|
| mpe_partition (frozen) | PASS, 29 checks | +36.6 / +11.0 ps | 0.39% / 0.37% | 49.9 mW |
| mpe_top (frozen) | PASS, 30 checks | +138.8 / +9.7 ps | 1.28% / 1.25% | 402.8 mW |
| mpe_partition_eco | PASS, 30 checks | +11.5 / +11.0 ps | 0.39% / 0.37% | 50.1 mW |
| mpe_top_eco | PASS, 31 checks | +133.4 / +9.9 ps | 1.29% / 1.26% | 404.8 mW |
| mpe_top_rev1 | PASS, 31 checks | +133.4 / +9.9 ps | 1.29% / 1.26% | 404.8 mW |

The five final DEFs equal, byte for byte, those of release 1.1's record and
of the revision's record run `rev1_signoff_1`, so the figures of that run
below hold for the release:

- `make rev1-base` held the rebuilt ECO top to release 1.1's md5 sum, and
  the rebuild gave all four of release 1.1's sums on a third machine.
- The sign-off of the revision as its own level, mpe_top_rev1, gave SIGNOFF
  PASS with 30 checks and `--record` at commit `abddfb7`: the frozen check
  against the ECO top with ports, placement, base layers, pins, pin order and
  outline kept and no exception; equivalence with the patched RTL's netlist;
  the bench at revision 1 on the RTL and the netlists; setup +133.4 ps and
  hold +9.9 ps, as in the ECO top.
- `make checks-rev1` passed all 14 checks: 9 spares used (2 NAND2xp5, 2
  NOR2xp33, 2 INVx2, an AOI22xp5, an OAI22xp5, a MAJIxp5) and 18 nets
  rerouted, 0 cells added, removed, resized or moved, no banned cell, scan
  shift through all 36 chains, flat timing at SS, TT and FF in both modes,
  and the top's models, written again, never optimistic against flat timing.
- The new metal lies in 8 DRC windows; 5 of them were judged by passing
  sign-off draws and 3 by none of eight draws, for which the flow's own deck
  stands in (see Open).

To build release 1.2, check out `d04cfb0` in a clean clone and run `make
signoff` there.

![Changed area of metal revision 1](runs/release_1_2.png)

The south-west corner of metal revision 1 (60 x 35 um, `make rev1-picture`):
the spare group spare_g00 of the west strip and the new wires from it to the
sequencer's CTRL registers and the APB slave's answer register.

**Release 1.1 is commit `f5d3b5d`.** One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt every
level and gave SIGNOFF PASS under the release bars for all four designs: the
frozen partition, the frozen top, and the kit update ECO of each, with the
project's own checks passing on both designs (run `release_1_1`). All 22
steps of that run passed in 153 minutes. To build release 1.1, check out
`f5d3b5d` in a clean clone and run `make signoff` there; release 1.2 rebuilt
its four levels byte for byte (`rev1_signoff_1` and `release_1_2`), and
release 1.3 rebuilds its two partitions so. Release 1.1 is a new base
revision of both levels with the RTL of release 1.0:

- Spare cells at both levels, 23 groups of 13 cells in each partition and 23
  at the top, fixed in the floorplan and kept from every repair and from the
  ECO, for a fix in the metal layers after tape-out.
- A designed core_clk trunk at the top, an H on M6 and M7 with the same
  buffers and wire to every partition, which cuts the insertion delay at SS
  from 442.6 ps to 317.5 ps.
- Timing models of the top written from flat timing and never optimistic,
  for func and shift, with the constraints that the cluster applies.

The kit update ECO was run again on the new frozen databases. The ECO is the
design to integrate on the updated kit; its hand-off views and the
integration notes are in `build/handoff/eco` and
[doc/integration.rst](doc/integration.rst).

**Release 1.0 is commit `4b17ff5`** (run `release_1_0`), signed off in the
same way. It has no spare cells, a top clock tree built by the tree builder
from the port (442.6 ps at SS) and func-mode models only. To build it, check
out that commit in a clean clone and run `make signoff` there; it needs
nothing from later commits.

![Routed ECO top](runs/release_1_1.png)

The routed ECO top of release 1.1 (run `release_1_1`): the eight partitions in two
rows on either side of the spine, the ingress and APB slave in the west
strip and the drain unit in the east strip.

## Targets and results

All figures are from the record run `signoff_1_3`, one `make signoff
SIGNOFF_FLAGS=--record` in the project's folder at commit `252ab25`, unless
the row names another run. It wrote the rows of `runs/signoff.csv`, and the
release run `release_1_3` of commit `8f8c37e` rebuilt the same five DEFs
byte for byte and passed the record check against them.

| Target | Limit | Frozen | Kit update ECO |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS, --release | PASS, 29 checks (`release_1_3`) | PASS, 30 checks (`release_1_3`) |
| Sign-off, top | SIGNOFF PASS, --release | PASS, 30 checks (`release_1_3`) | PASS, 31 checks (`release_1_3`) |
| Sustained rate (workload) | >= 63.9 MACs a cycle | 64.0 | 64.0 |
| Operand latency | <= 14 cycles | 13 | 13 |
| Drain latency | <= 9 cycles | 7 | 7 |
| Lines and branches covered | >= 90% | 100%, 100% at both levels | the same |
| Mutants caught, all / control | >= 85% / 70% | top 29 of 30 / 20 of 20; partition 29 of 30 / 18 of 20 | the same |
| Partition setup / hold | >= 0 at SS / FF | +36.6 ps / +11.0 ps | +11.5 ps / +11.0 ps |
| Top setup / hold | >= 0 at SS / FF | +138.5 ps / +9.9 ps | +132.7 ps / +10.1 ps |
| scan_en in shift, top, setup / hold | >= 0 at SS / FF | +6,383.4 ps / +119.6 ps | +6,350.5 ps / +124.9 ps |
| Flat setup / hold between registers | >= 0 | +35.7 ps / +9.9 ps | +10.6 ps / +10.1 ps |
| core_clk insertion delay at SS, top's registers | <= 360 ps (442.6 ps in release 1.0) | 317.9 ps | 322.7 ps |
| Clock offset of each partition copy less the top's registers (flat) | within 20 ps at SS and FF | +3.8 to +5.7 ps at SS, +0.9 to +2.2 ps at FF | +4.4 to +6.3 ps at SS, +1.1 to +2.5 ps at FF |
| Top model against flat, every port, func and shift, SS and FF | never optimistic by more than 1 ps | +0.1 ps smallest margin, 5 of 5 models | +0.2 ps smallest margin, 5 of 5 models |
| Partition static drop | <= 0.5% | 0.39% VDD, 0.37% VSS | 0.39% VDD, 0.37% VSS |
| Top static drop | <= 1.5%, and <= 1.40% for the kit update | 1.28% VDD, 1.25% VSS | 1.29% VDD, 1.26% VSS |
| Power, TT workload (estimate) | -- | 402.8 mW | 404.8 mW |
| SLVT share, partition / top / all levels | <= 32% | 16.2% / 0.0% / 15.3% | 11.3% / 0.0% / 10.7% |
| Banned instances (kit update) | 0 at every level | -- | 0 and 0 |
| Partition utilization, routed | 53% | 54.4% | 54.9% |
| Channels and spine | <= 12 um | 11.98 um, 11.88 um | the same |
| Outline | die 10,655 um2 and 116,000 um2 | 103.22 x 103.22 um and 500 x 232 um | unchanged |
| Cells, all levels | planned: the measured size | 196,255 (8 x 23,219 + 10,503) | 205,698 (8 x 24,398 + 10,514) |
| Own cells and spare cells | spares reported apart | partition 22,920 + 299, top 10,204 + 299 | spares unchanged |
| Spare cells within reach | partition 20 um, strips and spine 40 um (x plus y) | 17.9 um, 27.9 um | the same |

The drop, the power and every path through the memories rest on the kit's
typical-only memory views and on 19 mW of assumed macro power a partition,
which the sign-off adds to the memories' Liberty power (22.5 mW), so they are
estimates. The requirements estimated 24,000 cells a partition, 16,000 at the
top and 208,000 in all. LANES is at 4, the largest value they accept, so the
planned size is the measured one, and nothing is added to reach the estimate
(DR-23 in the design review).

## The kit update ECO

The kit update bans 23 cells (every XOR2 and XNOR2, and the SLVT buffers and
inverters of unit drive or less) and raises the wire capacitance. `make
kit-update` reads both from the installed kit, and the scripts in `eco/` take
the frozen databases through the ECO: each banned instance is replaced by
allowed cells of the same function, the new cells are placed with every other
cell locked, and the touched nets are rerouted and repaired on the updated
extraction until setup and hold close at SS and FF. The spare cells are held
out of every repair. Outlines, pins, pin order, macro placement and every
spare stay as they were, which the sign-off's frozen check, `make check-eco`
and `make check-spares` in `make checks-eco` confirm.

Changed instances, from `make check-eco` in `signoff_1_3`:

| Level | Added | Removed | Resized | Moved | Banned left |
|---|---|---|---|---|---|
| mpe_partition | 1,179 | 0 | 2,497 | 1,069 | 0 |
| mpe_top | 11 | 0 | 11 | 11 | 0 |

At the top 11 XOR2 and XNOR2 became gate pairs, and no repair was needed. In
the partition the banned XOR2, XNOR2, buffers and inverters were replaced in
the same way and the rest is repair (release 1.0's ECO changed 1,232, 0,
2,435 and 1,073 instances there).

## RTL freeze

The RTL is frozen at commit `e9e6e79`. A later RTL change needs a reason
from a report, a review or a failing test. Two changes have been made since,
both at the top:

- Commit `6509a94` holds the core reset for six edges, because the run
  `+test=core_reset_short` showed stale result beats after a one-edge reset
  (DR-15 in the design review).
- Commit `8de96d5` keeps a raised APB request through an APB reset until its
  acknowledge, because the APB reset run failed with core_clk as slow as
  apb_clk (DR-19 and DR-21).

The partition's RTL is unchanged, and neither the ECO nor release 1.1 changes
any RTL. The outlines at freeze are:

| Level | Die | Core | Utilization |
|---|---|---|---|
| mpe_partition | 103.22 x 103.22 um | 101.20 x 100.98 um | 54.4% routed in release 1.1 (54.9% after the ECO) |
| mpe_top | 500.00 x 232.00 um | 497.88 x 229.77 um | partitions and strips |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (LANES = 4), the testbench (twelve runs, 100% of lines and
branches), the constraints of both modes at both levels, both levels of the
frozen design and of the kit update ECO of release 1.1, routed to GDS and
signed off under the release bars in one run from a clean checkout
(`release_1_1`), with an empty pending list. The project's checks passed on
both designs in that run: four-state reset on the RTL and on the routed
netlists, scan shift through all 36 chains, the spare cells, flat timing at
SS, TT and FF in both modes with the clock offset of each partition, the
top's timing models against flat timing in both modes, port timing by edge,
the clock report, the targets and the ECO's own targets. The hand-off views
of both designs, with the cluster's constraints, and the integration notes
are built and written. The metal-only trial of the spares passed the
sign-off's frozen check with base layers kept and no exception
(`spare_trial_1`). Metal revision 1 of the ECO top was signed off as
mpe_top_rev1 with `--record` and passed `make checks-rev1`
(`rev1_signoff_1`); the bench and model run at both revisions, with 100% of
lines and branches at each, and the 16 hand mutants of the new terms are
caught. Release 1.2, all five designs, was then signed off under the release
bars in one run from a clean checkout (`release_1_2`), with the project's
checks passing on every design and the hand-off collected. After the ECO
of the top and metal revision 1 were made to read the ECO partition's views
and shift mode was made to time scan_en at both levels, the record run
`signoff_1_3` and the release run `release_1_3` of release 1.3 signed off all
five designs again, the second under the release bars from a clean checkout,
with the project's checks passing on every design in both. The sign-off command reads
no row of the pending list: its only rows are the project's own DRC window
rows below, under a name that no sign-off configuration has.

Open:

- The drop, the power and every path through the memories rest on the kit's
  typical-only memory views and on the 19 mW of macro power a partition that
  the specification assumes, so they are estimates.
- DRC ran on 240 of each top's 1,200 windows of 10 um, as the sign-off command
  draws them, and on 36 of each partition's 121. Two more draws (seeds 1 and
  2) passed at the ECO partition in `release_1_3`, and at release 1.3's ECO
  top they passed apart from `make signoff` (`make eco-top-drc-draws`, four
  cores each, 2,697 s and 2,622 s). LVS traces metal and vias to the cells'
  pins, as the kit has no device-level deck.
- Metal revision 1: windows 1,1, 1,2 and 2,2 of the die's DRC grid (x 10 to
  30 um, y 9.7 to 29.0 um, in the west strip) hold new metal, and none of
  eight sign-off draws reaches them, since the command draws windows by wire
  density. They stand in `signoff/pending` with a reason that starts with
  `tool:`. The flow's own DRC deck on clips of each window with a 2 um halo,
  in the base and in the revision, stands in: the revision adds no marker
  (`make rev1-drc-windows`, which `tests/checks/drc_windows_test.sh` showed
  failing on an M2 sliver under the minimum width). The rows were tried again
  on the new layout of sign-off 1.3: the command is the same version (1.6d),
  and of its own draw, seed 2 run whole and the clips of seeds 1 and 3 to 7,
  none reaches the three windows, while the other five are judged by passing
  draws.
- The clock trunk has double spacing but the default width on M6 and M7: the
  kit's width table allows no wire between 0.032 and 0.16 um there, and the
  router takes a wider rule as taper.
- At the top, 373 cells lie outside the strips and the spine (repeaters in
  the channels and the south edge's pin logic), up to 132 um from a spare
  group. The plan places groups only in the strips and the spine, and the
  spare cell check reports these cells without judging them.
- The top's timing models are fitted to flat timing at the block's pins under
  the cluster's constraints (`constraints/mpe_top_cluster.sdc`). They are
  exact there and never optimistic, but their slopes over input slew and
  output load have not been compared with flat timing elsewhere, and no tool
  but the one that writes them has read them.
- Four mutants survive (top #20, partition #6, #95 and #107). None can change
  a port for any input that the interface allows, as `doc/mutants.rst` shows
  for each. Top #8 and #103 are caught by the specials and apb_reset runs.
- No test patterns have been generated; the chains are only shifted.
- The bump pattern is the specification's, and the order of the pins along
  each edge has not been agreed with the cluster.

## Building and testing

The test command is:

    make ci

It runs the model's self-test and checks the generated cases, the lane and
partition unit benches, the sign-off command's testbench, coverage and
mutant checks at both levels, the partition flow through placement with its
checks, equivalence and early sign-off, the top placed on the partition's
placed views with its floorplan check and early sign-off, and the failure
tests of the project's own checks. `.ci/run` calls it after installing what
is missing. It passed all 7 steps in 47 minutes on a clean clone of commit
`f19bc2d` (15 cores, at low priority beside a release run and a DRC draw),
with an empty HOME; the later commits change only documents, run records and
the reasons in `signoff/pending`.

`make signoff` rebuilds every level from a clean checkout to GDS and signs
off five designs, one sign-off run at a time: the frozen partition, the
frozen top, the kit update ECO of each (`make kit-update`, then the scripts
in `eco/`), and metal revision 1 of the ECO top (`make rev1-rtl rev1-synth`
for the patched RTL and its reference netlist, `make rev1-eco` with its base
comparison, `make rev1-gds`, `make rev1-signoff`, then `make rev1-views` and
`make checks-rev1`). Beside the sign-off runs it builds the next level, draws
the ECO partition's DRC windows twice more, runs the project's own checks on
both designs (`make checks` and `make checks-eco`: four-state reset on the
RTL and on the routed netlists, scan shift through every chain, spare cells,
flat timing with the clock offset of each partition, the top's timing models
against flat timing, port timing by edge, clock report and targets), the
ECO's target check (`make check-eco`) and collects the hand-off views (`make
handoff`: GDS, LEF, netlist, SPEF and SDC of both levels, Liberty per corner
for the partition and per mode and corner for the top with the cluster's
constraints beside it, for the frozen design in `build/handoff/frozen`, the
ECO in `build/handoff/eco` and metal revision 1 in `build/handoff/rev1`). `make signoff SIGNOFF_FLAGS=--release` is
the release run: it compares each level's figures with `runs/signoff.csv`,
which a run with `--record` writes beforehand. Runs that stand apart from it:
`make eco-top-drc-draws` draws the ECO top's DRC windows twice more (about
eight core-hours each), `make rev1-drc-draws` does the same for the revision
and `make rev1-drc-windows` reports which draw judged each window with new
metal, and `make spare-trial` rewires spares in a copy of
the routed ECO partition and runs the sign-off's frozen check on it.

`make check-eco` reads the frozen and ECO DEFs, the ECO netlists and the
ECO's own record of its changes. It fails on any banned cell (the kit
update's list, and XOR2 and XNOR2 of every size and Vt) at either level, on
a macro that is not placed and oriented exactly as in the frozen layout, on
an SLVT share over the limit at either level or over all levels, and on a
count of changed instances (added, removed, resized, moved) that differs
from the ECO's record. It prints those counts as a table for the run
records. `make check-spares` holds each level's spare cells to the group
plan in `flow/*/spare_groups.txt` (contents, places, ties, open outputs, no
clock or chain, no banned cell, reach), and in `make checks-eco` also holds
every spare of the ECO to the frozen layout.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/mpe_partition.toml`, then `signoff/mpe_top.toml`).
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
  ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout and Python 3.

Results go under `build/`, which a clean checkout creates.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, design review |
| `rtl/`, `macros/` | RTL (`rtl/mpe_params.vh` sets LANES) and the memory models |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `tb/`, `tests/` | top-level testbench, unit benches and the checks' failure tests |
| `constraints/` | SDC of both levels, by mode |
| `flow/`, `scripts/` | layout scripts and settings, checks and reports |
| `tools/` | everything that names the design tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
