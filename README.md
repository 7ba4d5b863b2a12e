# Bobolink-MPE

Bobolink-MPE is the matrix outer-product engine with codebook dequantization of
one four-core cluster of a server CPU. Weights arrive as 2- or 4-bit indices
into per-group codebooks and activations as FP16. The engine accumulates a
32 x 32 tile in FP32 (or INT8 products in INT32) at 64 multiply-accumulates a
cycle, on ASAP7 at 900 MHz. It is built as one top level (mpe_top) and eight
copies of one hardened partition (mpe_partition), with 40 SRAM macros.

**Release 1.0 is commit `4b17ff5`.** One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt every
level and gave SIGNOFF PASS under the release bars for all four designs: the
frozen partition, the frozen top, and the kit update ECO of each. The
project's own checks passed on both designs in the same run, and all 20
steps of the run passed in 127 minutes (run `release_1_0`). The commits after
`4b17ff5` change only documents, run records and, in run `top_model_2`, the
top's timing models, their check and the hand-off, with no layout changed. The ECO is the design to integrate on the updated kit; its
hand-off views and the integration notes are in `build/handoff/eco` and
[doc/integration.rst](doc/integration.rst).

![Routed ECO top](runs/release_1_0.png)

The routed ECO top (run `release_1_0`): the eight partitions in two rows on
either side of the spine, the ingress and APB slave in the west strip and the
drain unit in the east strip.

## Targets and results

All figures are from the run `release_1_0`, one `make signoff` on a clean
checkout of commit `4b17ff5`, unless the row names another run.

| Target | Limit | Frozen | Kit update ECO |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS, --release | PASS, 29 checks | PASS, 30 checks |
| Sign-off, top | SIGNOFF PASS, --release | PASS, 30 checks | PASS, 31 checks |
| Sustained rate (workload) | >= 63.9 MACs a cycle | 64.0 | 64.0 |
| Operand latency | <= 14 cycles | 13 | 13 |
| Drain latency | <= 9 cycles | 7 | 7 |
| Lines and branches covered | >= 90% | 100%, 100% at both levels | the same |
| Mutants caught, all / control | >= 85% / 70% | top 29 of 30 / 20 of 20; partition 29 of 30 / 18 of 20 | the same |
| Partition setup / hold | >= 0 at SS / FF | +37.5 ps / +10.7 ps | +11.2 ps / +14.9 ps |
| Top setup / hold | >= 0 at SS / FF | +117.7 ps / +9.8 ps | +116.4 ps / +10.2 ps |
| Flat setup / hold between registers | >= 0 | +36.8 ps / +10.7 ps | +10.3 ps / +13.1 ps |
| Clock offset, partitions less top (flat) | within 20 ps | +0.9 ps at SS, +0.5 ps at FF | +1.9 ps at SS, +1.1 ps at FF |
| Partition static drop | <= 0.5% | 0.39% VDD, 0.37% VSS | 0.39% VDD, 0.37% VSS |
| Top static drop | <= 1.5%, and <= 1.40% for the kit update | 1.28% VDD, 1.25% VSS | 1.29% VDD, 1.26% VSS |
| Power, TT workload (estimate) | -- | 402.4 mW | 404.6 mW |
| SLVT share, partition / top / all levels | <= 32% | 14.5% / 0.0% / 13.7% | 10.95% / 0.0% / 10.4% |
| Banned instances (kit update) | 0 at every level | -- | 0 and 0 |
| Partition utilization, routed | 53% | 54.3% | 54.9% |
| Channels and spine | <= 12 um | 11.98 um, 11.88 um | the same |
| Outline | die 10,655 um2 and 116,000 um2 | 103.22 x 103.22 um and 500 x 232 um | unchanged |
| Cells, all levels | planned: 23,167 a partition, about 10,400 at the top | 195,702 (8 x 23,167 + 10,366) | 205,569 (8 x 24,399 + 10,377) |
| Top model against flat, every port, func and shift, SS and FF | never optimistic by more than 1 ps | +0.2 ps smallest margin (`top_model_2`) | +0.2 ps smallest margin (`top_model_2`) |

