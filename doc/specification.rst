Specification
=============

Bobolink-MPE is the matrix outer-product engine of one four-core cluster of
the server CPU, and the chip carries 16 of them. It accumulates a tile of 32
rows by 8 x LANES columns from activations that arrive as FP16 and weights that
arrive as 2- or 4-bit indices into per-group codebooks. Each lane forms a 2-way
dot product per cycle and adds it to the tile in FP32, or INT8 products into
INT32. The engine runs at 900 MHz on ASAP7 and is built as one top (mpe_top)
and eight placed copies of one partition (mpe_partition), about 196,000 placed
cells and 40 SRAM macros in all.

The port list, the command encoding and the APB registers are in
:doc:`interface`. The boundary between top and partition, the edge-by-edge
pipeline and the module and instance names are in :doc:`microarchitecture`.
What chip integration needs is in :doc:`integration`.

Operation
---------

Tiles and lanes
~~~~~~~~~~~~~~~

The engine holds two tiles (0 and 1). A step adds A (32 x 2) times W (2 x
8 x LANES) to one tile, so each element gains a 2-way dot product. The column
mapping of :doc:`interface`, section ACC, gives each lane one column and
spreads neighbouring columns over all eight partitions. During a step each
lane keeps its two weights and sees one activation row per cycle, rows 0 to 31
in order.

LANES is the number of lanes in a partition. It is set once in
``rtl/mpe_params.vh``, which both levels read, and not by parameter override.
Tile width, throughput and size follow it:

=====  ==========  ===============  ==================
LANES  Tile width  MACs per cycle   Drain beats a tile
=====  ==========  ===============  ==================
2      16          32               64
3      24          48               96
4      32          64               128
=====  ==========  ===============  ==================

The planned value is 4, and the figures below are for LANES = 4 unless a
formula is given.

Commands
~~~~~~~~

The command channel takes three commands, which are executed in the order
received. ACC accumulates steps into a tile, DRAIN sends a tile on the result
stream and LOAD writes codebook words into one partition. The operand stream
carries, in order, the index, activation and codebook beats that the commands
consume. The number format, the index width and an enable are APB registers.
From metal revision 1 (release 1.2) you can clear and set the enable while the
engine is busy, which stops and restarts the command channel without waiting
for idle. The encodings, the beat layouts and the outcome of every conflict are
given in :doc:`interface`.

The sequencer holds one ACC behind the running one, so that the next tile's
operands can follow the last beat of the current tile without a gap. It keeps
the ordering rules by holding cmd_ready or op_ready low, and it also holds a
step's first activation beat until the step's weights stand in the shadow
register of all eight partitions. No step can therefore start on stale
weights after a LOAD or after idle.

For the full rate you send each DRAIN after the next ACC of the other tile:
ACC 0, ACC 1, DRAIN 0, ACC 0, DRAIN 1, and so on. A DRAIN that follows the ACC
of its tile directly is correct but holds the command channel until that ACC's
last row is written.

A tile whose written-since-reset flag is clear is drained as zeros without a
macro read, and the first step of an ACC into it overwrites.

Arithmetic
~~~~~~~~~~

The lanes follow the mixed-precision dot product of "Floating-Point in
Transition: Bridging Scientific Computation and AI Acceleration" (section
"Mixed Precision: Small Floats Accumulating to Larger FP Formats"). Each lane
forms both products without rounding, expands them to fixed point, adds them to
the accumulator without loss and rounds the sum once to FP32, to nearest even.
Subnormal inputs and results are kept. These cases have fixed results:

==========================================  ===================================
Inputs                                      Result
==========================================  ===================================
any NaN input, or a NaN accumulator that    canonical NaN (0x7FC00000)
is not overwritten
infinity times zero                         canonical NaN
infinities of opposite sign                 canonical NaN
infinities of one sign                      that infinity
finite sum beyond the FP32 range            infinity of the sum's sign
exact zero sum                              +0, or -0 if every term is -0 (the
                                            overwritten accumulator counts as
                                            -0)
==========================================  ===================================

A lane cannot overflow from finite inputs. Every FP16 product is below 2^32,
and the largest FP32 value plus two such products rounds back to the largest
value, so only an infinite input gives an infinite result.

FP16 values are multiples of 2^-24, so every product, every sum and every
rounded result in FP16 format is a multiple of 2^-48 (a sum below 2^-24
rounds exactly). A nonzero accumulator is therefore at least 2^-48 in
magnitude, far above the smallest FP32 normal (2^-126). A subnormal
accumulator can reach a lane only as the raw bits of an INT32 result, when an
ACC in FP16 format adds to a tile last written in INT8 format. The lane's own
test vectors (``tests/cases/lane_fp16.txt``) apply subnormal accumulators
directly.

In INT8 mode the activation is the low byte of its FP16 slot and the weight is
the low byte of its 16-bit codebook entry, both signed. The INT32 sum wraps.

Throughput
~~~~~~~~~~

