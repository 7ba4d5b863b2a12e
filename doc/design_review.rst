Design review
=============

Before design work started, the plan was reviewed by engineers who had no part
in it and who had only the customer's statement of work and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults they could show with a failing case. Each finding was fixed in the plan,
and the fixes stand in :doc:`specification`. No limit was relaxed.

The column "Covered by" names the testbench run or the project run that must
show the fix. None of these tests or runs has been made yet, so each is marked
planned until its result is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 16 6

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - With ACC 0 (8 steps), DRAIN 0, ACC 1 on the in-order channel, the drain
       cannot read tile 0 before its last accumulator reads. A DRAIN accepted
       one cycle after the last operand beat sends its first beat 14 cycles
       later. Holding the DRAIN until the writes end instead delays ACC 1 by 8
       rows a tile, which gives 62.1 MACs a cycle.
     - One ACC is queued behind the running one, and the full-rate order puts
       each DRAIN after the other tile's next ACC. A DRAIN waits for its tile's
       last write and the previous drain's last read. An ACC into a draining
       tile waits for that drain's last read.
     - +test=workload, +test=drain_order
     - planned
   * - DR-2
     - high
     - A LOAD of one word into codebook 5 of partition 0, then an ACC on
       codebook 5. The word needs 16 cycles on the index bus and an SRAM
       write, so about the first 16 rows of partition 0 use stale weights. The
       first ACC after idle also starts two rows before lanes 2 and 3 have
       their weights.
     - A step's first activation beat is accepted only when its weights stand
       in all shadow registers. An ACC's codebook read follows the writes of
       earlier LOADs.
     - +test=load_then_acc
     - planned
   * - DR-3
     - high
     - core_rst_n falls 0.3 ns before an edge while op_valid and cmd_valid are
       high. The registered ready signals are still high at that edge, so the
       source sees a transfer that the reset discards. res_valid and
       apb_pready behave alike.
     - Each reset is synchronized for assertion and release, and the five
       handshake outputs are gated by the synchronized reset after their
       registers. The top keeps its ports closed until the partitions are out
       of reset.
     - +test=core_reset, +test=apb_reset
     - planned
   * - DR-4
     - high
     - An APB write executes on the core side, then apb_rst_n cuts it before
       the acknowledge returns. A core reset of 2 ns is too short for the APB
       side to see. The core side then runs the stale request again, or waits
       for it to fall while the APB side waits for the acknowledge, and the bus
       hangs.
     - The core's reset state is synchronized into the APB domain, which
       answers with PSLVERR while it is set. After its reset the core side
       refuses a request that is still raised. The APB side's address and data
       registers are not reset, so a cut write is all or nothing.
     - +test=apb_reset, +test=core_reset (resets of 1, 2 and 20 cycles during
       APB transfers), +test=apb_only_reset
     - planned
   * - DR-5
     - high
     - With the kit's usual grid and the cluster's bumps, the macro power over
       the partitions drops about 1.4% in the top alone and near 2% with the
       cells, against the top's former share of 1.2%.
     - The budget is split anew between partition and top, and the top grid is
       denser than stock. It is sized by an early drop run of the top at full
       power before the partition grid is frozen.
     - early drop run of the top, then the sign-off drop check at both levels
     - planned
   * - DR-6
     - medium
     - After reset, ACC tile 1 with one step and no overwrite adds to the
       power-up contents of the macros, which are random in silicon and
       unknown in simulation.
     - The written-since-reset flag of each tile forces the first step of an
       ACC into an unwritten tile to overwrite.
     - +test=unwritten, +test=core_reset
     - planned
   * - DR-7
     - medium
     - cmd_done, set by the write edge, was first sampled one edge later. The
       measured operand latency then used up the spare cycle, and a spine
       register stage would have exceeded the limit.
     - cmd_done is high in the cycle that ends with the last write. A spine
       stage may spend the spare cycle, and the specification says so.
     - the operand latency figure of each run that issues ACC, +test=workload
     - planned
   * - DR-8
     - medium
     - A register bank behind a clock gate whose enable is low during reset
       gets no edge and stays unknown. A flag behind res_valid can leave
       res_valid unknown.
     - The clock-gate wrapper forces its enable while its domain is in reset.
     - four-state simulation, gate-level runs from random starts at sign-off
     - planned
   * - DR-9
     - medium
     - At 470 um width the partitions and channels left two 7 um strips for
       about 2,200 um2 of top logic, of which the drain's credit buffer alone
       takes 843 um2.
     - The top is widened so that each strip is 22 um wide.
     - first top placement (strip utilization and congestion)
     - planned
   * - DR-10
     - low
     - A hold path closed at +5 ps inside the partition reads -1 ps in flat
       timing.
     - The partition keeps a hold margin larger than the flat-timing shift.
     - flat timing script, against the partition's hold figures
     - planned
   * - DR-11
     - low
     - The codebook and two accumulator macros stacked on one edge used
       102.8 um of the partition's side.
     - The codebook sits in the middle of the far edge, between the two
       accumulator columns.
     - partition floorplan check
     - planned
   * - DR-12
     - low
     - The plan offered a spine register stage but allowed only repeaters in
       the spine.
     - Pipeline flops may stand in the spine, clocked from its trunk (see
       DR-7).
     - first top placement (timing of the spine paths)
     - planned
   * - DR-13
     - low
     - With LANES at 3, beat 4i + l and a 128th beat name a lane that does not
       exist.
     - A tile drains as 32 x LANES beats, beat LANES x i + l.
     - all runs, which derive the drain order from LANES
     - planned
   * - DR-14
     - low
     - The kit's only flop with an asynchronous reset has no scan version, so
       the reset synchronizers could not be scan flops.
     - Synchronizers are built from plain flops and are scan flops, and no
       chain ends on a synchronizer's first stage.
     - scan shift simulation, sign-off crossing check
     - planned
