First top route with the core clock trunk
=========================================

This run rebuilt the top from synthesis through routing on 5 threads, with
the partition of ``release_1_0`` unchanged, on the working tree of commit
``308f857``. It was judged with ``signoff run --only
parasitics,corners,clocks,slack,electrical``, ``--only
equiv,structure,crossings,placement,routing`` and ``--only gatesim``, each
with an output folder of its own, and with the clock report (SS, TT, FF),
flat timing (func and shift at SS, TT and FF), the scan shift, the netlist
reset check and the new clock offset test on the parasitics of the first of
those runs. The kit update ECO was then run on this layout and on the
partition of ``release_1_0`` (``make eco-top``), and judged with ``signoff run
--only parasitics,clocks,slack`` and the clock report and flat timing (func at
SS and FF) on its parasitics.

.. image:: top_trunk_1.png
   :width: 500

The picture is the routed top as ``make top-picture`` draws it.

Trunk in place of the top's tree
--------------------------------

Release 1.0 built one tree from the clock port to 2,968 sinks, the eight
partition pins among them, 11 levels deep. Its registers arrived at 442.6 ps
at SS. The trunk of the microarchitecture ("Core clock trunk") now brings
core_clk to every partition pin through three stages of
BUFx12f_ASAP7_75t_L and 114.5 + 114 + 63 um of wire, and the tree builder
builds only the trees below the taps and the clock gates. The partition pins
are reached at 139.1 to 142.5 ps at SS.

The first try tapped the top's registers at the branch points through one
chain each and left the clock gates on the same taps. The tree builder
balances the trees that it is given one by one, never one against another, so
the registers behind the nine gates came 100 to 170 ps after the others, and
the registers of core_clk lay 230.2 ps apart by the timer. Building the gated trees first changed nothing, and a tree built from the
port without the list of tap nets rebuilt the whole tree, with a clock slew of
130 ps. The gates now have taps of their own, are sized up to
ICGx5_ASAP7_75t_L, and every group that arrives early is delayed after the
tree, which added 26 buffers.

Two faults of the router's output
---------------------------------

The rule of double width and spacing left the trunk at the default width and
spacing, because the kit's width table on M6 and M7 has nothing between 0.032
and 0.16 um. The router wrote all 1055 um of the trunk's wire as taper. The
rule now asks for double spacing only, and 6 um of the trunk, at the pins, is
written as taper. The layout tool's own lines for both faults and for the
balance after the tree are kept with the tools.

The sign-off's parasitics check then failed four nets of the tap chains::

  fail SS: 4 of 10838 loaded nets have no or partial parasitics (unrouted or
  open?): clock_gate_tap_east_1, clock_gate_tap_west_1, clock_tap_east_1,
  clock_tap_west_1

Their parasitics were complete, but each net had the name of the buffer that
drove it. With the buffers renamed, the check passes.

Results
-------

==================================================  ============  ==============
Figure                                              release_1_0   top_trunk_1
==================================================  ============  ==============
core_clk arrival at the top's registers, SS         442.6 ps      338.0 ps
same at TT                                          332.9 ps      260.9 ps
same at FF                                          269.9 ps      217.3 ps
partitions' registers through the top, SS (views)   --            325.6 ps
partitions' registers, SS (flat timing)             --            334.5 to 338.5
each partition's offset, clock report, SS           --            -10.5 to -13.9
each partition's offset, clock report, FF           --            -6.3 to -9.6
each partition's offset, flat timing, SS            --            +0.4 to -3.6
each partition's offset, flat timing, FF            --            -1.3 to -5.0
clock skew (sign-off)                               15.7 ps       23.9 ps
port register skew (sign-off)                       9.4 ps        10.5 ps
clock slew at registers, TT                         34.6 ps       27.9 ps
setup slack (func, SS)                              +117.7 ps     +107.4 ps
hold slack (func, FF)                               +9.8 ps       +9.1 ps
partition's inner hold in flat timing, FF           +10.7 ps      +10.7 ps
global route overflow, router violations            0, 0          0, 0
==================================================  ============  ==============

Offsets are in ps, the partitions' registers less the top's. The release's
offset was reported only as one mean over all partitions (-3.9 ps at SS and
-0.3 ps at FF), so no figure per partition stands beside the new ones. Every
check of the three partial sign-off runs passed.

After the kit update ECO, which added 11 cells and resized 11 at the top, each
partition's offset was -10.0 to -13.7 ps at SS and -6.1 to -9.5 ps at FF in
the clock report, and +1.1 to -3.0 ps at SS and -1.2 to -4.8 ps at FF in flat
timing. The top's registers arrived at 343.2 ps at SS. The partial sign-off
of the ECO top passed parasitics, slack and clocks, with setup +104.4 ps and
hold +10.4 ps.

Not run
-------

No whole sign-off was run, so DRC, LVS, the antenna check, the drop, power,
the bench, coverage, mutants and the record are unchecked on this layout, and
the ECO top was only extracted and timed. The top's Liberty model and its
comparison with flat timing were not rebuilt.
