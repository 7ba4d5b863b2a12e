# Bobolink-MPE

Bobolink-MPE is the matrix outer-product engine with codebook dequantization of
one four-core cluster of a server CPU. Weights arrive as 2- or 4-bit indices
into per-group codebooks and activations as FP16. The engine accumulates a
32 x 32 tile in FP32 (or INT8 products in INT32) at 64 multiply-accumulates a
cycle, on ASAP7 at 900 MHz. It is built as one top level (mpe_top) and eight
copies of one hardened partition (mpe_partition), with 40 SRAM macros.

![Top level after placement](runs/top_placement_first.png)

The top after detailed placement: eight partitions in two rows about the
spine, the lower row mirrored, with the top's logic in the west and east
strips (run `top_placement_first`).

## Targets and results

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate (workload run) | >= 63.9 MACs a cycle | 64.0 | sign-off bench, `+test=workload` | see below |
| Operand latency | <= 14 cycles | 13 | sign-off bench | see below |
| Drain latency | <= 9 cycles | 7 | sign-off bench | see below |
| RTL line and branch coverage | >= 90% | 99.6%, 99.2% | sign-off coverage | see below |
| Mutants caught, all modules / control | >= 85% / 70% | 80% (24 of 30) / 100% | sign-off mutants | see below |
| Partition cells (LANES = 4) | about 24,000 | 21,157 placed | `partition_placement_first` | see below |
| Partition utilization | 53% | 52.3% placed | `partition_placement_first` | see below |
| Partition setup WNS at SS, placed | >= -55 ps | +5.7 ps | `partition_placement_first` | see below |
| Top setup WNS at SS, placed | >= -55 ps | +11.2 ps | `top_placement_first` | see below |
| SLVT share, partition / top / all | <= 32% | 25.4% / 0% / 24.2% | target check on placed layouts | see below |
| Channels and spine | <= 12 um | 11.99 um, 11.88 um | target check on placed layouts | see below |
| Static drop, partition / top | 0.5% / 1.5% | estimates only | `top_placement_first` | see below |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at
full size, the top-level testbench and its ten runs, the constraints of both
modes at both levels, synthesis, and both levels placed at 1.111 ns with their
floorplan checks and early sign-off.

Open: the mutant score, clock trees, routing, GDS and whole sign-off runs of
either level, the static drop on the workload's activity, and the late kit
update. Every open item stands in `signoff/pending` with its figure. The design
is not signed off.

## Building and testing

The test command is:

    make ci

It runs the model's self-test and checks the generated cases, the lane and
partition unit benches, the sign-off command's function checks (testbench and
mutants) at both levels, the partition flow through placement with its checks
and equivalence, the early sign-off of both levels, and the failure tests of
the project's own checks. `.ci/run` calls it after installing what is missing.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/mpe_partition.toml`, then `signoff/mpe_top.toml`).
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its ASAP7
  platform, OpenROAD, Verilator, Yosys and Python 3.

Other make targets: `partition-synth`, `partition-place`, `partition-views`,
`top-synth`, `top-place`, and the checks beside sign-off (`checks`,
`check-reset`, `check-scan`, `check-flat-timing`, `check-clocks`,
`check-targets`). Results go under `build/`, which a clean checkout creates.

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
| `runs/` | table of runs and a record of each run that decided something |
