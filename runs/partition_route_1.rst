First partition route
=====================

This run took the placed mpe_partition through the clock tree, timing repair,
global and detailed routing, fill and GDS (``make partition-route``, 8
threads), wrote its views (``make partition-views``) and ran the whole
sign-off (``make partition-signoff``). Each stage after placement takes a few
seconds, and the flow from the placed database to GDS takes under two minutes.
The layout tool's own log lines for this run are kept in the tools folder.

.. image:: partition_route_1.png
   :width: 400

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f cells with its wires estimated
on M5, and the tree builder is held to 20 ps of skew and 60 ps of slew. The
memories' clock pins are taken off core_clk before the tree is built and
joined to it afterwards, so that they see the registers' latency rather than a
branch of their own. The tree as built has a latency of 223 to 235 ps at SS,
11 ps of skew, a slowest register clock edge of 42 ps and 3,503 um of wire.
At sign-off the mean clock arrival at the registers, which is the insertion
delay that the top's tree must match, is 208.9 ps at SS, 150.1 ps at TT and
117.6 ps at FF.

Memory clock pins
-----------------

The first attempt hung each memory's clock pins on the leaf net of its nearest
register. Three of the five memories then landed on leaves behind lane clock
gates, which would have stopped their clocks whenever the lane was idle. The
leaf search now follows each leaf back to the clock port and accepts it only
if it passes through tree buffers alone.

The second attempt routed clean but failed the clock check at sign-off. Each
memory has two clock pins of 25 fF, and the BUFx4 leaf that took them slowed
its edge and made its registers late:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.065485 ns (at most 0.05555), u_drain_reader.request_tile$_SDFF_PP0_/CLK at 0.2751, mean 0.2096; 8 of 107 port registers over
   fail slew/func/TT: 140.7 ps (at most 60), u_drain_reader.request_tile$_SDFF_PP0_/CLK; 27 of 2091 pins over

Each memory now gets a BUFx12f of its own, driven from the net that feeds its
nearest leaf buffer and placed beside it, so it is one buffer deep like the
registers and the leaf keeps its own load. The clock check then passed.

===============================  ==================  ===================
Figure (sign-off)                Memories on a leaf  Own memory buffers
===============================  ==================  ===================
Port register skew, SS           65.5 ps             6.0 ps
Clock pin slew, TT               140.7 ps            29.9 ps
Setup WNS, SS                    +29.9 ps            +37.5 ps
Hold WNS, FF                     +10.8 ps            +10.7 ps
===============================  ==================  ===================

Timing and routing
------------------

After the tree the constraints are read again, so that the port delays count
from the mean arrival, and setup and hold are repaired with 5 ps and 10 ps of
margin. Hold repair added 1,416 buffers after the tree (2.2% of cell area)
and 436 more after global routing. The worst setup path at sign-off runs from
a lane's aligned sum into the write data of its accumulator macro (+37.5 ps at
SS). The worst hold path runs from act_start_q to act_data_q[19] (+10.7 ps at
FF, after the 8 ps hold uncertainty).

Global routing converged from 9,477 tracks of first overflow to none short of
tracks. After the repairs one gcell edge near the west accumulator column
stays one track over the derated capacity, with free tracks left. Detailed
routing reached zero violations in its sixth pass (2,526 after the first).

Sign-off
--------

The first whole sign-off on this layout failed on three checks, none of them
in the layout:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed
           fail branches: 89.655 % (at least 90), 104 of 116 covered
   FAIL  mutants      1 of 2 items passed
           fail all: 56.667 % (at least 85), 17 of 30 caught
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mpe_partition

Coverage and mutants belong to the testbench, which reaches the partition
through the top. The testbench gained tests in the meantime, and the second
whole run on the same layout, with ``--record``, passed every check (branch
coverage 100%, mutants 96.7% caught) and wrote the partition's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1108 s
   SIGNOFF PASS mpe_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both runs gave the same layout and timing figures:

==========================  ==============  ===================
Figure                      Target          Result
==========================  ==============  ===================
Setup WNS, SS               >= 0            +37.5 ps, TNS 0
Hold WNS, FF                >= 10 ps        +10.7 ps
Port register skew          <= 55.6 ps      6.0 ps
Clock pin slew, TT          <= 60 ps        29.9 ps
Router violations           0               0
DRC (judged rules)          0               0
Static drop                 <= 0.5%         0.39% VDD, 0.37% VSS
Utilization                 >= 53%          54.3%
SLVT share                  <= 32%          14.5%
Power, workload at TT                       49.9 mW (41.5 mW macros)
==========================  ==============  ===================

The drop check used the workload's activity and the memories' assumed 4 mW
and 3 mW, and read 0.39%, below the 0.5% share. The placed estimate of 0.59%
had rested on a guessed activity, so the grid stays as it was.

What was not checked
--------------------

Paths through the memories and the drop rest on the kit's typical-only
memory models and the assumed macro power, so they are estimates. The DRC
deck ran on 36 of the die's 121 windows. Flat timing with the top and the
top's use of the new views were not run. Note that the SS view's clock tree
arcs read 101 to 143 ps (at 0 to 20 ps of input slew), well under the 209 ps
mean register arrival above. The cause was not traced, so the top's tree
should be balanced to the sign-off arrivals until flat timing confirms the
views.
