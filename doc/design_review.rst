Design review
=============

Before design work started, the plan was reviewed by engineers who had no part
in it and who had only the customer's statement of work and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults they could show with a failing case. Each finding was fixed in the plan,
and the fixes stand in :doc:`specification`. No limit was relaxed. A second
reading of the plan after the first full pass gave DR-15, which a directed run
showed on the RTL before it was fixed. A third reading, of the plan's closure
and kit update parts with the figures of the first signed-off layouts and of
the landed design, gave DR-16 to DR-23. A fourth reading, of the plan's
release 1.1 section against the released design, gave DR-24 to DR-28. A fifth
reading, of the plan's release 1.2 section against the released RTL, scripts
and run records, gave DR-29 to DR-31. It found no fault in the new CTRL rule
itself, since the busy condition already covers the ACC queue, the rows not
yet written, the drain credits and the ingress, and cmd_ready's next state
already reads the next enable. DR-32 and DR-33 come from risks that this
reading named without working them through.

The column "Covered by" names the testbench run or the project run that shows
the fix. Status gives the result so far (passed, failed or planned) with the
figure and the run that gave it. A name such as top_placement_first is a run
record in ``runs/``. The testbench runs are those of :doc:`specification`,
section Verification. All twelve pass on the RTL in the sign-off bench check
of mpe_top and of mpe_partition, which is tested where it stands in the top.
The workload gives 64.0 MACs a cycle, an operand latency of 13 cycles and a
drain latency of 7 cycles (figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 5 6 22 27 16 24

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
     - passed. The workload in the full-rate order gives 64.0 MACs a cycle and
       a drain latency of 7 together.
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
     - passed, including the first ACC after reset and after idle, a LOAD
       that wraps past address 63 and a LOAD of 64 words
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
     - +test=core_reset, +test=apb_reset, +test=apb_only_reset
     - passed. Core resets of 1, 2, 6 and 20 cycles fall 0.05 to 0.9 ns before
       an edge in mid-traffic, and each reset is followed by an access in the
       first cycle after it ends.
   * - DR-4
     - high
     - An APB write executes on the core side, then apb_rst_n cuts it before
       the acknowledge returns. A core reset of 2 ns is too short for the APB
       side to see. The core side then runs the stale request again, or waits
       for it to fall while the APB side waits for the acknowledge, and the bus
       hangs.
     - The core's reset state is synchronized into the APB domain, which
       answers with PSLVERR while it is set. The APB side's address and data
       registers are not reset, so a cut write is all or nothing.

       The planned refusal of a request still raised after the core's reset
       was replaced in ``rtl/mpe_apb_slave.v``. It answered with PSLVERR a
       write that had already run, and the cleared answer registers could be
       sampled as a good read of zero. The core side's acknowledge and answer
       are now not reset, so the handshake runs on through a core reset. A
       request that reaches the core side during its reset gets PSLVERR and
       has no effect, and a request answered before the reset keeps its
       answer. The aim is unchanged: no hang, no repeated write, and PSLVERR
       means no effect.
     - +test=apb_reset (APB writes cut by an APB reset, core resets of 1, 2
       and 20 cycles during APB writes and reads), +test=apb_only_reset,
       +test=core_reset
     - passed. Of 12 writes cut by an APB reset, 9 took effect and 3 did not.
       Of 24 writes across core resets, 6 ended with PSLVERR, 10 took effect
       and 8 completed without PSLVERR and were then cleared by the reset.
       No transfer hung and none ran twice.

       Still open: an APB reset drops a raised request without waiting for
       its acknowledge. This is safe only while core_clk runs more than four
       times faster than apb_clk (900 against 200 MHz here), and the
       testbench does not test that limit.
   * - DR-5
     - high
     - With the kit's usual grid and the cluster's bumps, the macro power over
       the partitions drops about 1.4% in the top alone and near 2% with the
       cells, against the top's former share of 1.2%.
     - The budget is split anew between partition and top, and the top grid is
       denser than stock. It is sized by an early drop run of the top at full
       power before the partition grid is frozen.
     - early drop run of the top, then the sign-off drop check at both levels
     - early run passed as an estimate. At the partitions the worst drop is
       0.45% on VDD and 0.69% on VSS, and at the top's cells 0.53% and 1.02%,
       against the top's 1.5% share. It assumes 6 mW of logic in each
       partition (top_placement_first), while the routed partition draws
       8.4 mW outside its macros in the workload. The partition's sign-off
       drop check passed at 0.39% on VDD and 0.37% on VSS against 0.5%
       (partition_route_1). The top's check first failed at 1.80% on VDD
       and 1.98% on VSS against 1.5%, with each partition at the 49.86 mW of
       its own workload run rather than the 25 mW the early run assumed. With
       denser M7 straps and one more VSS strap on M8 and M9 between the bump
       bands it passed at 1.48% and 1.42% (top_route_1).
   * - DR-6
     - medium
     - After reset, ACC tile 1 with one step and no overwrite adds to the
       power-up contents of the macros, which are random in silicon and
       unknown in simulation.
     - The written-since-reset flag of each tile forces the first step of an
       ACC into an unwritten tile to overwrite.
     - +test=unwritten, +test=core_reset
     - passed, after reset and after a core reset in mid-traffic
   * - DR-7
     - medium
     - cmd_done, set by the write edge, was first sampled one edge later. The
       measured operand latency then used up the spare cycle, and a spine
       register stage would have exceeded the limit.
     - cmd_done is high in the cycle that ends with the last write. A spine
       stage may spend the spare cycle, and the specification says so.
     - the operand latency figure of each run that issues ACC, +test=workload
     - passed. The workload reads 13 cycles, and every run checks each ACC
       against the limit of 14.
   * - DR-8
     - medium
     - A register bank behind a clock gate whose enable is low during reset
       gets no edge and stays unknown. A flag behind res_valid can leave
       res_valid unknown.
     - The clock-gate wrapper forces its enable while its domain is in reset.
     - four-state simulation (``make check-reset``), gate-level runs from
       random starts at sign-off
     - passed. The four-state check passes 934 checks, with no control output
       unknown after reset, and passes again from random start states with
       seeds 1 to 3. Each level's sign-off runs all twelve runs on its
       synthesized and routed netlists from seeds 1 to 3 and an all-ones
       start, and they pass (top_route_2).
   * - DR-9
     - medium
     - At 470 um width the partitions and channels left two 7 um strips for
       about 2,200 um2 of top logic, of which the drain's credit buffer alone
       takes 843 um2.
     - The top is widened so that each strip is 22 um wide.
     - first top placement (strip utilization and congestion)
     - passed. With the partition's views the strips are 25.5 um wide, and
       the rows of the west strip, spine, channels and east strip are 9.1%,
       13.8%, 3.9% and 7.8% used. A trial global route had an overflow of 32
       at 6.8% use (top_placement_first).
   * - DR-10
     - low
     - A hold path closed at +5 ps inside the partition reads -1 ps in flat
       timing.
     - The partition keeps a hold margin larger than the flat-timing shift.
     - flat timing script (``make check-flat-timing``), against the
       partition's hold figures
     - passed. Flat between registers, with each level's extracted
       parasitics, hold is +10.7 ps at FF and setup +36.8 ps at SS in both
       modes. The worst hold inside a partition copy reads the same flat as
       alone (a shift of 0.0 ps), so the 10 ps margin was not spent
       (flat_timing_1, top_route_2).
   * - DR-11
     - low
     - The codebook and two accumulator macros stacked on one edge used
       102.8 um of the partition's side.
     - The codebook sits in the middle of the far edge, between the two
       accumulator columns.
     - partition floorplan check
     - passed on the placed partition (partition_placement_first) and on the
       routed one, which also passes every layout check of sign-off
       (partition_route_1)
   * - DR-12
     - low
     - The plan offered a spine register stage but allowed only repeaters in
       the spine.
     - Pipeline flops may stand in the spine, clocked from its trunk (see
       DR-7).
     - first top placement (timing of the spine paths)
     - passed. Setup at SS is +11.2 ps after detailed placement with the
       partition's views, so no spine register stage was needed
       (top_placement_first).
   * - DR-13
     - low
     - With LANES at 3, beat 4i + l and a 128th beat name a lane that does not
       exist.
     - A tile drains as 32 x LANES beats, beat LANES x i + l.
     - all runs, which derive the drain order from LANES
     - passed at LANES = 4, the value chosen (partition_placement_first).
       Other values have not been simulated.
   * - DR-14
     - low
     - The kit's only flop with an asynchronous reset has no scan version, so
       the reset synchronizers could not be scan flops.
     - Synchronizers are built from plain flops and are scan flops, and no
       chain ends on a synchronizer's first stage.
     - scan shift simulation (``make check-scan``), sign-off crossing check
     - passed on the placed layouts. All 36 chains shift: four in each
       partition of 522 or 523 flops, and the top's own chains of 987, 985 and 985 flops
       on core_clk and 57 on apb_clk. The crossing check passes on the placed
       top with its 259 crossings under the seven ``[[crossing]]``
       entries of ``signoff/mpe_top.toml``.
   * - DR-15
     - high
     - A core reset across one core_clk edge during a drain. The top's
       synchronized reset lasts one cycle, but the partitions take it two
       register stages later, so the top has left reset when a partition's
       output register sends two more words of the cut drain. res_valid then
       offers beats that no DRAIN requested, and the drain stays busy.
     - The top stretches its synchronized core reset to at least six edges,
       four plus one for each register stage on the way to the partitions.
       The APB side reads the reset state from the flop that ends the
       stretch.
     - +test=core_reset_short
     - passed after the fix. Before it, 6 of the 18 one-edge pulses gave two
       stale beats each (beats 8 and 9, or 71 and 72, of the cut drain, 6 or
       7 edges after core_rst_n fell).
   * - DR-16
     - high
     - Each partition's logic draws about 30.9 mW, and the top's drop of
       1.48% of its 1.5% share leaves room for about 2% more. The kit update
       adds 5 to 8% of wire capacitance and a cell for each XOR, so the top
       would read 1.51 to 1.53% after the ECO.
     - The top's M8 and M9 straps, which carry no signals, are widened from
       1.6 um to 2 um, the rule's widest, at a 4.2 um pitch. The grid is sized
       with each partition's logic power 5% above the frozen figure.
     - sign-off ir of the top, frozen and at ECO power (``top_route_3``);
       ECO trial (``eco_trial_1``); sign-off ir of the ECO top
       (``eco_top_1``, ``release_1_0``)
     - passed on the frozen design: 1.28% on VDD and 1.25% on VSS, from 1.48%
       and 1.42%. At 51.4 mW a partition (logic +5%): 1.32% and 1.29%. The
       ECO top reads 1.29% and 1.26%, with each partition at its ECO power of
       50.1 mW.
   * - DR-17
     - medium
     - Repair under the scaled layer RC on a routed database uses estimated
       parasitics. Partition hold closed to 0 ps alone reads 4 to 6 ps worse
       flat, and a setup path left with a few picoseconds fails once a new
       cell's net detours.
     - After each incremental reroute the ECO extracts with the updated rules
       and repairs on those parasitics, keeping the partition's 10 ps of hold
       margin, until the extracted timing closes at SS and FF.
     - ECO trial (``eco_trial_1``), flat timing of the ECO hierarchy
     - passed in the trial: three rounds closed the partition at +11.2 ps
       setup and +14.9 ps hold at sign-off, and flat timing of the ECO
       hierarchy passed (+10.3 ps setup at SS, +13.9 ps hold at FF between
       registers). The ECO's own sign-off passed every design check at both
       levels, with the same figures (``eco_partition_1``, ``eco_top_1``),
       and flat timing of the ECO hierarchy (``make checks-eco``) passed at
       SS, TT and FF in both modes with an inner hold shift of 0.0 ps. Both
       ECO levels gave SIGNOFF PASS under the release bars
       (``release_1_0``).
   * - DR-18
     - medium
     - An SLVT XOR replaced by an SLVT NOR2 and AOI21 adds an SLVT cell, which
       can break the 32% cap. The ban said "unit drive or less", which took in
       HB2xp67 to HB4xp67 and left "the next allowed size" of HB1xp67 banned
       too.
     - Replacements are LVT or RVT, and repair uses SLVT only within the cap.
       The ban is one exact list, found by name in the installed Liberty by
       the kit update script, which fails on a kit that lacks any of them.
     - kit update script and its failure test; SLVT share and banned count of
       the ECO trial
     - passed in the trial: 23 cells banned, no banned instance left at either
       level, SLVT share of the partition 10.95% after the ECO (14.5%
       before). ``make check-eco`` passed on the ECO of the current frozen
       design: no banned instance at either level, macros where they were,
       SLVT 10.95% in the partition, 0.0% at the top and 10.4% over all
       levels (``eco_partition_1``).
   * - DR-19
     - medium
     - With both clocks at 100 MHz, a read has been answered and the
       acknowledge is high but not yet seen on the APB side. A one-cycle APB
       reset drops the request, the next access raises its own at once, and
       it completes with the first read's data.
     - An APB reset keeps a raised request until its acknowledge and discards
       the answer, and the next request waits for the acknowledge to fall.
       The core side holds its acknowledge high with an error while the core
       is in reset, which gives the handshake a known state from power-on.
     - +test=apb_only_reset and +test=apb_reset_ack, at 1.111/5, 10/10 and
       15/10 ns (core_clk/apb_clk)
     - passed after the fix, also at 20/10, 40/10, 7/10 and 10/2.5 ns. Before
       it, the run failed at 10/10 and 15/10 ns: the read after the reset
       returned the cut transfer's answer (10 errors each, the cap a case).
       The fix first planned, an acknowledge synchronizer reset to 1, passed
       at 10/10 ns and failed at 15/10 ns, because a slow core could still
       take the dropped request after the APB side had seen the acknowledge
       low (``top_route_3``).
   * - DR-20
     - low
     - The top's tree balanced each partition to its latest clock pin, a
       memory's, so the partitions' registers were clocked 22.8 ps before
       the top's at SS, against the trees' 20 ps. The ECO adds wire
       capacitance and rebuilds no tree.
     - Each partition clock pin is given the partition's measured mean
       register arrival as its insertion delay in the top's tree, and the
       top's tree uses the same LVT buffers as the partition's, so that both
       scale alike between corners.
     - clock report (``make check-clocks``) and flat timing, frozen and ECO
     - passed on the frozen design: -3.9 ps at SS and -0.3 ps at FF in the
       clock report, +0.9 ps and +0.5 ps flat (``top_route_3``). Before, the
       offset was -22.8 ps at SS and +28.4 ps at FF. After the ECO, flat
       timing gives +1.9 ps at SS, +1.0 ps at TT and +1.1 ps at FF
       (``eco_top_1``).
   * - DR-21
     - medium
     - The design dropped a raised request on an APB reset, which the
       specification allowed only while core_clk ran more than four times
       faster than apb_clk. A cluster that slows core_clk below 800 MHz with
       APB at 200 MHz breaks it.
     - Merged with DR-19. The specification and the interface description
       drop the ratio limit.
     - as DR-19
     - as DR-19
   * - DR-22
     - low
     - Five mutants survived with only a note that none changes a port
       within the bench's limits.
     - A written argument for each survivor that no input sequence the
       interface allows shows it at a port, in :doc:`mutants`.
     - sign-off mutant check
     - top #8 is caught by +test=specials. Top #20 and partition #6, #95 and
       #107 are argued in :doc:`mutants`. Top #103, drawn in the new APB
       crossing, survived its first run and is caught by +test=apb_reset
       since that run checks that a read with PSLVERR reads zero
       (signoff_closing).
   * - DR-23
     - low
     - With LANES at its maximum the design has 23,167 cells a partition and
       about 10,400 at the top, against estimates of 24,000, 16,000 and
       208,000, and the documents still gave the estimates as the plan.
     - :doc:`specification` gives the measured size as the planned size, with
       its reason. Nothing is padded or cut.
     - cell counts of the sign-off runs
     - passed: the specification and the README give the measured size.
   * - DR-24
     - high
     - A trunk to the spine leaves the partitions' clock pins 57.6 and 172.8 um
       from the centre channel. The longer way costs about one buffer stage
       (35 ps at SS, 23 ps at FF), the tree below the taps sees no partition,
       and the strips' registers come 17 to 30 ps off the inner or outer
       partitions while the mean offset over all eight still reads near zero.
     - The trunk is an H with the same buffers and wire to every partition
       pin, the top's registers are tapped at its branch points and brought
       to the partitions' register arrival, and the clock report and flat
       timing give and limit the offset of each partition to 20 ps.
     - clock report and flat timing per partition, SS and FF, frozen and ECO;
       the clock offset test
     - passed in release 1.1: each partition copy within -3.5 to -5.8 ps at
       SS and -1.7 to -3.5 ps at FF in the clock report, and +4.1 to +6.6 ps
       at SS and +1.0 to +2.9 ps at FF flat, with the top's registers at
       317.5 ps at SS (442.6 ps in release 1.0). After the ECO, -3.2 to -5.4 ps and -1.5 to -3.4 ps
       in the clock report, and +4.7 to +7.3 ps and +1.3 to +3.3 ps flat, at
       322.2 ps (``release_1_1``). The first trunk, on release 1.0's partition, gave
       -10.5 to -13.9 ps at SS in the clock report (``top_trunk_1``).
   * - DR-25
     - medium
     - A metal-only change checked with keep base_layers and except =
       ["spare_*"]: rewiring a spare changes neither its master nor its
       place, so the exception matches nothing and the frozen check fails,
       while a moved or swapped spare would be hidden by it.
     - The metal-only change keeps base layers, pins, pin order and outline
       with no exception.
     - spare_trial_1
     - passed: the trial rewired group spare_g12 and rerouted 6 nets, and the
       frozen check found 0 changes in all four items (spare_trial_1).
   * - DR-26
     - medium
     - A fix that adds a register uses a plain spare flop, which joins no
       chain, so a working flop is untestable while the scan check, which
       counts only scan flops, still passes.
     - The spare flop is SDFHx1 with every input tied. The scan check leaves
       out only spare flops that nothing reads, and a fix that uses one
       splices it into the nearest chain of its clock domain.
     - scan check and its failure test
     - passed: a spare flop whose output is read fails the scan check as on
       no chain, and both levels pass with their 23 idle spare flops left out
       (spare_cells_1).
   * - DR-27
     - medium
     - Sign-off bounds each reset to its synchronizer by a maximum delay of
       1,111 ps without clock latency. A cluster that times apb_rst_n through
       a setup arc against apb_clk accepts 5,000 ps less the path in func and
       10,000 ps in shift, so the model is optimistic by about 3.9 ns and
       8.9 ns.
     - The reset arcs give path delay plus setup without insertion delay.
       The integration notes require the maximum delay and no hold on each
       reset path, and the model comparison runs under the constraints that
       the notes give the cluster.
     - model comparison in func and shift, reset ports included
     - passed: under the cluster's constraints the reset arcs hold 168 to
       249 ps at SS (ECO), without insertion delay, and no port of either
       design is optimistic in func or shift at SS or FF (smallest margin
       +0.2 ps). Before, the reset arcs were up to 407.8 ps optimistic
       (``top_model_2``).
   * - DR-28
     - medium
     - res_valid's latest clock-to-output in the model was 14.8 ps earlier
       than flat and its earliest 6.2 ps earlier. Raising the arc 13 ps meets
       a rule on the latest edge but puts the earliest 6 ps after flat, so
       the cluster's hold check through the model is optimistic. The func
       model also has no arc for scan_en, which shift times.
     - Both edges are bounded (latest at least flat's, earliest at most
       flat's), the model is written from flat timing of both levels on the
       sign-off parasitics, and a shift-mode model is handed off.
     - model comparison at SS and FF in both modes
     - passed: every output's earliest and latest clock-to-output, and every
       setup and hold, are within +0.2 ps of flat timing on the safe side, in
       func at SS, TT and FF and in shift at SS and FF, for the frozen design
       and the ECO. The model as the flat session writes it, before the fit,
       asked up to 13.7 ps less hold than flat at scan_in (``top_model_2``).
   * - DR-29
     - high
     - The plan took bit 8 of the core side's answer register and of the APB
       side's response register to be removed by synthesis, and used two
       spare flops for them. The top's synthesis keeps every register (chain
       35 holds all 32 response bits, and apb_prdata[7] and [11] have arcs in
       the run records), so the spares would duplicate registers by name,
       leave apb_prdata[8] on the old flop, add two clock leaves to a top with
       9.9 ps of hold margin and lengthen a chain. A bit 8 with a reset term of
       its own would also differ from the ID's other one bits after a read cut
       by a core reset, and return 0x4D50_0004 without PSLVERR.
     - The revision field is a new term in the load of the existing bit 8 of
       the core side's answer register, the same term that loads the ID's
       other one bits. No spare flop, clock pin, chain or crossing changes.
     - +test=apb_reset at +revision=1 (ID reads, also across core resets,
       and 12 two-cycle cuts that hold bit 8 to bit 20) on the RTL and the
       routed netlist in the sign-off of mpe_top_rev1, and at revision 0 in
       those of mpe_top and mpe_top_eco. +test=apb_only_reset for reads cut
       by an APB reset
     - passed: bench 16 of 16 and gatesim 24 of 24 in the sign-off of
       mpe_top_rev1 (``rev1_signoff_1``), with 9 spares and no spare flop
       used (``make checks-rev1``: 36 of 36 chains, 19,746 flops, as in
       release 1.1). At revision 0, the bench on rtl/ passed 16 of 16
       (``signoff --only bench`` of mpe_top), and the bench and gatesim on the
       ECO top's netlists passed 16 of 16 and 24 of 24 (``signoff --only
       bench,gatesim`` of mpe_top_eco)
   * - DR-30
     - high
     - Each sign-off DRC draw judges 240 of the top's 1,200 windows, weighted
       by wire density, which the change hardly alters. The new wires lie in
       a few windows of the west strip and the spine and are the only new
       mask content of a metal-only change, yet the level passes whether or
       not a draw reached them.
     - The record lists the windows that hold new metal, reads from each
       draw's window clips which of them it judged, and adds draws with other
       seeds, each in its own output folder, until a passing draw has judged
       every one, up to eight draws. A window that no draw reaches stays open
       with a reason that starts with ``tool:``, and the layout flow's own DRC
       of that window stands in for it.
     - the DRC draws of mpe_top_rev1 (``make rev1-signoff``, ``make
       rev1-drc-draws``) and the window report (``make rev1-drc-windows``)
     - open: the new metal lies in 8 windows. The sign-off's draw and seeds 1
       and 2 passed and judged 5 of them. The clips of seeds 3 to 7 held no
       window that was still open, so those draws were stopped once their
       clips were written. Windows 1,1, 1,2 and 2,2 of the west strip were
       in no draw of the eight; they stand in the pending list with a reason
       that starts with ``tool:``, and the flow's own deck on clips of the
       base and the revision adds no marker there (``rev1_signoff_1``)
   * - DR-31
     - medium
     - The frozen check starts from the ECO top that the build rebuilds, not
       from a kept database. A changed tool, thread count or script would
       rebuild different base layers, and keeping base layers would then
       prove the revision against the rebuild instead of the layers that were
       integrated.
     - The record of release 1.1 gives the md5 sum of each final DEF, and the
       revision's flow stops if the rebuilt ECO top differs from it.
     - base comparison (``make rev1-base``) and its failure on an altered DEF
       (``tests/checks/base_test.sh``)
     - passed. The four sums are in the record of release_1_1, section Final
       DEFs. A release run of ``7a6d1c3``, whose changes after release 1.1 are
       documents and run records only, gave the same four on another machine
       of the same kind, and the rebuild of ``rev1_signoff_1`` on a third
       gave them again, as did the release run ``release_1_2`` from a clean
       checkout. The revision's ECO held its base to the sum, and the
       test failed the comparison on a cell moved by one site and on three
       damaged records.
   * - DR-32
     - medium
     - The busy rule puts two XOR functions, a NOR and new terms on the paths
       from the request's data and CTRL to the CTRL write enable, cmd_ready's
       next state and the core side's error. It is built from xp33 and xp5
       spares whose groups stand about 40 um apart, and no new cell may be
       added to repair it.
     - The paths are timed at SS under the kit update's extraction before any
       routing is committed, and closed with spare cells only, at SS and FF in
       func and shift.
     - flat timing (``make checks-rev1``) and the sign-off timing of
       mpe_top_rev1 (``make rev1-signoff``)
     - passed: before routing, the new core_clk paths kept +183.3 ps of setup
       at SS and +94.0 ps of hold at FF, and +243.8 ps and +88.3 ps routed;
       no spare was spent on repair. Sign-off slack 36 of 36, the top at
       +133.4 ps setup and +9.9 ps hold as before; flat timing at SS, TT and
       FF in both modes passed (``rev1_signoff_1``)
   * - DR-33
     - medium
     - The spare cell check fails any spare whose output is connected, so it
       fails the revision by design, or would be left out of its checks.
     - The check holds the spares that the change uses to the change's own
       list, and every other spare to the layout of release 1.1.
     - spare cell check (``make checks-rev1``) and its failure test on a used
       spare that the list does not name (``tests/checks/spares_test.sh``)
     - passed: 9 of 9 listed spares used, the other 290 as in release 1.1
       (``rev1_signoff_1``). The test failed used spares that the list does
       not name (an empty list, and a second spare's output wired), a listed
       spare left unused, a name that is no spare, a moved spare and a
       rewired spare with no list