Each lane completes one 2-way dot product a cycle, so the engine does
8 x LANES x 2 = 16 x LANES multiply-accumulates a cycle (64 at LANES = 4). A
step issues 32 rows, one a cycle, and therefore takes 32 cycles for a rank-2
update of the whole tile (32 x 32 x 2 = 2,048 MACs). One activation beat holds
8 rows, so at the full rate the operand stream carries 4 activation beats and
one index beat in 32 cycles and is idle the rest of the time.

Pipeline and latency
--------------------

The scoreboard of the core sets two latency limits, which the engine meets with
cycles to spare. How each latency is counted, and its limit, are given in
:doc:`interface`, section Latency and rate. The tables below show where the
cycles go.

Operand latency
~~~~~~~~~~~~~~~

The operand latency ends at the edge at which the accumulator macros capture
the step's last row.

======================================================  ======
Stage                                                   Edges
======================================================  ======
issue of the beat's 8 rows on the broadcast bus         8
spine crossing into the partition input register        1
product                                                 1
product sum and capture of the accumulator read         1
aligned sum                                             1
normalize and round into the macro's write port         1
**total**                                               **13**
======================================================  ======

One cycle is spare against the limit. To keep the bound, ingress accepts an
activation beat only at the edge that issues the last row of the previous
beat, so at most one beat ever waits. Index beats are taken whenever the
shadow register is free. Because cmd_done is high in the cycle that ends with
the last write, the latency read at cmd_done is the write edge itself.

Drain latency
~~~~~~~~~~~~~

======================================================  ======
Stage                                                   Edges
======================================================  ======
sequencer drain request register                        1
partition request register                              1
macro read                                              1
partition output register                               1
drain input register                                    1
result register                                         1
transfer                                                1
**total**                                               **7**
======================================================  ======

Two cycles are spare against the limit. The sequencer issues the reads and
the drain unit returns credits, so a drain crosses from west to east only
once. For reads one a cycle, the credit buffer in the drain unit must cover
the loop from the sequencer's request register to the result register (6
cycles) and the credit's way back (1 cycle). Its size is given in
:doc:`interface`, section Stream transfers.

Spending the spare cycles
~~~~~~~~~~~~~~~~~~~~~~~~~

If placement needs it, one register stage can stand in the spine, clocked from
its trunk. Such a stage takes the spare operand cycle (14 of 14) and one of the
two spare drain cycles (8 of 9). A fifth lane stage (``MPE_LANE_WRITE_EDGE`` of
5) would also take the spare operand cycle. The design can therefore use one of
the two, not both.

Accumulator loop
~~~~~~~~~~~~~~~~

A lane reads its accumulator row, adds to it and writes it back within the
step. The write of row i lands 3 cycles after its read, 29 cycles before the
next step reads that row again. There is no read-after-write hazard inside a
tile and no bypass.

Sustained rate
~~~~~~~~~~~~~~

The full rate needs the drain of one tile hidden under the accumulation of the
other. A drain issues 32 x LANES reads, one a cycle (128 cycles), and it can
start only after the drained tile's last row is written. Counted from the
drained tile's last operand beat, its reads run from about edge 15 to about
edge 142. The other tile takes its first beat at edge 8 and must keep
accumulating until the drain's last read, more than 134 cycles, which takes 5
steps. The engine is specified to keep the full rate for 8 steps (K = 16) or
more per tile. The remaining margin of about 120 cycles absorbs stalls of the
result sink, because the drain can fall behind by that much before the next ACC
into its tile has to wait.

Memories
--------

================  ==================  =====  =============  ========  =====  ===========================
Macro             Kit cell            Count  Size (um)      Pins      Power  Use
================  ==================  =====  =============  ========  =====  ===========================
codebook          fakeram7_64x256     8      33.25 x 46.8   left, M4  3 mW   one a partition, 64 words
                                                                             of 16 entries
accumulator       fakeregfile_64x64   32     8.36 x 28.0    left, M4  4 mW   four a partition, two a tile
================  ==================  =====  =============  ========  =====  ===========================

The power figures are assumed for the drop analysis in section Power grid.

The codebook is single-port with one read a step. It is driven from the
partition's index register, which carries one command a cycle, so a write and
a read cannot meet in one cycle. Each accumulator macro holds two lanes of one
tile at 32 bits a lane. Lanes 0 and 1 share one macro per tile and lanes 2 and
3 another. The kit has no 32-word register file 64 bits wide, so the upper
half of each macro stays unused.

Both macros have typical Liberty only, which sign-off derates by 10%. Their
clock-to-output is 218 ps, and their inputs need about 50 ps of hold. Timing
figures that depend on these views are estimates. The kit's simulation
models are an empty stub and a model with the wrong ports, so the project
provides behavioural models of them. Each macro sits behind a wrapper, as do
clock gates and synchronizers.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

===========  ==================================  ============  ================================
Clock        Period in func                      Period in     Domain
                                                 shift
===========  ==================================  ============  ================================
core_clk     1.111 ns                            10 ns         everything but the APB slave
apb_clk      5 ns, asynchronous to core_clk      10 ns         APB slave and its half of the
                                                               crossing
