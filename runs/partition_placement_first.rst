First partition placement
=========================

This run took mpe_partition from its first full RTL (LANES = 4) through
synthesis, floorplan, grid, scan swap, global placement, chain stitching,
repair and detailed placement (``make partition-place``, 8 threads). Clocks
are ideal, so setup is judged with the 5% cell and net derates, 10% on the
macros, 33 ps of setup uncertainty, scan flops and clock gates in place.

.. image:: partition_placement_first.png
   :width: 400

Size and the choice of LANES
----------------------------

Synthesis gave 20,916 cells with LANES = 4 at the first count, against the
plan's 24,000. LANES = 3 would remove a lane of about 4,500 cells and a pair of
accumulator macros, leaving near 16,000, so 4 is the setting nearest the
estimate and it stays. After the RTL's later fixes the partition synthesizes
to 20,082 cells and places at 21,157 (taps aside):

.. code-block:: text

   cells             21157 (2807.8 um2)
     register        2091
     clock_gate      16
     buffer          4600
     logic           14450
   SLVT              5380 (25.4% of cells)
   taps              1523 (44.4 um2)
   macros            5 (2492.4 um2)
   core              101.20 x 100.98 um (10218.8 um2)
   utilization       52.3%

Timing
------

The worst setup path runs from a shadow weight register of the codebook to a
product register of lane 3. The weight register is a small flop that drives a
long wire across the partition, and the path then takes about 22 full-adder
and majority stages of the multiplier:

.. code-block:: text

   core_clk period_min = 1105.30 fmax = 904.73
   worst slack max 5.70
   Startpoint: u_codebook.weight_slot[6].shadow[4]
   Endpoint: lane_3.u_lane_3.product0_value[21]

The worst hold path reads -3.08 ps at the fast corner with ideal clocks, from
an index register straight into the codebook SRAM's write data (50 ps of hold
at the macro). Hold is repaired after the clock tree, in front of each macro
pin edge, where 8 um is kept free.

==============================  =============  ==============
Figure                          Target         Result
==============================  =============  ==============
Setup WNS at SS, placed         >= -55 ps      +5.7 ps
Setup TNS at SS, placed                        0
Utilization                     53%            52.3%
SLVT share                      <= 32%         25.4%
Scan chains                     4              522, 523, 523, 523 flops
==============================  =============  ==============

What was not checked
--------------------

Hold, clock skew and routing were not judged at this stage. The estimated
static drop of the partition grid, at an assumed input activity of 0.2 and the
macros' 4 mW and 3 mW, read 0.59% on VDD and 0.52% on VSS against the 0.5%
share. That figure rests on a guessed activity and waits for the workload's.
