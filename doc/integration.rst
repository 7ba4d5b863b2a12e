Integration notes
=================

Bobolink-MPE is delivered to chip integration as one hard block, mpe_top, with
its eight partitions merged in. You place one copy in each of the 16 clusters,
with its west edge toward the cluster's load path and its east edge toward the
store path. The outline and its derivation are in :doc:`specification`,
section Floorplan. Port widths and the protocol at each port are in
:doc:`interface`.

What is delivered
-----------------

Two designs are delivered, each as both levels: the frozen design, signed off
on the installed kit, and the kit update ECO of it, signed off on the updated
rules (the kit update's banned cells and its scaled extraction). Integrate the
ECO on the updated kit, and the frozen design only where the kit update does
not apply. Both have the same outline, pins, pin order and macro placement.

Release 1.2 adds metal revision 1 of the ECO top, signed off as mpe_top_rev1.
It changes the ECO top in the metal layers only and uses the ECO partition as
it is, so its outline, pins, pin order, placement and base layers are those of
the ECO top. Integrate it in place of the ECO top on the updated kit.

``make signoff`` rebuilds all three from a clean checkout and signs off each
of the five designs (frozen partition and top, ECO partition and top, metal
revision 1), and ``make handoff`` collects their views:

=======================================  ========================================================
Folder                                   Contents
=======================================  ========================================================
``build/handoff/frozen/mpe_top``         frozen top: ``mpe_top.gds``, ``mpe_top.lef``,
                                         ``mpe_top_func_ss.lib``, ``mpe_top_func_tt.lib``,
                                         ``mpe_top_func_ff.lib``, ``mpe_top_shift_ss.lib``,
                                         ``mpe_top_shift_ff.lib``, ``mpe_top.v``,
                                         ``mpe_top.spef``, ``mpe_top.sdc``,
                                         ``mpe_top_cluster.sdc``
``build/handoff/frozen/mpe_partition``   frozen partition: ``mpe_partition.gds``, ``.lef``,
                                         ``mpe_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``,
                                         ``.v``, ``.spef``, ``.sdc``
``build/handoff/eco/mpe_top``            the same for the ECO top
``build/handoff/eco/mpe_partition``      the same for the ECO partition
``build/handoff/rev1/mpe_top``           the same for metal revision 1 of the ECO top, which
                                         ``make rev1-views`` collects. Its partition views
                                         are the ECO partition's
=======================================  ========================================================

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        full layout; the top's has the eight partitions and all macros
           merged, so it is the only GDS that you need to place
LEF        abstract with pins, supply pins and routing obstructions
Liberty    the partition's: one timing model for each corner (SS, TT, FF),
           in func mode. The top's: one model for each mode and corner
           (func at SS, TT and FF, shift at SS and FF), written from flat
           timing of both levels and fitted to it at every port, as
           described in `Timing model`_ below
Netlist    Verilog after routing; the top's instantiates mpe_partition eight
           times
SPEF       the level's routed parasitics, for flat timing: the top's without
           the partitions, which take the partition's SPEF once a copy
SDC        constraints in func mode as the layout tool wrote them after
           routing. The port delays name a port register's clock pin as their
           reference, so they count from the clock's arrival inside the block.
           Each top's leaves scan_en free, with a hold budget against both
           clocks, since its layout and ECO timed those paths. The shift mode's
           constraints are in ``constraints/``, with MPE_MODE=shift.
           ``mpe_top_cluster.sdc`` holds the constraints that the cluster
           applies to the block in both modes (`Timing model`_)
=========  ==================================================================

The SRAM macros have typical Liberty only, so the figures in the Liberty models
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

Power
-----

The block has one supply pair, VDD and VSS, with no power gating and no
level shifters. Its supply pins are the M9 straps of the top grid (2 um wide
at a 4.2 um pitch on M8 and M9), and it is fed from the cluster's bumps on the
pattern of :doc:`specification`, section Power grid: each rail has a bump at
a 50 um pitch in both directions, the two rails offset by half a pitch, and
each bump lands on the M9 straps under a 16 um pad. On the block's outline
that gives these bump sites, in um from the die's lower left corner:

====  ======  ===================================  ========================
Rail  Bumps   x                                    y
====  ======  ===================================  ========================
VDD   50      25, 75, 125, ... 475 (10 columns)    16, 66, 116, 166, 216
VSS   36      50, 100, 150, ... 450 (9 columns)    41, 91, 141, 191
====  ======  ===================================  ========================

Sign-off feeds each bump at nine points on the M9 straps under its pad
(``signoff/mpe_top.power.toml``, written by ``scripts/make_top_bumps.py``).
If the cluster's bump map differs, the drop below no longer holds, and the
top's static drop has to be run again on the real sites.

Static drop, at TT in the workload of the sign-off bench (signoff_1_3):

==================  ===============  ===============  ================
Design              Partition        Top              Budget
==================  ===============  ===============  ================
frozen              0.39% / 0.37%    1.28% / 1.25%    0.5% and 1.5%
ECO                 0.39% / 0.37%    1.29% / 1.26%    0.5% and 1.5%
==================  ===============  ===============  ================

(VDD / VSS.) The two levels add, and the sum stays inside the 2% of the
supply that the specification allows on each rail.

The power figures are estimates. The block draws 402.8 mW at TT in the
workload (frozen, 404.8 mW after the ECO), of which each partition draws
49.9 mW (50.1 mW after the ECO), 41.5 mW of it in its five macros
(signoff_1_3). The macros' figure is the sum of two parts: 22.5 mW of
internal power, switching and leakage from the kit's memory Liberty, and the
19 mW (3 mW a codebook and 4 mW an accumulator macro) that the specification
assumes and the sign-off adds on top. Their timing views are typical only.
The drop rests on those figures too.

Clocks
------

=============  =====================================================================
Port           Use
=============  =====================================================================
core_clk       clock of the engine. A trunk inside the block brings it to the
               partitions with the same buffers and wire to each, and the top's
               own registers are balanced to the partitions' registers
apb_clk        clock of the APB slave, asynchronous to core_clk, at any ratio
               of the two frequencies
=============  =====================================================================

The mean insertion delay from each clock port to the top's registers, from
sign-off and the clock report of signoff_1_3 (``make checks`` and ``make
checks-eco``), is:

=========  ========  ========  ========  ========  ========  ========
Clock      SS        TT        FF        SS, ECO   TT, ECO   FF, ECO
=========  ========  ========  ========  ========  ========  ========
core_clk   317.9 ps  245.0 ps  203.9 ps  322.7 ps  248.7 ps  207.0 ps
apb_clk    52.4 ps   36.6 ps   28.3 ps   53.1 ps   37.0 ps   28.5 ps
=========  ========  ========  ========  ========  ========  ========

Release 1.0 had 442.6 ps at SS for core_clk (449.8 ps after the ECO). The
trunk is described in :doc:`microarchitecture`, section Core clock trunk. The
ECO adds about 5 ps at SS, from the kit update's higher wire capacitance on a
tree that it does not rebuild. The partitions' registers arrive within 8 ps of
the top's own in every copy, at every corner, before and after the ECO. Flat
timing gives each copy +3.8 to +5.7 ps at SS and +0.9 to +2.2 ps at FF
(frozen), and +4.4 to +6.3 ps and +1.1 to +2.5 ps after the ECO. The clock
report, which measures each partition from an undriven clock pin, gives -4.4
to -6.1 ps at SS and -2.4 to -3.7 ps at FF (frozen), and -4.0 to -5.8 ps and
-2.2 to -3.6 ps after the ECO. The block's port budgets count from this
arrival. Balance the cluster's tree to the block's clock pins with the models'
clocks at the pins, as `Timing model`_ describes.

Resets
------

=============  =====================================================================
Port           Use
=============  =====================================================================
core_rst_n     reset of the core_clk domain, active low, asynchronous
apb_rst_n      reset of the apb_clk domain, active low, asynchronous
=============  =====================================================================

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
domain. The resets have no port budget. Each reset path must instead arrive
at its synchronizer within one core period (1,111 ps) without clock latency,
and has no hold check, as `Timing model`_ states.

The four-state reset check holds every output port at a known value from the
first settled cycle in reset and through 64 idle cycles after release. It
passes on the RTL and on the routed netlists of both levels, for the frozen
design and the ECO, and again from random start states (seeds 1 to 3).

Metal revision
--------------

ID bits 11:8 hold the metal revision, which is 1 from release 1.2 and 0
before it. Apart from ID, the revisions differ only in a CTRL write while the
engine is busy (:doc:`interface`, section Ordering and conflicts), so your
driver must read ID before it relies on such a write.

* At revision 0, stop offering commands and wait until STATUS bit 0 (busy)
  reads 0 before any CTRL write. Read busy only after your last command has
  been accepted, because a command that is still offered does not count. A
  write while busy fails with PSLVERR and has no effect, also when it only
  clears enable or writes CTRL's current value.
* At revision 1, you can clear enable while the engine is busy to stop the
  command channel. The commands already accepted, including one transferred
  at the edge at which the write takes effect, finish with their operand beats
  and drains, and cmd_ready stays low from the next edge until you set enable
  again. A write that would change format or index width still fails while
  busy, so wait for idle before it as at revision 0.

At either revision a CTRL write that ends with PSLVERR has had no effect.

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

The chains traced in the routed netlists (signoff_1_3, ``make check-scan``)
are the same in the frozen design and the ECO:

===================  ==========  ==============  ==========
Chains               scan_in     Flops a chain   Clock
===================  ==========  ==============  ==========
partitions, 4 each   0 to 31     522 or 523      core_clk
top                  32          988             core_clk
top                  33, 34      986             core_clk
top                  35          58              apb_clk
===================  ==========  ==============  ==========

That is 19,746 flops. The 207 spare flops (23 in each partition and 23 at the
top) are on no chain until a fix uses one. The scan shift simulation shifts a
pattern through all 36 chains of the routed netlists of both designs. No test
patterns have been generated.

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
after a west input and 666 ps after an east input. scan_en is static in func.

The worst slack of each edge, flat through both levels on the sign-off
parasitics in func mode under the cluster's constraints (``make
port-timing``), with the same budgets but counted from the edge at the clock
pin, as a parent that reads the timing model sees them (ECO, run
``signoff_1_3``):

