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

Figures are from the runs named, on the RTL frozen at commit `e9e6e79`; the
commit column gives the commit that recorded each figure.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate (workload) | >= 63.9 MACs a cycle | 64.0 | sign-off bench, both levels | d1b6ad2 |
| Operand latency | <= 14 cycles | 13 | sign-off bench | d1b6ad2 |
| Drain latency | <= 9 cycles | 7 | sign-off bench | d1b6ad2 |
| Lines and branches covered | >= 90% | 100%, 100% at both levels | sign-off coverage (CI) | 80d4af4 |
| Mutants caught, all / control | >= 85% / 70% | top 29 of 30 / 20 of 20; partition 29 of 30 / 18 of 20 | sign-off mutants (CI) | 80d4af4 |
| Partition sign-off | SIGNOFF PASS | PASS, 27 checks | `partition_route_1` | d1b6ad2 |
| Partition setup / hold | >= 0 at SS / FF | +37.5 ps / +10.7 ps | `partition_route_1` | d1b6ad2 |
| Partition static drop | <= 0.5% | 0.39% VDD, 0.37% VSS (estimate: assumed macro power) | `partition_route_1` | d1b6ad2 |
| Partition utilization, routed | 53% | 54.3% | `partition_route_1` | d1b6ad2 |
| SLVT share, partition | <= 32% | 14.5% | `partition_route_1` | d1b6ad2 |
| Flat setup / hold between registers | >= 0 | +16.7 ps at SS / +10.7 ps at FF | `flat_timing_1` | e67f6d8 |
| Top setup / hold | >= 0 | +139.2 ps at SS / +0.2 ps at FF | `top_route_1` | a9bd7b5 |
| Top static drop | <= 1.5% | 1.48% VDD, 1.42% VSS (estimate: assumed macro power) | `top_route_1` | a9bd7b5 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | `top_route_1` | a9bd7b5 |
| Channels and spine | <= 12 um | 11.99 um, 11.88 um | target check, placed layouts | 355d582 |
| Cells, all levels | about 208,000 | 195,314 placed (8 x 23,167 + 9,978 at the top) | `partition_route_1`, `top_route_1` | a9bd7b5 |

## RTL freeze

The RTL is frozen at commit `e9e6e79`. A later RTL change needs a reason
from a report, a review or a failing test. The outlines at freeze are:

| Level | Die | Core | Utilization |
|---|---|---|---|
| mpe_partition | 103.22 x 103.22 um | 101.20 x 100.98 um | 54.3% on the routed partition |
| mpe_top | 500.00 x 232.00 um | 497.88 x 229.77 um | partitions and strips, see `top_route_1` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (LANES = 4), the testbench (eleven runs, 100% of lines and
branches), the constraints of both modes at both levels, and both levels,
which are routed to GDS and each give SIGNOFF PASS (partition_route_1,
top_route_1). Flat timing across the levels passes between registers at
every corner in both modes (flat_timing_1).

Open:

- Two margins at the top are thin: hold is +0.2 ps at FF (op_data into the
  ingress's activation beat register, on a gated clock branch), and the VDD
  drop is 1.48% against the top's 1.5% share.
- The two clock trees are not balanced as the specification plans: the
  partitions' registers arrive 30 to 37 ps after the top's own
  (`make check-clocks`), because the partition's timing view reads its clock
  tree shorter than the routed tree. Flat timing passes with that offset.
  It stands in `signoff/pending`.
- An APB reset drops a raised request without waiting for its acknowledge,
  which is safe only while core_clk runs more than four times faster than
  apb_clk. A stress bench that is not kept in the repository found the
  limit, and the project's testbench does not test it.
- Five mutants survive (top #8 and #20, partition #6, #95 and #107). Each was
  traced, and none changes a port for a legal input within the bench's limits.
- The late kit update (ECO) has not started. A whole `make signoff` from a
  clean checkout has not been run.
- The drop, the power and every path through the memories rest on the kit's
  typical-only memory views and the assumed macro power, so they are
  estimates. DRC ran on 240 of the top's 1,200 windows, as the command draws
  them.

Each level has passed its own whole sign-off run, but the design counts as
signed off only when one `make signoff` from a clean checkout passes at every
level with the project's checks, and that run has not been made.

## Building and testing

The test command is:

    make ci

It runs the model's self-test and checks the generated cases, the lane and
partition unit benches, the sign-off command's testbench, coverage and
mutant checks at both levels, the partition flow through placement with its
checks, equivalence and early sign-off, the top placed on the partition's
placed views with its floorplan check and early sign-off, and the failure
tests of the project's own checks. `.ci/run` calls it after installing
what is missing. It took 18 minutes on a clean clone (15 cores).

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each, the project's own checks (`make checks`: four-state
reset, scan shift through every chain, flat timing, clock report, targets)
and collects the hand-off views of both levels (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC) in `build/handoff`.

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
