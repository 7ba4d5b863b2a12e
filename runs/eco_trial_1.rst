First trial of the kit update ECO
=================================

This trial ran the kit update as an ECO on copies of the closed databases of
both levels, at commit ``f8aaa83``. The copies were those of ``top_route_2``
(commit ``be4797e``), copied into the ECO's own build folder and not rebuilt.
``make kit-update`` wrote the banned list (23 cells), the extraction rules
with M1 to M3 capacitance scaled by 1.08 and M4 to M7 by 1.05, and the layer
RC scaled the same way. ``make eco-partition``, its views and GDS, then
``make eco-top`` and its GDS ran the scripts in ``eco/``. Each level was
measured with ``signoff run signoff/mpe_partition_eco.toml`` (and
``mpe_top_eco.toml``) ``--only slack,electrical,clocks,power,ir,frozen,placement,routing``,
whose corners extract with the scaled rules.

Partition
---------

The frozen partition held 1,995 banned instances: 1,039 XOR2 and XNOR2 (67 of
them SLVT) and 956 SLVT buffers and inverters (928 INVx1 and 28 BUFx2). Each
XOR2 became a NOR2x1 and an AOI21x1, each XNOR2 a NAND2x1 and an OAI21x1, in
the XOR's own Vt or in LVT for SLVT. The buffers and inverters took their LVT
twins, whose pins are the same, so their nets kept their wires. Timed on the
scaled rules before any change, the frozen partition read setup +19.8 ps and
hold +8.4 ps in the router's extraction.

A first version of the script repaired setup on placement estimates before
routing. Those estimates read setup at -96.6 ps where the extracted wires
later read about -94 ps before repair and +8 ps after, and the repair resized
10,313 cells to get there. The script now repairs only slew before the first
reroute and leaves setup and hold to the extracted wires. Three rounds closed
it, each rerouting only the nets whose pins had changed or moved:

.. code-block:: text

   eco: 1039 XOR2 and XNOR2 replaced by gate pairs, 956 buffers and inverters swapped to LVT
   eco: rerouting 3402 nets
   eco: round_0 setup -93.8 ps, hold 8.5 ps
   eco: rerouting 534 nets
   eco: round_1 setup -9.3 ps, hold 14.0 ps
   eco: rerouting 206 nets
   eco: round_2 setup 4.8 ps, hold 14.9 ps
   eco: cells 24404, added 1232, removed 0, resized 2435, moved 1073, banned 0, slvt_pct 10.95, setup_ps 4.6, hold_ps 14.9

The worst path before repair ran through the replaced gates of the lanes'
multiplier trees (``u_lane_0.sum_value[31]``). Repair sized 527 cells and
added hold buffers. The router left no violation, and the ECO took under a
minute on six threads. Sign-off's extraction reads setup 6.6 ps better than
the router's:

.. code-block:: text

   setup/func/SS 0.011164 ns (at least 0), act_valid_q$_SDFF_PP0_/QN to u_lane_1.product0_value[22]$_SDFF_PP0_/D
   hold/func/FF 0.014858 ns (at least 0), u_lane_0.accumulator[18]$_DFF_P_/QN to u_lane_0.accumulator[14]$_DFF_P_/SI
   drop/VDD 0.38671 % (at most 0.5), 2.71 mV at u_acc_t1_p0.u_macro (5.206, 65.664)
   frozen pins, pin_order, outline: 0 changes

Top
---

The top held nine XOR2 and XNOR2 in RVT and no banned buffer or inverter. The
ECO replaced them, rerouted 36 nets and needed no repair: the router's
extraction read setup +86.6 ps and hold +10.5 ps, as on the frozen top with
the ECO partition's views. The top was timed on the ECO partition's views,
written one corner a session from the ECO database with the scaled rules.
Their abstract is the frozen one, byte for byte.

