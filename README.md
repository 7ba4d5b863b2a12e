# Bobolink-MPE

Bobolink-MPE is the matrix outer-product engine with codebook dequantization of
one four-core cluster of a server CPU. Weights arrive as 2- or 4-bit indices
into per-group codebooks and activations as FP16. The engine accumulates a
32 x 32 tile in FP32 (or INT8 products in INT32) at 64 multiply-accumulates a
cycle, on ASAP7 at 900 MHz. It is built as one top level (mpe_top) and eight
copies of one hardened partition (mpe_partition), with 40 SRAM macros.

![Routed top](runs/signoff_closing.png)

The routed top (run `signoff_closing`): the eight partitions in two rows on
either side of the spine, the ingress and APB slave in the west strip and the
drain unit in the east strip.

## Targets and results

Figures are from the runs named. Those of `signoff_closing` come from one
`make signoff` on a clean checkout of commit `652359e`, which rebuilt and
signed off both levels and ran the project's checks. The commit column gives
the commit on which each figure was measured.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate (workload) | >= 63.9 MACs a cycle | 64.0 | sign-off bench, both levels (`signoff_closing`) | 652359e |
| Operand latency | <= 14 cycles | 13 | sign-off bench (`signoff_closing`) | 652359e |
| Drain latency | <= 9 cycles | 7 | sign-off bench (`signoff_closing`) | 652359e |
| Lines and branches covered | >= 90% | 100%, 100% at both levels | sign-off coverage (`signoff_closing`) | 652359e |
| Mutants caught, all / control | >= 85% / 70% | top 29 of 30 / 20 of 20; partition 29 of 30 / 18 of 20 | sign-off mutants (`signoff_closing`) | 652359e |
| Partition sign-off | SIGNOFF PASS | PASS, 27 checks (lock not applicable outside the project folder) | `signoff_closing` | 652359e |
| Partition setup / hold | >= 0 at SS / FF | +37.5 ps / +10.7 ps | `signoff_closing` | 652359e |
| Partition static drop | <= 0.5% | 0.39% VDD, 0.37% VSS (estimate: assumed macro power) | `signoff_closing` | 652359e |
| Partition utilization, routed | 53% | 54.3% | `signoff_closing` | 652359e |
| Top sign-off | SIGNOFF PASS | PASS, 28 checks (lock not applicable outside the project folder) | `signoff_closing` | 652359e |
| Top setup / hold | >= 0 | +117.7 ps at SS / +9.8 ps at FF | `signoff_closing` | 652359e |
| Top static drop | <= 1.5%, and <= 1.40% for the kit update | 1.28% VDD, 1.25% VSS (estimate: assumed macro power) | `signoff_closing` | 652359e |
| Top static drop at ECO power | <= 1.5% | 1.32% VDD, 1.29% VSS, each partition at 51.4 mW | `top_route_3` | 8de96d5 |
| Flat setup / hold between registers | >= 0 | +36.8 ps at SS / +10.7 ps at FF, both modes | `signoff_closing` (`make checks`) | 652359e |
| Clock offset, partitions less top | within 20 ps at SS and FF | -3.9 ps at SS, -0.3 ps at FF (clock report); +0.9 ps and +0.5 ps flat | `signoff_closing` (`make checks`) | 652359e |
| SLVT share, partition / top / all levels | <= 32% | 14.5% / 0.0% / 13.7% | `signoff_closing` (`make checks`) | 652359e |
| Channels and spine | <= 12 um | 11.98 um, 11.88 um | `signoff_closing` (`make checks`) | 652359e |
| Outline at RTL freeze | die 10,655 um2 and 116,000 um2 | 103.22 x 103.22 um and 500 x 232 um | `signoff_closing` | 652359e |
| Cells, all levels | planned size: 23,167 a partition, about 10,400 at the top | 195,702 placed (8 x 23,167 + 10,366 at the top) | `signoff_closing` | 652359e |

The requirements estimated 24,000 cells a partition, 16,000 at the top and
208,000 in all. LANES is at 4, the largest value they accept, so the planned
size is the measured one, and nothing is added to reach the estimate (DR-23
in the design review).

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

The partition's RTL is unchanged. The outlines at freeze are:

| Level | Die | Core | Utilization |
|---|---|---|---|
| mpe_partition | 103.22 x 103.22 um | 101.20 x 100.98 um | 54.3% on the routed partition |
| mpe_top | 500.00 x 232.00 um | 497.88 x 229.77 um | partitions and strips |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (LANES = 4), the testbench (twelve runs, 100% of lines and branches), the
constraints of both modes at both levels, and both levels of the frozen
design, routed to GDS. One `make signoff` from a clean checkout of `652359e`
rebuilt both levels and gave SIGNOFF PASS on each, with an empty pending
list, and the project's checks (four-state reset, scan shift through all 36
chains, flat timing at every corner in both modes, the top's timing model
against flat timing, clock report and targets) passed in the same run
(`signoff_closing`). The clock trees of the two levels are balanced to each
other, the APB crossing holds at any clock ratio, and the top's grid leaves
room for the kit update.

Open:

- The kit update ECO has scripts for both levels, its own target check and
  one trial (`eco_trial_1`, on the databases of `top_route_2`): both levels
  close on the scaled rules with no banned instance, and the partition's
  setup falls from +37.5 to +11.2 ps. The ECO partition's first whole
  sign-off passed every check but the record, which needs a run with
  `--record` (`eco_partition_1`). The ECO top has had no whole sign-off, and
  `make signoff` now includes the ECO at both levels; its first whole run is pending.
- The top's Liberty model asks up to 14 ps too little hold at the inputs
  against flat timing, because the top's views extract the top themselves
  instead of reading the sign-off parasitics, and its reset arcs carry the
  clock insertion delay (`top_model_1`).
- Four mutants survive (top #20, partition #6, #95 and #107). None can change
  a port for any input that the interface allows, as `doc/mutants.rst` shows
  for each. Top #8 and #103 are caught by the specials and apb_reset runs.
- The drop, the power and every path through the memories rest on the kit's
  typical-only memory views and the assumed macro power, so they are
  estimates. DRC ran on 240 of the top's 1,200 windows, as the command draws
  them.

## Building and testing

The test command is:

    make ci

It runs the model's self-test and checks the generated cases, the lane and
partition unit benches, the sign-off command's testbench, coverage and
mutant checks at both levels, the partition flow through placement with its
checks, equivalence and early sign-off, the top placed on the partition's
placed views with its floorplan check and early sign-off, and the failure
tests of the project's own checks. `.ci/run` calls it after installing
what is missing. It took 24 minutes on a clean clone of `881b994` (15 cores).

`make signoff` rebuilds every level from a clean checkout to GDS and signs
off four designs, one sign-off run at a time: the frozen partition, the
frozen top, and the kit update ECO of each (`make kit-update`, then the
scripts in `eco/`). Beside the sign-off runs it builds the next level, runs
the project's own checks on both designs (`make checks` and `make
checks-eco`: four-state reset on the RTL and on the routed netlists, scan
shift through every chain, flat timing with the clock offset, the top's
timing model against flat timing, port timing by edge, clock report and
targets), the ECO's target check (`make check-eco`) and collects the
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF
and SDC of both levels, for the frozen design in `build/handoff/frozen` and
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