===========  ==================================  ============  ================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks, with 5%
OCV. Setup is met at SS (0.63 V, 100 C), and hold at SS and at FF (0.77 V,
0 C). The APB slave crosses to the sequencer with a four-phase request and
acknowledge. The only other crossing is the core domain's reset state, which a
level synchronizer brings into the APB domain.

The core_clk pin is at the centre of the south edge. Its trunk rises through
the centre channel to the spine and branches there as an H, with the same
buffers and wire to every partition's clock pin (Microarchitecture, "Core
clock trunk"). The top's registers are tapped from the trunk at its branch
points and arrive with the partitions' registers, each partition within
20 ps, so flat timing rather than the partition views sets the hold margin at
the boundary. apb_clk drives a small local tree in the south-west corner.

Resets
~~~~~~

Each domain has an active-low reset port, core_rst_n and apb_rst_n, which is
asynchronous to its clock. A synchronizer of plain flops brings the reset into
its domain for both assertion and release, and all registers reset
synchronously from the synchronized copy. The kit's scan flops have no
asynchronous reset, so this lets all flops be scan flops. A domain is in
reset while its synchronized reset is asserted. The clock-gate wrapper forces
its enable during reset, so gated registers take their reset values too.

The top's synchronized core reset drives one register per partition, and the
partition registers it once more. The partitions therefore enter and leave
reset two edges after the top does, and the top keeps its ports closed until
they have left it. The top stretches its synchronized core reset so that the
core domain stays in reset for at least six edges, however short the pulse at
core_rst_n. That is four edges plus one for each of the two register stages,
so every partition is reset before the top leaves reset, and no drain word that
a partition sent before its own reset is taken by the top afterwards (finding
DR-15 in :doc:`design_review`). The core domain's reset state that crosses to
the APB side is the register that ends the stretch.

op_ready, cmd_ready, res_valid, cmd_done and apb_pready are gated by their
domain's synchronized reset after the port register, so no port accepts a
transfer while the logic behind it is in reset. The APB registers live in the
core domain, so a core reset returns them to their reset values and an APB
reset alone leaves them untouched. What each reset alone does at the ports is
given in :doc:`interface`, section Resets.

The APB crossing is a four-phase request and acknowledge, and its
handshake runs on through a core reset. The core side's acknowledge and its
answer (error flag and read data) are not reset. A request that reaches the
core side while the core is in reset is answered with an error and is not
executed, and a request that was answered before the reset keeps its answer.
A core reset, however short, therefore can neither hang the bus nor execute a
write twice, and an error always means that the transfer had no effect.

An earlier version of the crossing had the core side refuse, after its own
reset, a request that was still raised. That was changed (finding DR-4 in
:doc:`design_review`) for two reasons. A write that had already run before a
short reset was then answered with an error, and the reset cleared the answer
registers while the APB side could still sample them as a good read of zero.

The APB side's request address and data registers are not reset, which makes
a transfer cut by an APB reset all or nothing. An APB reset never drops a
request that is raised and not yet answered, because the core side may have
taken it already, and an answer that arrived after a dropped request would be
taken for the next one. The request stays raised through the reset, its
answer is discarded, and the next request waits until the acknowledge has
fallen. The acknowledge synchronizer has no reset value that could be taken
for the core's acknowledge. While the core domain is in reset, the core side
holds its acknowledge high with an error, which also gives the handshake a
known state from power-on. The handshake therefore holds at any ratio of the
two clock frequencies and for an APB reset of any length (findings DR-19 and
DR-21 in :doc:`design_review`).

Modes
~~~~~

The design has two modes. In func the engine runs at the periods above and
functional capture is timed. In shift scan_en is 1 and both clock ports run at
the shift period from the tester. scan_en is timed as an input in shift,
against both clocks, since it changes between the shift and the capture
cycles. Registers reset through their data input, which scan_en bypasses, so
the reset ports do not disturb shifting.

Levels and timing budgets
-------------------------

The two levels are mpe_partition, hardened once and placed eight times, and
mpe_top. Their sign-off names are their module names. Each partition port is
registered inside the partition and driven by, or captured in, a top register,
and no path runs from one partition to another.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A boundary path is one cycle from a top register across the spine into a
partition register, or back. The partition is timed with an input delay of 60%
of the period (667 ps) and an output delay of 70% (778 ps), both from the mean
clock arrival at the registers. These are the shares that the two levels split:

==============  ====================================  ====================================
Direction       Outside the partition                 Inside the partition
==============  ====================================  ====================================
into            667 ps: top register clock-to-output  444 ps: pin buffer and wire to the
                and the spine wire                    input register, its setup and the
                                                      uncertainty
out of          778 ps: the spine wire and the top    333 ps: output register
                register's setup                      clock-to-output, buffer to the pin
                                                      and the uncertainty
==============  ====================================  ====================================

The partition's share is small because each port has its register next to the
pin. The kit's SS Liberty gives a scan flop (SDFHx1, RVT) about 45 ps of setup
and about 100 ps of clock-to-output. After an input the partition therefore
keeps about 444 - 33 - 45 = 366 ps for the pin buffer and wire, and before an
output about 333 - 33 - 100 = 200 ps. The top gets the rest for the spine wire,
which is longest (about 400 um) from the west strip to the far column and from
the first column to the east strip. That leaves the repeated wire about 570 ps
on the way in and about 730 ps on the way out.