=============  ====================  =====================  =====================  =====================
Edge           Input setup, SS       Input hold, FF         Output setup, SS       Output hold, FF
=============  ====================  =====================  =====================  =====================
west           +468.2 ps             -172.8 ps              -84.4 ps               +254.8 ps
east           +507.9 ps             -149.0 ps              -108.2 ps              +245.4 ps
south, APB     +2414.8 ps            -1.1 ps                +2466.0 ps             +75.4 ps
south, scan    --                    -174.7 ps              --                     +69.8 ps
=============  ====================  =====================  =====================  =====================

Counted from the port, the block's inputs are captured and its outputs
launched one insertion delay late (322.7 ps at SS and 207.0 ps at FF for
core_clk), which moves setup slack from the outputs to the inputs and turns
the inputs' zero minimum delay into a hold miss. With the cluster's tree
balanced to the model's insertion delay, the slack is that of sign-off, which
passes at every port. Read against the budgets, an input may arrive its budget
plus its setup slack after the edge at the clock port (968.2 ps on the west
edge at SS), and an output is valid the period less its budget less its setup
slack after it (695.4 ps on the west edge at SS). The frozen design's figures
are within 29 ps of these. Release 1.0's insertion delay of 449.8 ps gave the
west edge +586.6 ps and -242.5 ps (``top_model_2``); the trunk moved about
120 ps of that back to the outputs.