Flat timing of the ECO hierarchy (``make check-flat-timing`` on the ECO
layouts and the trial's parasitics, at SS and FF) passed in both modes:
setup between registers +10.3 ps at SS and hold between registers +13.9 ps at
FF, with no shift of the partition's inner hold.

Figures
-------

The frozen figures are those of ``partition_route_1`` and ``top_route_2``, on
the kit's own rules. The trial's are on the scaled rules.

=====================================  ================  ================
Figure                                 Frozen            Trial
=====================================  ================  ================
Partition setup, SS, func / shift      +37.5 / +2780 ps  +11.2 / +2778 ps
Partition hold, FF, func / shift       +10.7 / +10.7 ps  +14.9 / +14.9 ps
Setup / hold, frozen, scaled rules     +31.9 / +10.7 ps  --
Partition drop, VDD / VSS              0.39% / 0.37%     0.39% / 0.37%
Partition power                        49.86 mW          50.10 mW
Partition SLVT share                   14.5%             10.95%
Partition cells, utilization           23,167, 54.3%     24,399, 54.9%
Partition banned instances             1,995             0
Partition cells added, removed                           1,232, 0
Partition cells resized, moved                           2,435, 1,073
Partition nets rerouted                                  5,534
Top setup, SS, func / shift            +92.7 / --        +91.3 / +443 ps
Top hold, FF, func / shift             +10.1 / --        +10.2 / +10.2 ps
Top drop, VDD / VSS                    1.48% / 1.42%     1.49% / 1.43%
Top power, own cells                   3.72 mW           3.79 mW
Top cells                              10,397            10,406
Top banned instances                   9                 0
Top cells added, removed, resized                        9, 0, 9
Top cells moved, nets rerouted                           9, 37
Flat setup SS / hold FF, registers     +36.8 / +10.7 ps  +10.3 / +13.9 ps
=====================================  ================  ================

The frozen top's power is its sign-off total (402.4 mW) less eight times the
partition's 49.84 mW, and its record gives no figures by mode. Resized
counts the XOR2 and XNOR2 whose output cell kept the old name, the Vt swaps
and repair's sizing. Every figure that passes through the memories,
and the drop and power, rest on the kit's typical-only memory views and the
assumed macro power, so they are estimates.

What failed or went unchecked
-----------------------------

The first sign-off run of the top gave a drop of 0.26% on VDD, because it
took no power for the partitions: a run with ``--only`` records no GDS among
its inputs, so the top found no partition report for that GDS. The drop in
the table comes from a second run of the ir check alone, from a trial copy of
the configuration that sets each partition to the ECO partition's 50.10 mW.
It leaves the top 0.009% below its share on VDD:

.. code-block:: text

   drop/VDD 1.4914 % (at most 1.5), 10.4 mV at u_partition_1 (192.408, 173.779)
   drop/VSS 1.4274 % (at most 1.5), 9.99 mV at u_partition_7 (422.808, 58.429)

The partition's logic power rose by 3.1% (8.30 to 8.56 mW, switching power
3.93 to 4.27 mW), as DR-16 foresaw, but sign-off counts 41.5 mW of the
partition's 50.1 mW in the macros, not the 19 mW that DR-16 took, so the
total rose by 0.5%. The top grid was not widened, so the drop has almost no
room left for a further change.

The partition's setup margin falls from +37.5 to +11.2 ps. A sign-off run of
the timing alone on the unchanged frozen partition with the scaled rules read
setup +31.9 ps and hold +10.7 ps, so the capacitance costs 5.6 ps and the
replaced gates, after repair, the other 20.7 ps. The router's extraction reads
the same frozen partition 12 ps lower (+19.8 ps).

Not run in this trial: the function, logic (equivalence, structure,
crossings), grid, DRC, LVS, constraint and project groups at both levels, and
the levels check of the top, which needs a whole partition run. The ECO's own
targets (no banned instance at any level, macro placement equal to the frozen
database, changed instances per level) come from the scripts' report and the
frozen check here, and have no check of their own yet. The repair of antennas
is a formality on ASAP7, whose LEF has no antenna rules. The clock offset
between the levels was not reported for the ECO.

Running the flat timing check from the Makefile also rebuilt the frozen
partition in the ECO's build folder, since the stage hashes name their files
by path and the copy had come from another checkout. The rebuild matched the
copied databases byte for byte (synthesis netlist, placed DEF, final DEF and
database), so no figure above is affected, but it ran with the flow's own
thread count.