The drop, the power and every path through the memories rest on the kit's
typical-only memory views and the assumed macro power, so they are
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
extraction until setup and hold close at SS and FF. Outlines, pins, pin order
and macro placement stay as they were, which the sign-off's frozen check and
`make check-eco` confirm.

Changed instances, from `make check-eco` in `release_1_0`:

| Level | Added | Removed | Resized | Moved | Banned left |
|---|---|---|---|---|---|
| mpe_partition | 1,232 | 0 | 2,435 | 1,073 | 0 |
| mpe_top | 11 | 0 | 11 | 11 | 0 |

In the partition 1,039 XOR2 and XNOR2 became gate pairs and 956 banned
buffers and inverters were swapped to LVT; the rest are repair. At the top
11 XOR2 and XNOR2 became gate pairs, and no repair was needed.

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

The partition's RTL is unchanged, and the ECO changes no RTL. The outlines at
freeze are:

| Level | Die | Core | Utilization |
|---|---|---|---|
| mpe_partition | 103.22 x 103.22 um | 101.20 x 100.98 um | 54.3% routed (54.9% after the ECO) |
| mpe_top | 500.00 x 232.00 um | 497.88 x 229.77 um | partitions and strips |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (LANES = 4), the testbench (twelve runs, 100% of lines and
branches), the constraints of both modes at both levels, both levels of the
frozen design and of the kit update ECO, routed to GDS and signed off under
the release bars in one run from a clean checkout (`release_1_0`), with an
empty pending list. The project's checks passed on both designs in that run:
four-state reset on the RTL and on the routed netlists, scan shift through
all 36 chains, flat timing at SS, TT and FF in both modes with the clock
offset between the levels, the top's timing model against flat timing, port
timing by edge, the clock report, the targets and the ECO's own targets. The
hand-off views of both designs and the integration notes are built and
written.

Open:

- The drop, the power and every path through the memories rest on the kit's
  typical-only memory views and the assumed macro power, so they are
  estimates.
- DRC ran on 240 of the top's 1,200 windows of 10 um, as the sign-off command
  draws them; LVS traces metal and vias to the cells' pins, as the kit has no
  device-level deck.
- The top's timing models are written from flat timing and fitted to it at
  the block's pins, under the cluster's constraints
  (`constraints/mpe_top_cluster.sdc`). They are exact there and never
  optimistic (`top_model_2`), but their slopes over input slew and output
  load have not been compared with flat timing elsewhere, and no tool but
  the one that writes them has read them.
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
tests of the project's own checks. `.ci/run` calls it after installing
what is missing. It passed all 7 steps in 23 minutes on a clean clone of the
release commit `4b17ff5` (15 cores), with an empty HOME.

`make signoff` rebuilds every level from a clean checkout to GDS and signs
off four designs, one sign-off run at a time: the frozen partition, the
frozen top, and the kit update ECO of each (`make kit-update`, then the
scripts in `eco/`). Beside the sign-off runs it builds the next level, runs
the project's own checks on both designs (`make checks` and `make
checks-eco`: four-state reset on the RTL and on the routed netlists, scan
shift through every chain, flat timing with the clock offset, the top's
timing model against flat timing, port timing by edge, clock report and
targets), the ECO's target check (`make check-eco`) and collects the
hand-off views (`make handoff`: GDS, LEF, netlist, SPEF and SDC of both
levels, Liberty per corner for the partition and per mode and corner for the
top with the cluster's constraints beside it, for the frozen design in `build/handoff/frozen` and
the ECO in `build/handoff/eco`). `make signoff SIGNOFF_FLAGS=--release` is the release run: it compares each
level's figures with `runs/signoff.csv`, which a run with `--record` writes
beforehand.

`make check-eco` reads the frozen and ECO DEFs, the ECO netlists and the
ECO's own record of its changes. It fails on any banned cell (the kit
update's list, and XOR2 and XNOR2 of every size and Vt) at either level, on
a macro that is not placed and oriented exactly as in the frozen layout, on
an SLVT share over the limit at either level or over all levels, and on a
count of changed instances (added, removed, resized, moved) that differs
from the ECO's record. It prints those counts as a table for the run
records.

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
