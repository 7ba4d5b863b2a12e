First metal-only spare trial
============================

This run tried a fix after tape-out in the metal layers alone, on the routed
ECO partition of release 1.1 with its spare cells (commit ``79dfbca``).
``make spare-trial`` ran the script in ``eco/`` on a copy of that database,
wrote its DEF and GDS, and ran ``signoff run
signoff/mpe_partition_trial.toml --only frozen``. The trial is not part of
``make signoff``.

The script took group ``spare_g12``, in the middle of the lane area. It put
the group's first NAND2, with both inputs on one net, and its first inverter
ahead of the gate input within 8 um that had the most setup slack, so the
function is unchanged. The NAND2's output also drives the spare flop's D, and
the flop is clocked from the nearest ``core_clk`` leaf. The six nets whose
pins changed lost their wires and were routed again between
``global_route -start_incremental`` and ``-end_incremental``:

.. code-block:: text

   eco: before setup 3.8 ps, hold 11.1 ps
   trial: _38060_/A gets two inversions, setup slack 893.4 ps
   trial: spare_g12_flop is clocked from clknet_leaf_0__02613_
   eco: rerouting 6 nets
   eco: after setup 3.8 ps, hold 11.1 ps

The detailed router left no violation. The sign-off's frozen check keeps base
layers, pins, pin order and outline against the ECO partition, with no
exception, and passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 106 s
   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

====================  ===============  ==============
Figure                ECO partition    Trial
====================  ===============  ==============
Setup (router, SS)    +3.8 ps          +3.8 ps
Hold (router, FF)     +11.1 ps         +11.1 ps
Cells changed         --               0
Nets rerouted         --               6
====================  ===============  ==============

The spare cell check fails the trial layout, as it must for used spares: it
names the flop's clock pin on a ``core_clk`` leaf, the NAND2's inputs on a
design net and the inverter's output on a gate input. A fix that is kept
would list its spares as used, and splice a spare flop whose output is read
into the nearest chain of its domain.

Only the frozen check was run on the trial. Timing comes from the router's
extraction, and the trial's DRC, LVS and slack were not checked by sign-off.
The trial flop's output is read by nothing, so the scan check still leaves
it out of the chains.
