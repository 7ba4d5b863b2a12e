Third top route: clock balance, APB handshake and wider straps
==============================================================

This run rebuilt the top from the RTL through routing, with the partition of
``top_route_2`` unchanged, on the working tree that became commits
``51b3ff9`` to ``8de96d5``. It was judged with ``signoff run --only
slack,ir``, the clock report (``make check-clocks``) and flat timing in func
mode at SS and FF, on the parasitics of that sign-off run. Three changes
decided it: the top's clock tree, the APB crossing and the top's M8 and M9
straps. The whole sign-off of this design is ``signoff_closing``.

.. image:: top_route_3.png
   :width: 500

Clock tree balanced to the partitions' registers
------------------------------------------------

The top's tree balanced each partition clock pin to the view's latest clock
tree path, which is a memory's clock pin (213 ps at SS, lowest slew), while
the partition's registers arrive at 187 ps on average. Its RVT buffers also
slowed more than the partition's LVT tree from FF to SS. So the partitions'
registers came 22.8 ps before the top's at SS and 28.4 ps after them at FF.
A delay that suits one corner would have made the other worse.

The view script now also writes the partition's mean register clock arrival
per corner (186.8 ps at SS, 137.4 ps at TT, 109.6 ps at FF). The layout reads
a copy of each view whose clock tree path arcs are moved to that mean, so the
tree balances to the registers, and the tree is built from the LVT buffers
that the partition uses. Sign-off and the hand-off views keep the views as
written.

=====================================  ================  ================
Offset, partitions less top (func)     top_route_2       This run
=====================================  ================  ================
Clock report, SS                       -22.8 ps          -3.9 ps
Clock report, FF                       +28.4 ps          -0.3 ps
Flat timing, SS                        not printed       +0.9 ps
Flat timing, FF                        not printed       +0.5 ps
=====================================  ================  ================

.. code-block:: text

   core_clk  insertion delay at registers, mean                      442.6 ps
   core_clk  partition mean less top register mean                    -3.9 ps
   flat timing: core_clk registers arrive at 270.5 ps in the partitions and 270.0 ps at the top, an offset of +0.5 ps

APB reset at any clock ratio
----------------------------

The run ``+test=apb_only_reset`` now also cuts APB transfers with one-cycle
APB resets at every edge of an access, each followed by a transfer in the
first cycle after the reset, at 1.111/5, 10/10 and 15/10 ns (core_clk and
apb_clk). On the RTL of ``42f1da9`` it passed at the specification's clocks
and failed at both other pairs, for example:

.. code-block:: text

   ERROR clocks core_clk 10.000 ns, apb_clk 10.000 ns, read ID, then read CTRL, apb_rst_n low
     across apb_clk edge 2 of the first transfer (setup edge 0, ...), first transfer cut:
     second read of 000 returned 4d500004 with PSLVERR 0, expected 00000005
   BENCH FAIL: 10 errors in test apb_reset_ack

The fix that the design review proposed, an acknowledge synchronizer reset to
1 with no request until the acknowledge is seen low, was tried first on a
copy. It passed at 10/10 ns and failed at 15/10 ns with the same kind of
error: a slow core can take the dropped request from its synchronizer after
the APB side has seen the acknowledge low, and that answer completes the next
transfer. The RTL now keeps a raised request through an APB reset until its
acknowledge, discards its answer and waits for the acknowledge to fall. The
core side raises its acknowledge with an error while the core is in reset,
which gives the handshake a known state from power-on. The directed run
passes at 1.111/5, 10/10, 15/10, 20/10, 40/10, 7/10 and 10/2.5 ns, all twelve
runs pass, and the four-state reset check passes (934 checks, seeds 1 to 3).

Wider M8 and M9 straps
----------------------

The straps under the bump rows and columns were 1.6 um wide at a 4 um pitch.
They are now 2 um, the rule's widest, at a 4.2 um pitch. At 2 um and a 4 um
pitch the grid generator dropped 40 of the 119 M9 straps, which stand 2 um
apart. Each partition was at its own run's 49.84 mW, and the top's drop fell
from 1.48% to 1.28% on VDD and from 1.42% to 1.25% on VSS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 150 s
   PASS  ir           2 of 2 items passed, 847 s
   figures: period_ns=1.111 setup_slack_ns=0.11774 hold_slack_ns=0.009826

=====================================  ================  ================
Figure                                 top_route_2       This run
=====================================  ================  ================
Setup, SS, func                        +92.7 ps          +117.7 ps
Hold, FF                               +10.1 ps          +9.8 ps
Static drop, VDD / VSS                 1.48% / 1.42%     1.28% / 1.25%
=====================================  ================  ================

The drop at ECO power, with each partition at 51.4 mW (its logic 5% above
the frozen 30.9 mW), is 1.32% on VDD and 1.29% on VSS (``signoff run --only ir`` with
``[power] macro_mw.mpe_partition = 51.4`` in a copy of the configuration
that was not committed).

Not run here: the rest of the sign-off groups, the scan and reset checks on
the layout, and the TT corner of the clock report. They ran in
``signoff_closing``.