Timing model
------------

The top's Liberty models are written from flat timing of both levels, one
mode and corner a session. The session links the routed netlist of the top
with the routed partition netlist behind each of its eight copies, reads the
parasitics that each level's sign-off extracted, applies
``mpe_top_cluster.sdc`` without drivers and writes the block as one cell.
The model is then timed in a wrapper with the same ports under the same
constraints, and each of its check and clock-to-output arcs is shifted by the
difference between its port's figure and the flat figure, plus 0.2 ps. At
every port the model therefore asks at least the setup and hold of flat
timing, gives a latest clock-to-output no earlier and an earliest
clock-to-output no later than flat timing, and differs from it by about
0.2 ps. An arc whose check flat timing does not make under these
constraints is dropped, which removes the hold arcs of the resets and, in
func, the latest clock-to-output of the scan outputs.

=========================  =====  ======  ==================================
Model                      Mode   Corner  scan_en
=========================  =====  ======  ==================================
``mpe_top_func_ss.lib``    func   SS      held at 0, no arc
``mpe_top_func_tt.lib``    func   TT      held at 0, no arc
``mpe_top_func_ff.lib``    func   FF      held at 0, no arc
``mpe_top_shift_ss.lib``   shift  SS      setup and hold to both clocks
``mpe_top_shift_ff.lib``   shift  FF      setup and hold to both clocks
=========================  =====  ======  ==================================

