# Bobolink-MPE

Bobolink-MPE is the matrix outer-product engine with codebook dequantization of
one four-core cluster of a server CPU. Weights arrive as 2- or 4-bit indices
into per-group codebooks and activations as FP16. The engine accumulates a
32 x 32 tile in FP32 (or INT8 products in INT32) at 64 multiply-accumulates a
cycle, on ASAP7 at 900 MHz. It is built as one top level (mpe_top) and eight
copies of one hardened partition (mpe_partition), with 40 SRAM macros.

![Routed partition](runs/partition_route_1.png)

The routed partition (run `partition_route_1`): accumulator macros in columns
on the west and east edges, the codebook SRAM on the north edge, the lanes
between them and the ports on the south (spine) edge.

## Targets and results

Figures are from the runs named. Those of `top_route_2` come from one
`make signoff` on a clean checkout of commit `be4797e`, which rebuilt and
signed off both levels. The commit column gives the commit on which each
figure was measured.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate (workload) | >= 63.9 MACs a cycle | 64.0 | sign-off bench, both levels (`top_route_2`) | be4797e |
| Operand latency | <= 14 cycles | 13 | sign-off bench (`top_route_2`) | be4797e |
| Drain latency | <= 9 cycles | 7 | sign-off bench (`top_route_2`) | be4797e |
| Lines and branches covered | >= 90% | 100%, 100% at both levels | sign-off coverage (`top_route_2`, CI) | be4797e |
| Mutants caught, all / control | >= 85% / 70% | top 29 of 30 / 20 of 20; partition 29 of 30 / 18 of 20 | sign-off mutants (`top_route_2`, CI) | be4797e |
| Partition sign-off | SIGNOFF PASS | PASS, 26 checks (lock not applicable outside the project folder) | `top_route_2` | be4797e |
| Partition setup / hold | >= 0 at SS / FF | +37.5 ps / +10.7 ps | `partition_route_1` | d1b6ad2 |
| Partition static drop | <= 0.5% | 0.39% VDD, 0.37% VSS (estimate: assumed macro power) | `partition_route_1` | d1b6ad2 |
| Partition utilization, routed | 53% | 54.3% | `partition_route_1` | d1b6ad2 |
| SLVT share, partition | <= 32% | 14.5% | `partition_route_1` | d1b6ad2 |
| Flat setup / hold between registers | >= 0 | +36.8 ps at SS / +10.7 ps at FF | `top_route_2` (`make checks`) | be4797e |
| Top setup / hold | >= 0 | +92.7 ps at SS / +10.1 ps at FF | `top_route_2` | be4797e |
| Top static drop | <= 1.5% | 1.48% VDD, 1.42% VSS (estimate: assumed macro power) | `top_route_2` | be4797e |
| Top sign-off | SIGNOFF PASS | PASS, 28 checks (lock not applicable outside the project folder) | `top_route_2` | be4797e |
| Channels and spine | <= 12 um | 11.99 um, 11.88 um | target check, placed layouts | 355d582 |
| Cells, all levels | about 208,000 | 195,733 placed (8 x 23,167 + 10,397 at the top) | `top_route_2` | be4797e |

## RTL freeze

The RTL is frozen at commit `e9e6e79`. A later RTL change needs a reason
from a report, a review or a failing test. One change has been made since:
commit `6509a94` holds the core reset for six edges at the top, because the
run `+test=core_reset_short` showed stale result beats after a one-edge reset
(DR-15 in the design review). The partition's RTL is unchanged. The outlines
at freeze are:

| Level | Die | Core | Utilization |
|---|---|---|---|
| mpe_partition | 103.22 x 103.22 um | 101.20 x 100.98 um | 54.3% on the routed partition |
| mpe_top | 500.00 x 232.00 um | 497.88 x 229.77 um | partitions and strips, see `top_route_2` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (LANES = 4), the testbench (twelve runs, 100% of lines and
branches), the constraints of both modes at both levels, and both levels,
which are routed to GDS. One `make signoff` from a clean checkout of
`be4797e` rebuilt both levels and gave SIGNOFF PASS on each, and the
project's checks (four-state reset, scan shift through all 36 chains, flat
timing at every corner in both modes, clock report and targets) passed in the
same run (`top_route_2`).

Open:

- The two clock trees are not balanced as the specification plans: the
  partitions' registers arrive 22.8 ps before the top's own at SS
  (`make check-clocks`), because the top's tree balances each partition to
  its latest clock pin, a memory's. A buffer ahead of each partition's
  clock pin was tried and cost hold margin. Flat timing passes with the
  offset. It stands in `signoff/pending`.
- The top's drop is 1.48% on VDD against its 1.5% share.
- An APB reset drops a raised request without waiting for its acknowledge,
  which is safe only while core_clk runs more than four times faster than
  apb_clk. The specification's clocks give 4.5 times, and the testbench runs
  at that ratio, but it has no run at a lower ratio.
- Four mutants survive (top #20, partition #6, #95 and #107). None can change
  a port for any input that the interface allows, as `doc/mutants.rst` shows
  for each. Top #8 is caught by the specials run.
- The late kit update (ECO) has had one trial on copies of the closed
  databases (`eco_trial_1`): both levels close on the scaled rules with no
  banned instance, and the partition's setup falls to +11.2 ps. The ECO's
  whole sign-off has not run.
- The drop, the power and every path through the memories rest on the kit's
  typical-only memory views and the assumed macro power, so they are
  estimates. DRC ran on 240 of the top's 1,200 windows, as the command draws
  them.
- The top's Liberty model differs from a flat run of its boundary paths by
  up to 14.8 ps (`top_model_1`), optimistic for hold at the inputs, because
  the views are written from their own extraction of the top rather than
  from the sign-off parasitics. Its reset arcs include the clock insertion
  delay and must not be used.

## Building and testing

The test command is:

    make ci

It runs the model's self-test and checks the generated cases, the lane and
partition unit benches, the sign-off command's testbench, coverage and
mutant checks at both levels, the partition flow through placement with its
checks, equivalence and early sign-off, the top placed on the partition's
placed views with its floorplan check and early sign-off, and the failure
tests of the project's own checks. `.ci/run` calls it after installing
what is missing. It took 23 minutes on a clean clone of `be4797e` (15 cores).

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each, the project's own checks (`make checks`: four-state
reset, scan shift through every chain, flat timing, clock report, targets)
and collects the hand-off views of both levels (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC) in `build/handoff`.

`make signoff-eco` takes the frozen design through the kit update ECO at
both levels, signs off each ECO level and ends with `make check-eco`. That
check reads the frozen and ECO DEFs, the ECO netlists and the ECO's own
record of its changes. It fails on any banned cell (the kit update's list,
and XOR2 and XNOR2 of every size and Vt) at either level, on a macro that is
not placed and oriented exactly as in the frozen layout, on an SLVT share over
the limit at either level or over all levels, and on a count of changed
instances (added, removed, resized, moved) that differs from the ECO's
record. It prints those counts as a table for the run records.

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