The top's port budgets toward the cluster are given in :doc:`integration`.

Hold and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is closed with 10 ps of hold margin inside it. Flat timing has
been seen to read hold 4 to 6 ps worse inside a block than the block alone
does (the sign-off manual, topic closing), so a path closed at a few
picoseconds would fail flat.

At most 32% of the cells may be SLVT, at each level and over the whole engine,
which is the cluster's leakage budget.

Floorplan
---------

Partition
~~~~~~~~~

The partition is near-square at 53% utilization, counting standard cells, taps
and macros over the core area of the routed database. Its side follows from
the planned 24,000 cells, an average of 0.14 um2 a cell and the macro area
above:

.. code-block:: text

   cells    24,000 x 0.14 um2          = 3,360 um2
   macros   1,556 + 4 x 234            = 2,492 um2
   core     (3,360 + 2,492) / 0.53     = 11,042 um2
   side     sqrt(11,042)               = 105 um

The average cell area is an estimate of about one scan flop (0.36 um2) to
four logic cells (about 0.08 um2 each). The first synthesis replaces it with a
count, and LANES moves it most.

The requirements estimated 24,000 cells a partition and 16,000 at the top,
208,000 in all. LANES is at 4, the largest value that they accept, and the
design is built at full size, so the planned size is the measured one. In
release 1.1 the routed partition has 23,219 cells, 22,920 of its own and 299
spare cells, and the routed top 10,504, 10,205 of its own and 299 spare cells,
so the block has 196,256 cells in all, 193,565 of its own (release 1.0 had
23,167 a partition and 10,366 at the top). The top's own logic is mostly
registers on the streams and the spine, which need fewer cells than the
estimate allowed. Nothing is added to reach the estimate, and the outlines
set from it at RTL freeze are kept.

In its own frame the partition has all ports on its south edge, which faces
the spine. Index pins lie toward the west end, activation pins in the middle
and drain pins toward the east end, following the data flow. Clock, reset and
scan pins also lie on that edge.

.. code-block:: text

   north (far edge)
   +--------------------------------------------------+
   |                 +--------------+                 |
   |                 |   codebook   |                 |
   |+-----+          +--------------+          +-----+|
   ||acc  |                                    |acc  ||
   ||t0 p0|                                    |t0 p1||
   |+-----+               lanes                +-----+|
   ||acc  |                                    |acc  ||
   ||t1 p0|                                    |t1 p1||
   |+-----+                                    +-----+|
   |                                                  |
   +--------------------------------------------------+
   south (spine edge): idx pins | act pins | drain pins

The accumulator macros stand in two columns, flush with the core boundary. The
macros of lanes 0 and 1 (u_acc_t0_p0, u_acc_t1_p0) are placed on the west edge
and mirrored (MY), so that their pins face the lanes. Those of lanes 2 and 3
(u_acc_t0_p1, u_acc_t1_p1) are placed on the east edge in R0. Each column is
2 x 28.0 = 56 um high. About 8 um is kept free in front of each macro pin edge
for hold buffers. The codebook sits in the middle of the north edge, between
the two columns, in R0. The lanes fill the middle, so each read-add-write loop
stays within about 30 um of its macros.

Top
~~~

The top is about 2:1, with its long side from west to east. The eight
partitions stand in two rows of four on either side of a horizontal spine. The
north row (u_partition_0 to u_partition_3, west to east) is placed in R0 and
the south row (u_partition_4 to u_partition_7) is mirrored about the x-axis
(MX), so all partitions face the spine with their ports. Ingress, sequencer and
APB slave fill a strip along the west edge, and the drain unit a strip of the
same width along the east edge.

.. code-block:: text

   +------+-------+----+-------+----+-------+----+-------+------+
   |      |   0   |    |   1   |    |   2   |    |   3   |      |
   |      +-------+    +-------+    +-------+    +-------+      |
   | west |                    spine                     | east |
   |      +-------+    +-------+    +-------+    +-------+      |
   |      |   4   |    |   5   |    |   6   |    |   7   |      |
   +------+-------+----+-------+----+-------+----+-------+------+
      south edge: APB, apb_clk, resets | scan | core_clk (centre)

The outline follows from the partition side, the channels and the strips:

.. code-block:: text

   width    4 x 105 + 3 x 12 + 2 x 22  = 500 um
   height   2 x 105 + 12 + 2 x 5       = 232 um

Channels between partition columns and the spine are 12 um wide, the limit set
by die cost. The strips are 22 um wide. The top logic was planned at 16,000
cells, about 16,000 x 0.14 = 2,240 um2, about 22% of the two strips
(2 x 22 x 232 = 10,208 um2). The strips are kept this sparse because both
256-bit streams and all spine buses converge on them. The 5 um bands along the
north and south edges carry the south-edge pin routes to the strips and keep
the partitions off the die edge.