Each output has two clock-to-output arcs. The one with an ``sdf_cond``
holds the earliest times and the other the latest, so your timing tool takes
the first for hold and the second for setup. The delay arcs are nominal, and
the checks hold the block's own variation.

Constraints of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~

You must time the block through its model with the constraints of
``mpe_top_cluster.sdc``, written on the block's pins. Define core_clk and
apb_clk at the clock pins as asynchronous clocks, at 1,111 ps and 5 ns in func
and at 10 ns each in shift, with 33 ps of setup and 8 ps of hold uncertainty.
Hold scan_en at 0 in func. In shift, leave scan_en free and time it against
both clocks, because it changes between the shift and the capture cycles.
Derate the model's delay arcs as your own cells (0.95 early and 1.05 late),
since they are nominal. On each reset pin (core_rst_n and apb_rst_n), in both
modes, apply a maximum delay of one core period (1,111 ps) without clock
latency and no hold check. A Liberty arc cannot state that bound, so each
reset's arc is a setup check against its own clock that holds the path inside
the block plus the synchronizer's setup, without the insertion delay. Timed as
an ordinary setup check against apb_clk, apb_rst_n would be allowed 5 ns less
that path in func and 10 ns in shift, about 3.9 ns and 8.9 ns more than the
synchronizer can take. The input and output delays in the file are the
block's budgets from `Timing at the ports`_, counted from the edge at the clock
pin. They stand in for the cluster's logic when the model is checked, and your
own paths replace them.

Check against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-top-model`` (``make checks-eco`` for the ECO and ``make
checks-rev1`` for metal revision 1) times each model in its wrapper and
compares it with flat timing under the same constraints, at every port, for
both edges and in each mode and corner. It
prints the margin of each port and fails where the model is optimistic by
more than 1 ps, or where a port, a path or an arc is present on one side
only. The margin is flat less model slack, so it is positive where the model
asks more. In signoff_1_3 all fifteen models pass, five for each of the
frozen design, the ECO and metal revision 1, with a smallest margin of
+0.2 ps in every check but one at +0.1 ps (scan_out[32] in the frozen shift
model at SS), which is the fit's guard after rounding. The table below is the first run of the models, on the
layouts of release 1.0 (``top_model_2``). Every port group (op\_, cmd\_,
res\_, apb_p, scan\_ and the resets) had a smallest margin of +0.2 ps
there, and the last two columns give the smallest margin of the model as the
flat session wrote it, before the fit, at core_rst_n and at scan_in[28]:

======  =====  ======  ======  ================  ===============  =================
Design  Mode   Corner  Checks  Smallest margin   Before the fit:  Before the fit:
                                                 resets           scan_in hold
======  =====  ======  ======  ================  ===============  =================
frozen  func   SS      1,256   +0.2 ps           -400.0 ps        -11.8 ps
frozen  func   TT      1,256   +0.2 ps           -300.7 ps        -9.1 ps
frozen  func   FF      1,256   +0.2 ps           -243.7 ps        -6.7 ps
frozen  shift  SS      1,330   +0.2 ps           -400.0 ps        -11.8 ps
frozen  shift  FF      1,330   +0.2 ps           -243.7 ps        -6.7 ps
ECO     func   SS      1,256   +0.2 ps           -407.8 ps        -13.7 ps
ECO     func   TT      1,256   +0.2 ps           -306.5 ps        -9.5 ps
ECO     func   FF      1,256   +0.2 ps           -248.2 ps        -6.9 ps
ECO     shift  SS      1,330   +0.2 ps           -407.8 ps        -13.7 ps
ECO     shift  FF      1,330   +0.2 ps           -248.2 ps        -6.9 ps
======  =====  ======  ======  ================  ===============  =================

