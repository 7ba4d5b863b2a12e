Integration notes
=================

Bobolink-MPE is delivered to chip integration as one hard block, mpe_top, with
its eight partitions merged in. You place one copy in each of the 16 clusters,
with its west edge toward the cluster's load path and its east edge toward the
store path. The outline and its derivation are in :doc:`specification`,
section Floorplan. Port widths and the protocol at each port are in
:doc:`interface`.

Views
-----

The Makefile builds the hand-off views from a clean checkout, for the frozen
design and again for the kit update ECO. You integrate the ECO views once they
pass sign-off.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        full layout of mpe_top with the partitions and macros merged
LEF        abstract of mpe_top with pins, supply pins and routing
           obstructions
Liberty    timing model of mpe_top in func mode, one file for each corner
           named in the specification, section Clocks
Netlist    Verilog of mpe_top and mpe_partition after routing
SPEF       parasitics of mpe_top and of mpe_partition, for flat timing
SDC        constraints of mpe_top, one file a mode (func, shift)
=========  ==================================================================

The SRAM macros have typical Liberty only, so the figures in the Liberty model
that involve them are estimates.

Pins
----

Each interface enters on the edge that faces its partner in the cluster. The
north edge has no pins.

=========  ==================================================  ==============================
Edge       Ports                                               Position
=========  ==================================================  ==============================
west       op_valid, op_ready, op_data, cmd_valid, cmd_ready,  spread over the edge
           cmd_data, cmd_done, cmd_done_tile
east       res_valid, res_ready, res_data, res_last            spread over the edge
south      apb_paddr, apb_psel, apb_penable, apb_pwrite,       west end
           apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
           apb_clk, apb_rst_n
south      core_clk, core_rst_n                                centre
south      scan_en, scan_in, scan_out                          between the APB group and the
                                                               centre, and east of the centre
=========  ==================================================  ==============================

The layers and exact positions of the pins are those of the LEF.

Supplies
--------

The block has one supply pair, VDD and VSS, with no power gating and no
level shifters. Its supply pins are the M9 straps of the top grid, and it
expects a bump of each rail on the pattern given in :doc:`specification`,
section Power grid. Each bump must land on the M9 straps under its pad. The
static drop budget of the block assumes that pattern and the macro power
stated in the specification.

Clocks and resets
-----------------

=============  =====================================================================
Port           Use
=============  =====================================================================
core_clk       clock of the engine. Its tree inside the block is balanced to the
               partitions, and the Liberty model gives its insertion delay
apb_clk        clock of the APB slave, asynchronous to core_clk, at any ratio
               of the two frequencies
core_rst_n     reset of the core_clk domain, active low, asynchronous
apb_rst_n      reset of the apb_clk domain, active low, asynchronous
=============  =====================================================================

The mean insertion delay from each clock port to the registers, in the clock
report of signoff_closing, is:

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
core_clk   442.6 ps  333.0 ps  270.0 ps
apb_clk    82.6 ps   61.4 ps   49.9 ps
=========  ========  ========  ========

The partitions' registers arrive within 4 ps of the top's own on average
(-3.9 ps at SS, -1.8 ps at TT and -0.3 ps at FF), because the top's tree is
balanced to the partitions' mean register arrival.

Both resets are synchronized inside, so you can drive them from any source.
To bring the block up, you follow this sequence:

#. Start both clocks. They must run whenever a reset is asserted, because the
   registers reset synchronously.
#. Assert both resets and hold each low across at least two rising edges of
   its clock. A shorter pulse may be missed, and one that is seen still
   resets the domain completely.
#. Release the resets in either order. The core ports stay closed until the
   partitions are out of reset, and APB transfers complete with PSLVERR until
   the APB side sees the core domain out of reset.
#. Write CTRL over APB with the format, the index width and the enable.
   cmd_ready stays low until the enable is set.

Either domain can be reset alone at any time. What that does to traffic and
registers is given in :doc:`interface`, section Resets. After a core reset
alone you must write CTRL again, because the APB registers live in the core
domain.

Scan
----

The block has 36 scan chains on scan_in[35:0] and scan_out[35:0], with
scan_en common to all. The chain map by partition and clock domain is in
:doc:`specification`, section Scan. The chains invert, since the kit's scan
flop has only an inverted output.

======  ========  =======================================================
Mode    scan_en   Clocks
======  ========  =======================================================
func    0         core_clk and apb_clk at their functional periods
shift   1         both clock ports at the shift period, from the tester
======  ========  =======================================================

The periods of both modes are in :doc:`specification`, section Clocks.
Capture cycles are run in func. The reset ports do not disturb shifting.

At the first placements each partition chain held 522 or 523 flops, and the
top's own chains held 987, 985 and 985 flops on core_clk and 57 on apb_clk
(run records partition_placement_first and top_placement_first in
``runs/``). The scan shift simulation passes through all 36 chains of the
placed layouts.

Timing at the ports
-------------------

The block is closed against these budgets, counted from the mean clock arrival
at the port registers inside the block:

=====================  ==========  ============  =============
Ports                  Clock       Input delay   Output delay
=====================  ==========  ============  =============
op\_, cmd\_ (west)     core_clk    500 ps        500 ps
res\_ (east)           core_clk    445 ps        445 ps
apb_p (south)          apb_clk     2.25 ns       2.25 ns
all, in shift          its clock   2.5 ns        2.5 ns
=====================  ==========  ============  =============

Minimum input and output delays are 0. Each input is driven by a
BUFx4_ASAP7_75t_R, and each output drives 10 fF. The cluster's logic must fit
in the delays above. The block keeps the rest of the core_clk period, 611 ps
after a west input and 666 ps after an east input. The resets are asynchronous
and have no budget. scan_en is static in func.

Open items
----------

These points are still open, and you should not integrate the views until
they are closed:

* Both levels of the frozen design give SIGNOFF PASS in one run from a clean
  checkout (signoff_closing). The top's drop is 1.28% on VDD and 1.25% on VSS
  of its 1.5% share, and 1.32% and 1.29% with each partition's logic 5% above
  its frozen power (top_route_3).
* The top's views (``make handoff``: abstract, Liberty at SS, TT and FF in the
  functional mode, netlist, SPEF and SDC) are written from the routed top. The
  Liberty model differs from a flat run of the boundary paths by up to
  14.8 ps, and its hold requirements at the inputs are up to 14 ps too small
  (top_model_1), because the views are written from their own extraction
  rather than the sign-off parasitics. Do not time core_rst_n and apb_rst_n
  through the model, since their arcs include the clock insertion delay.
* The kit update ECO has been tried once on copies of the closed databases
  (eco_trial_1), and both levels closed on the updated rules with no banned
  instance. The ECO has not had a whole sign-off, and its views are not yet
  built by ``make signoff``.
* The bump pattern of the specification is an assumption. It has to be checked
  against the cluster's bump map.
* The order of the pins along each edge is set by the top's placement scripts
  (top_placement_first) and has not been agreed with the cluster.
* The block's power is an estimate: 402.4 mW at TT in the workload, of which
  each partition draws 49.8 mW, 41.5 mW of it in its macros at the assumed
  macro power (signoff_closing).
* No test patterns have been generated.