Spine
~~~~~

Partitions use M1 to M6 only, so all west-to-east signals run in the spine
on the horizontal layers M2, M4 and M6. North-south wires may cross the
partitions on M7. The busiest cross-section of the spine is the channel
between the third and fourth columns:

==============================================  =======  ======
Bus                                             Wires    Count
==============================================  =======  ======
activation broadcast (act\_)                    41       41
drain request (drain_req)                       3        3
configuration (cfg\_)                           2        2
index buses of the fourth column (idx\_)        2 x 19   38
drain buses of the first three columns          6 x 33   198
(drain\_)
partition resets of the fourth column           2 x 1    2
**total**                                                **284**
==============================================  =======  ======

The clock trunk runs beside them. Scan wires are not counted, because they
reach the partitions from the south edge through the channels and on M7. In
12 um, M4 (48 nm pitch) has 250 tracks and M6 (64 nm pitch) 187, so the 284
wires fill about 65% of those two layers. M2 stays free for the repeaters'
local wiring. The index buses are kept to 16 bits a partition to hold this
count down. Each spine wire
crosses in one cycle with repeaters, and a pipeline register may be added as
described in section Spending the spare cycles.

Layers
~~~~~~

==========  =================================================================
Layers      Use
==========  =================================================================
M1 to M6    partition signals and partition grid, partition supply pins on M6
M7          top signals and top straps
M8, M9      top supply only
==========  =================================================================

Power grid
----------

The engine has one supply pair (VDD, VSS) and no power gating. The partition
grid runs from M1 to M6 and ends in supply pins on M6. The top grid runs from
M7 to M9, with M7 straps over each partition landing on those pins and wide
straps on M8 and M9. It is fed at the cluster's bump sites. Each rail has a
bump at 50 um pitch in both directions, the two rails offset by half a pitch,
and each bump lands on the M9 straps under a 16 um pad.

The static drop may be 2% of the supply on each rail. Because the drops of the
two levels add, the budget is split:

==========  =======  ==========================================
Level       Share    Measured from
==========  =======  ==========================================
partition   0.5%     its M6 supply pins
top         1.5%     the bumps
==========  =======  ==========================================