Before the fit, every other port was within 5.8 ps of flat timing, and every
clock-to-output within 0.2 ps. The shift models have 74 more checks than the
func models: the setup of the scan inputs, the latest clock-to-output of the
scan outputs, and scan_en against both clocks.

The 76 ports untimed on both sides are apb_pwdata[31:3] and cmd_data[63:18],
which drive nothing, and scan_en in func.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal layers after tape-out:
23 groups of 13 RVT cells in each partition and 23 groups at the top, 2,691
spare cells in the block. A group holds two NAND2xp5, two NOR2xp33, two
INVx2, one AOI22xp5, one OAI22xp5, one BUFx4, one MAJIxp5 and one SDFHx1 scan
flop, whose inputs a TIEHIx1 and a TIELOx1 of the same group hold. Their
outputs are open, no spare is on a clock net or in a scan chain, and every
spare is a cell that the kit update allows. The groups stand on a grid of
about 20 um over the partition's lanes and in front of its macros' pin edges,
and every 40 um or so along the top's strips and spine, so that every
partition cell is within 20 um (x plus y) of a group and every strip or spine
cell within 40 um. The plan of each level is in ``flow/partition`` and
``flow/top`` (``spare_groups.txt``), and :doc:`specification`, section Spare
cells, gives the rest.

A fix that uses spares rewires them in the metal layers and keeps every cell's
master and place. Judge it with the sign-off's frozen check, keeping base
layers, pins, pin order and outline with no exception: an exception that
matches no change fails that check, and would hide a moved or swapped spare.
A fix that uses a spare flop must splice it into the nearest chain of its
clock domain, so that every working flop stays on a chain. ``make
spare-trial`` rewires one NAND2, one inverter and the flop of a group in the
routed ECO partition and reroutes the six touched nets, and the frozen check
passed it with no cell added, removed, resized or moved (run
``spare_trial_1``). Metal revision 1 uses spares of the top, as section
`What metal revision 1 changed`_ describes.

What the ECO changed
--------------------

The kit update bans 23 cells (``make kit-update`` finds them by name in the
installed kit): every XOR2 and XNOR2 of every Vt, and the SLVT buffers and
inverters of unit drive or less, as :doc:`specification`, section Kit update,
states. It also raises the wire capacitance in the layer RC and the
extraction rules. The ECO (``eco/``) replaced each banned
instance on the frozen databases, an XOR2 by an AOI21 fed by a NOR2 of its
inputs and an XNOR2 by an OAI21 fed by a NAND2, in LVT or RVT, placed the new
cells with every other cell locked, repaired slew, setup and hold on the
updated extraction, and rerouted the touched nets. The top's ECO timed the
partitions by the ECO partition's views. Every register kept its name.

The changed instances, from ``make check-eco`` (signoff_1_3):

==============  =======  =======  =======  =======  ===========
Level           Added    Removed  Resized  Moved    Banned left
==============  =======  =======  =======  =======  ===========
mpe_partition   1,179    0        2,497    1,069    0
mpe_top         11       0        11       11       0
==============  =======  =======  =======  =======  ===========

In the partition the banned XOR2, XNOR2, buffers and inverters were replaced
or swapped, and the ECO then closed setup and hold on the updated extraction
in rounds of repair and reroute. At the top, 11 XOR2 and XNOR2 became gate
pairs, with no repair needed. A replaced gate counts as one instance resized
(the XOR2 becomes the AOI21 under its name) and one added. No spare cell was
resized, moved, removed or wired. The outline, the pins and their order, and
the place and orientation of every macro are those of the frozen design.

