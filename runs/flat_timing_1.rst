First flat timing across the levels
===================================

This run timed the routed top with the routed partition's netlist behind each
of its eight copies (``make -f tools/checks.mk check-flat-timing``), at SS, FF
and TT in both modes, one corner a session. Each level's parasitics came from
its own whole sign-off run: the partition's from the passing run recorded in
``partition_route_1`` and the top's from its first whole run, with
``read_spef -path`` for each partition copy. The partition alone was timed
the same way first, to compare its inner hold with the flat figure.

Port delays against an ideal edge
---------------------------------

The first pass read the constraints before marking the clocks as built, so
every port delay counted from the ideal clock edge while the registers saw
their propagated latency. Every port path was then off by the insertion
delay, and the partition alone disagreed with its own sign-off:

.. code-block:: text

   level      mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   partition  func   ss         -110.1      -3547.7     -144.6      -8052.8
   flat       func   ss         -173.0      -5332.2     -359.2    -155105.9

The script now marks the clocks as built before it reads the constraints, as
sign-off does, so the port delays count from the mean register arrival. The
partition alone then reads +36.8 ps of setup at SS and +10.7 ps of hold at FF,
within 1 ps of its sign-off (+37.5 ps and +10.7 ps).

Port paths in a flat run
------------------------

One hold path still failed, by 0.5 ps at FF, from the drain's head register to
the res_valid port. The output delay counts from the register nearest the mean
clock arrival, and a flat run takes that mean over the partitions' registers
too, which arrive about 30 ps after the top's own (the clock report of
``check-clocks``). The reference pin landed inside u_partition_7:

.. code-block:: text

   209.1  209.1   clock network delay (propagated)
          275.9   data arrival time
   287.1  287.1   clock network delay (propagated)
          276.4 ^ u_partition_7/act_data_q[15]$_SDFF_PP0_/CLK
   -0.5   slack (VIOLATED)

Port paths are the top's sign-off's to judge, with the mean taken over the
top's own registers. The flat check therefore judges the paths between
registers, which neither level's own run can see, and prints the whole-design
figures beside them.

Results
-------

=========  ======  =====================  =====================  ==================
Mode       Corner  Setup WNS, registers   Hold WNS, registers    Hold WNS, all paths
=========  ======  =====================  =====================  ==================
func       SS      +16.7 ps               +28.3 ps               +18.4 ps
func       FF      +474.3 ps              +10.7 ps               -0.5 ps (port)
func       TT      +319.9 ps              +16.7 ps               +7.1 ps
shift      SS      +289.2 ps              +28.3 ps               +18.4 ps
shift      FF      +721.4 ps              +10.7 ps               -0.5 ps (port)
shift      TT      +569.6 ps              +16.7 ps               +7.1 ps
=========  ======  =====================  =====================  ==================

The worst hold between registers of one copy is the same flat as alone at
every corner (10.7 ps at FF, a shift of 0.0 ps), so the 10 ps margin kept in
the partition was not spent here. The worst setup path between registers in
the flat run (+16.7 ps at SS) is 20 ps tighter than the partition's own
worst. It was not traced to its level.

What was not checked
--------------------

The two trees are not balanced as the specification plans: the partitions'
registers arrive 30 to 37 ps after the top's (``check-clocks``), because the
top's tree was balanced to the partition's timing view, whose clock arcs read
shorter than the routed tree. Flat timing passes with that offset, but the
hold margin on paths from the top into the partitions is that much smaller.
The memories' typical-only views make every path through them an estimate.