The macros alone draw 8 x 3 + 32 x 4 = 152 mW. Over the partitions'
8 x 105 x 105 = 88,200 um2 that is about 1.7 W/mm2. A grid in the kit's usual pattern,
with these bumps, has been seen to drop 1.3% at 1.6 W/mm2 (the sign-off manual,
topic closing). Scaled to 1.7 W/mm2 that is about 1.4% from the macros before
any standard cell switches, close to the top's whole share. The top grid is
therefore denser than stock, and it is sized by an early drop run of the top at
full power (macro power and the cells' power from the workload run) before the
partition grid is frozen.

Scan
----

All flops are scan flops, the reset synchronizers included, and no chain ends
on a synchronizer's first stage. Each partition has 4 chains, and the top has
separate chains, split by clock domain, so no chain crosses a domain or a
level. Chains are stitched by location after the first global placement and
enter and leave on the south edge. The kit's scan flop has only an inverted
output, so the chains invert. Clock gates use the kit's ICG with its test
enable on scan_en, and scan_en has a buffer tree of its own.

=====================  =================================  ==========
scan_in, scan_out bit  Chain                              Clock
=====================  =================================  ==========
4p to 4p + 3           chains 0 to 3 of u_partition_p     core_clk
                       (p = 0 to 7)
32 to 34               top chains                         core_clk
35                     top chain                          apb_clk
=====================  =================================  ==========

Spare cells
-----------

Both levels carry spare cells for a later fix in the metal layers. They stand
in groups of 13 cells in one row, each named ``spare_gNN_`` and a suffix:

=========================  ======  ============================================
Cell (RVT)                 Count   Inputs
=========================  ======  ============================================
NAND2xp5                   2       high tie
NOR2xp33                   2       low tie
INVx2                      2       low tie
AOI22xp5                   1       high tie
OAI22xp5                   1       low tie
BUFx4                      1       low tie
MAJIxp5                    1       low tie
SDFHx1                     1       CLK and SE on the low tie, D and SI high
TIEHIx1, TIELOx1           1 each  drive the group's own inputs
=========================  ======  ============================================

Every cell is allowed by the kit update, and every output is left open. The
groups are placed with the taps, after the core has been sized from the
netlist, so the outline is that of a design without them. Each group is fixed
on legal sites near its planned centre, and the plan of each level
(``flow/partition/spare_groups.txt``, ``flow/top/spare_groups.txt``) is read
by both the floorplan and the check.

The partition has 23 groups on a grid of about 20 um over the lanes and in
front of the macros' pin edges, so that every standard cell lies within 20 um
(x plus y) of a group. The top has 23 groups, six along each strip and eleven
in the spine, so that every cell of a strip or the spine lies within 40 um of
a group. The spares count in each level's cells and utilization, and the cell
report gives them on a line of their own.

No repair, clock tree or ECO may size, buffer, move or remove a spare. The
spares and their tie nets are set dont_touch, except the flops, because a
dont_touch flop stops the clock tree builder. ``make check-spares`` holds both
levels to the plan and fails on any changed, moved, wired or banned spare, and
``make checks-eco`` also holds every spare of the ECO to the frozen layout.

A spare flop stays out of the scan chains until a fix uses it, and the scan
check leaves out only the spare flops that nothing reads. A fix that uses a
spare flop splices it into the nearest chain of its clock domain. A fix in the
metal layers keeps the base layers, which the sign-off's frozen check judges
with base layers, pins, pin order and outline kept and no exception.

Kit update
----------

After closure a late release of the kit fixes a foundry yield problem. It is
applied by script from the installed kit at build time and changes two things:

* It bans all XOR and XNOR cells of all threshold voltages, and the SLVT
  buffers and inverters of unit drive or less (BUFx2, HB1xp67, INVx1, INVxp67,
  INVxp33).
* It raises unit wire capacitance by 8% on M1 to M3 and 5% on M4 to M7, both in
  the extraction rules and in the layer RC.

The update is delivered as an ECO on the frozen partition and top databases.
The ECO script replaces each banned instance, repairs timing and reroutes,
leaving outlines, pins and macro placement as they are. No banned instance may
remain at any level. The frozen RTL and scripts stay unchanged, so the frozen
databases can still be rebuilt. Any RTL or test change for the ECO is a patch
that the build applies to a copy. The ECO has a separate sign-off configuration
with the same limits, and the count of changed instances is reported per level.

The multiplier and adder trees of the lanes take most of the change. To leave
room for it, the frozen partition keeps free area in the lane region, and
synthesis favours full-adder cells over XOR gates where timing allows.

Verification
------------

This specification and the reference model come before the RTL. The model
computes each exact sum with rational arithmetic and rounds it once, and it
writes the directed and random cases in ``tests/cases`` that the testbench
reads. The self-checking top-level testbench is written from this
specification by someone other than the author of the RTL. It checks each
result against the model, derives the drain format from LANES, and also checks
each partition where it stands. Each run is selected by a plusarg, and the
backpressure run is made with two seeds, which gives twelve runs, the most
that the sign-off command takes:

==============================  ======================================================
Run                             What it shows
==============================  ======================================================
+test=workload                  sustained rate and both latencies, over 18 tiles of 8
                                steps in the full-rate order with the source always
                                valid and the sink always ready. Its activity gives
                                power
+test=smoke_and_formats         both formats and both index widths, a reserved
                                opcode, a DRAIN straight after its own ACC and an
                                INT8 ACC of 256 steps
+test=specials                  the special values of section Arithmetic, rounding
                                corners (ties, sticky bits, deep cancellation, INT8
                                results read as FP32 subnormals) and accumulators
                                above 2^43
+test=backpressure              random gaps on the operand stream and command channel
                                and random stalls of the result sink, run with
                                +seed=1 and +seed=2 for two mixes
+test=load_then_acc             a LOAD followed at once by an ACC of the new
                                codebook, the first ACC after idle and after reset,
                                a LOAD across address 63 and a LOAD of 64 words
+test=drain_order               a DRAIN sent directly after the ACC of its tile,
                                an ACC into a tile still draining into a slow sink,
                                two DRAINs in a row and an ACC of 256 steps
+test=unwritten                 ACC without overwrite and DRAIN of a tile not
                                written since reset, also after a core reset in
                                mid-traffic
+test=core_reset                core resets of 1 to 20 cycles in mid-traffic while
                                transfers are offered, with an APB read across each,
                                and an access in the first cycle after the reset
                                ends
+test=core_reset_short          core_rst_n low across exactly one core_clk edge
                                early, midway and late in a drain, into an open,
                                stalling or closed sink. Whether or not the reset
                                is seen, no beat of the cut drain may follow it,
                                and the next tile must arrive whole and in order
+test=apb_reset                 the register map and ID, commands held while enable
                                is clear, CTRL writes while busy under the rule of
                                the revision, APB writes cut by an APB reset, core
                                resets of 1, 2, 20, 40 and 100 cycles during APB
                                writes and ID reads, and transfers while the core is
                                in reset. Then the cases of +test=ctrl_busy
+test=apb_only_reset            APB reset alone in mid-traffic, which leaves core
                                traffic and registers untouched, and an access in the
                                first cycle after it ends. Then APB resets of one
                                apb_clk cycle at every edge of a read or CTRL write,
                                each followed at once by a read of another register,
                                at the periods above, at 10 ns for both clocks and
                                with core_clk at 15 ns and apb_clk at 10 ns. The read
                                must return its own register, and a cut write must
                                take effect completely or not at all before it. The
                                limit on the access phase is held at the periods above
                                only. +test=apb_reset_ack runs this part alone, at the
                                periods given by +core_period_ns and +apb_period_ns if
                                set
+test=ctrl_busy                 the CTRL writes while busy and the ID reads of
                                section Metal revisions below, alone. It is not one
                                of the twelve, because +test=apb_reset ends with the
                                same cases
==============================  ======================================================

The testbench runs at metal revision 0 unless it is given +revision=1, and
the revision sets the CTRL rule and the ID value that it expects. The sign-off
of mpe_top_rev1 gives +revision=1 to all twelve runs, and those of mpe_top and
mpe_top_eco run them at revision 0, so +test=apb_reset covers the CTRL rule
and the ID reads at both revisions.

The workload run prints three figures, which the sign-off limits of mpe_top
hold to the throughput and to the latency limits of :doc:`interface`, section
Latency and rate:

=====================================  ==========================================
Line                                   Meaning
=====================================  ==========================================
FIGURE macs_per_cycle                  MACs of tiles 2 to T-1 over the cycles
                                       between the first operand beats of tiles
                                       2 and T. It must reach 63.9
FIGURE operand_latency_cycles          the largest operand latency of the run
FIGURE drain_latency_cycles            the largest drain latency of the run
=====================================  ==========================================

The sign-off command checks the rest at both levels: the testbench
on RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes and at all corners, electrical rules, the
layout and power grid, static drop, DRC and LVS. The project adds short
scripts for a scan shift simulation through each chain, a short four-state
simulation in which no control output is unknown after reset, flat timing
across both levels, an early drop run of the top, a check of the utilization,
SLVT and channel targets, and a check of the placed design against the
floorplan and scan rules of this specification. Which of
these have run, and with what result, is recorded in :doc:`design_review` and
in ``runs/``.

Metal revisions
~~~~~~~~~~~~~~~

Release 1.2 is metal revision 1 of the top. Its RTL is the base RTL with the
patch in ``eco/``, which ``make rev1-rtl`` applies to a copy under
``build/mpe_top_rev1/rtl``. The testbench takes the revision as
``+revision=N``, 0 by default, and holds every run to the rules of that
revision. Two rules differ (LANES = 4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Revision 0
     - Revision 1
   * - ID
     - 0x4D50_0004
     - 0x4D50_0104
   * - CTRL write while busy that keeps format and index width
     - PSLVERR, no effect
     - completes and takes effect
   * - CTRL write while busy that changes format or index width
     - PSLVERR, no effect
     - PSLVERR, no effect

The design description ``designs/mpe_top_rev1.json`` gives every run with
``+revision=1`` on the patched copy. You run the bench at both revisions with:

.. code-block:: text

   tb/run.sh
   tb/run.sh "+test=ctrl_busy"
   make rev1-rtl
   DESIGN=designs/mpe_top_rev1.json tb/run.sh
   DESIGN=designs/mpe_top_rev1.json tb/run.sh "+test=ctrl_busy +revision=1"

The CTRL cases run at the end of +test=apb_reset, and alone in
+test=ctrl_busy. Each write is checked against the rule of the bench's
revision:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Case
     - Revision 0
     - Revision 1
   * - Enable cleared while four ACCs and four DRAINs stream in, with the sink
       stalled half the time, then set again before the accepted commands
       have finished
     - both writes fail, and the stream goes on
     - no command is taken while enable is clear. The accepted ACCs, their
       operands and DRAINs finish, and the held commands run after the second
       write
   * - Writes in five busy states: an ACC queued behind one that waits for its
       operands, an ACC with its beats not all delivered, a drain issuing into
       a stalling sink, drain beats waiting on res_ready low, and an
       activation beat held behind a drain into a closed sink. The writes
       change format, index width, or format and enable, then write the
       current value, the current value with bits 31:3 set, and clear enable
     - every write fails and CTRL keeps its value
     - the first three writes fail and the others complete. After enable is
       cleared, the accepted work finishes, no command is taken for 30
       cycles, STATUS shows idle, and the held commands run once enable is
       set
   * - The last beat of a LOAD or of an ACC released at 26 edges, from 4
       before the edge at which a write takes effect to 21 after it, each with
       a format change and with enable cleared
     - both writes fail together, while the engine is busy
     - the format change fails as at revision 0, and clearing enable never
       fails
   * - A write at the edge that accepts a command on an idle engine, which
       changes index width and clears enable, with an ACC offered at swept
       edges
     - at exactly one offset both take effect, and the ACC runs with two-bit
       indices
     - as at revision 0
   * - The same on a busy engine, with enable cleared, at seven offsets around
       that edge
     - every write fails
     - the ACC is taken before the write, at its edge, or after enable is set
       again, never between
   * - An ID read, and 12 ID reads cut by a two-cycle core reset and 12 by an
       APB reset, each followed by another read
     - 0x4D50_0004, or zero with PSLVERR across a core reset. Bit 8 is 0
     - 0x4D50_0104, or zero with PSLVERR across a core reset. Bit 8 equals
       bit 20

In the sweep across the last beat, the format change must fail at every edge
up to the one after the last beat is taken, and for the ACC at every edge
before the one that samples its cmd_done. It must complete once the engine is
idle. The RTL of both revisions refuses it up to 17 edges after the last word
of a one-word LOAD, and up to 12 edges after the last beat of a one-step ACC,
which is the edge before cmd_done. The sweep relies on nine core_clk cycles
lasting two apb_clk cycles, and fails at other clocks.

The reset runs read ID at the revision's value too. +test=core_reset reads it
in the first cycle after a core reset, +test=apb_reset across core resets of
1 to 100 cycles falling at 16 points of the transfer, and +test=apb_only_reset
right after a one-cycle APB reset at every edge of a first transfer that reads
ID.

A bench run at the other revision fails: +test=apb_reset with +revision=1 on
``rtl/``, and with +revision=0 on the patched copy, each fail at the first ID
read and at every CTRL write while busy that keeps format and index width.

These runs were made with the bench of commit e09cbd8:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``tb/run.sh`` and ``tb/run.sh "+test=ctrl_busy"``
     - 13 of 13 pass at revision 0
   * - ``DESIGN=designs/mpe_top_rev1.json tb/run.sh``, and with
       ``"+test=ctrl_busy +revision=1"``
     - 13 of 13 pass at revision 1
   * - ``signoff run signoff/mpe_top.toml --only bench``
     - PASS, 12 runs in 6.4 s of simulation, 64.0 MACs per cycle, operand
       latency 13, drain latency 7
   * - ``signoff run signoff/mpe_top.toml --only coverage``
     - 485 of 485 lines and 248 of 248 branches (100%)
   * - ``signoff run signoff/mpe_top_rev1.toml --only bench,coverage``
     - PASS, 12 runs in 7.0 s of simulation with the same figures, 485 of 485
       lines and 248 of 248 branches (100%)
   * - ``signoff run signoff/mpe_top.toml --only mutants``
     - PASS, 29 of 30 mutants caught over all modules and 20 of 20 in
       control logic
   * - ``signoff run signoff/mpe_top_rev1.toml --only mutants``
     - PASS, 29 of 30 and 20 of 20. No mutant is drawn in the revision's
       terms
   * - ``python3 scripts/rev1_hand_mutants.py --jobs 6``
     - 16 of 16 hand mutants of the revision's terms caught, listed in
       :doc:`mutants`

Revision history
----------------

Release 1.0 is the first signed-off design. Release 1.1 is a new base
revision of both levels on the same RTL, which adds the spare cells, the core
clock trunk and timing models that are never optimistic. Release 1.2 is metal
revision 1 of release 1.1's kit update ECO top. It changes the rule for a CTRL
write while the engine is busy and gives the revision in ID. STATUS, the
streams, the partitions, the resets and every other rule are those of release
1.1.

=======  ========  ===============  ===========================================
Release  Metal     ID at LANES = 4  CTRL write while the engine is busy
         revision
=======  ========  ===============  ===========================================
1.0      0         0x4D50_0004      fails with PSLVERR and has no effect,
                                    whatever the value written
1.1      0         0x4D50_0004      as in release 1.0
1.2      1         0x4D50_0104      fails with PSLVERR only if it would change
                                    format or index width, and otherwise
                                    completes and takes effect
=======  ========  ===============  ===========================================

The outcome of each case is given in :doc:`interface`, section Ordering and
conflicts, and how software tells the revisions apart in :doc:`integration`.

Metal revision 1
~~~~~~~~~~~~~~~~

The RTL of release 1.1 stays the base, and ``rtl/`` still builds every level
of that release. The change is a patch in ``eco/`` that the build applies to a
copy of ``rtl/`` under ``build/``, and the patched copy is synthesized with
the top's own script into the reference netlist for equivalence. In the
layout the change rewires nine spare cells of one group in the top's west
strip in the metal layers of release 1.1's kit update ECO top. No cell is added, removed,
moved or resized, fill included, and the partitions are the ECO partition and
its views.

The revision is signed off as a level of its own, mpe_top_rev1, under the
top's limits. Its frozen check starts from the ECO top and keeps ports,
placement, base layers, pins, pin order and outline, with no exception.
Because that start is rebuilt, the flow first holds the rebuilt ECO top to
the md5 sum of release 1.1's final DEF, which the record of run release_1_1
gives in its section Final DEFs, and stops on any difference. The spare cell
check holds the spares that the change uses to the change's own list, and
every other spare to the layout of release 1.1. Each DRC draw of sign-off
judges a sample of the top's windows, so the record of the revision lists the
windows that hold new metal and adds draws with other seeds, each in its own
folder and up to eight, until a passing draw has judged every one of them. A
window that no draw reaches stays an open item, whose reason starts with
``tool:``, and the layout flow's own DRC of that window stands in for it.

These make targets build and judge the revision, in this order.

=================  ============================================================
Target             Step
=================  ============================================================
``rev1-rtl``       copy ``rtl/`` under ``build/`` and apply the patch
``rev1-synth``     synthesize the patched copy into the reference netlist
``rev1-base``      compare the rebuilt ECO top's final DEF with release 1.1's
                   md5 sum
``rev1-eco``       rewire the spare cells of the ECO top in the metal layers
``rev1-signoff``   sign off mpe_top_rev1
``checks-rev1``    the project's checks on the revision, as ``make
                   checks-eco`` runs them on the ECO
``rev1-views``     collect the revision's hand-off views
=================  ============================================================