==============================  ================  ================
Figure (signoff_1_3)            Frozen            ECO
==============================  ================  ================
Partition setup SS / hold FF    +36.6 / +11.0 ps  +11.5 / +11.0 ps
Top setup SS / hold FF          +138.5 / +9.9 ps  +132.7 / +10.1 ps
Partition cells                 23,219            24,398
Top cells                       10,503            10,514
SLVT, partition / all levels    16.2% / 15.3%     11.3% / 10.7%
Partition power (TT, workload)  49.9 mW           50.1 mW
==============================  ================  ================

What metal revision 1 changed
-----------------------------

Metal revision 1 builds its two changes, the CTRL rule while busy and the
revision in ID, from nine spare cells of one group in the top's west strip
(spare_g00, 23 um in x plus y from CTRL's format register), which it wires
in the metal layers of the ECO top: two NAND2xp5, two NOR2xp33, two INVx2, an
AOI22xp5, an OAI22xp5 and a MAJIxp5. Seven build the busy rule and two the
new term in the load of bit 8 of the core side's answer register. Eighteen
nets are routed again, nine of them new; every other net keeps its wires.
Every cell keeps its master and place, fill included (``make rev1-eco`` in
``rev1_signoff_1``). The sign-off's frozen check of mpe_top_rev1 holds the
ports, placement, base layers, pins, pin order and outline to the ECO top with
no exception, and the flow first holds the rebuilt ECO top to the md5 sum of
its final DEF in the sign-off record (``make rev1-base``). The logic is described in
:doc:`microarchitecture`, section Metal revision 1.

``make checks-rev1`` reports the change as spare cells used, by master, and
nets rerouted, and fails unless cells added, removed, resized and moved are
all zero. It holds the spares that the change uses to the change's own list
and every other spare to the ECO top's layout. It also runs the checks
of ``make checks-eco`` on the revision, so the timing models of the revision
are written again and compared with flat timing, and the new core_clk paths
are timed flat at SS and FF in func and shift.

What was run and what was not
-----------------------------

Run, in one ``make signoff`` from a clean checkout at the release commit
(release_1_3): the whole sign-off of all five designs, each SIGNOFF PASS with
``--release``; two further DRC draws of the ECO partition; the project's
checks on the frozen design, the ECO and metal revision 1 (four-state reset
on the RTL and on the routed netlists, scan shift through all 36 chains, the
spare cells, flat timing of both levels at SS, TT and FF in both modes with
the clock offset of each partition, the top's models against flat timing in
both modes, port timing, the clock report and the targets); the ECO's target
check; and the hand-off views. The metal-only trial of the spares (``make
spare-trial``) ran apart on the same ECO partition, and the two further DRC
draws of the ECO top (``make eco-top-drc-draws``) on the same ECO top.

Not run, or run in part:

* DRC covers 240 of the top's 1,200 windows of 10 um and 36 of the
  partition's 121 in each draw, as the sign-off command draws them. LVS
  traces metal and vias to the cells' pins; the kit has no device-level deck.
* The memories have typical timing views only, and 19 mW of each
  partition's macro power is assumed on top of their Liberty's, so every path
  through them, the power and the drop are estimates.
* No test patterns and no fault coverage: the scan chains are only shifted.
* The top's models are checked at the block's pins only, with the drivers
  and loads of the cluster constraints. The fit is exact at that point, and
  the slopes of their tables over input slew and output load are those that
  the flat session wrote, which were not compared with flat timing at other
  slews and loads.
* The models were read only by the timing tool that writes and checks them.
* The metal-only trial was judged by the frozen check alone.
* The bump pattern is the specification's, not checked against the cluster's
  bump map, and the order of the pins along each edge has not been agreed
  with the cluster.
* Four mutants survive the testbench (top #20, partition #6, #95 and #107),
  each argued in the document on surviving mutants.

Metal revision 1 is judged by its own sign-off (``make rev1-signoff``), its
checks (``make checks-rev1``) and its DRC draws. The record of sign-off 1.3
(``signoff_1_3``, with the release run ``release_1_3``) gives the windows that
hold new metal and the draw that judged each: three of the eight were judged
by no sign-off draw, and the flow's own DRC of those windows stands in for
them.
