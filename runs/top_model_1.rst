Top timing model against flat timing
====================================

This run compared the hand-off Liberty model of mpe_top with a flat run of
its boundary paths, at SS, FF and TT in func mode, with ``make -f
tools/checks.mk check-top-model CHECK_MODEL_CORNERS="ss ff tt"`` on commit
``ad273d5``. The models were written by ``make top-views`` from copies of the
routed top of ``top_route_3`` and the partition views that it was built on,
one corner a session, from a copy of the top's constraints without
set_driving_cell. That is how the hand-off writes them, so the step itself
needed no change. The flat side is the routed top with the routed partition
netlist behind each of its eight copies, with the parasitics of the top's
sign-off run in ``top_route_3`` and of the partition's in
``partition_route_1``.

Method
------

Both sides read the top's constraints in func mode: the same clocks,
driving cells, loads, uncertainty, derates and exceptions. The model is
linked as one cell inside a wrapper with the same ports. The clocks are not
marked as built, so every port delay counts from the edge at the clock port
on both sides, because the model has no registers to take a mean arrival
over. With equal port delays, the difference of two slacks is the difference
of the requirement itself. The tables give the model's figure less the flat
figure for the setup and hold requirement at the inputs and for the latest
and earliest clock-to-output, each as the largest by size in its port group.
A positive setup or negative hold difference is pessimistic, and a negative
latest clock-to-output is optimistic.

Of the 743 port bits, 665 are timed on both sides and give 1,256 compared
checks. The other 76 are untimed on both sides: apb_pwdata[31:3] and
cmd_data[63:18], which drive nothing, and scan_en, which is held at 0 in
func. No port is timed on one side only.

Results
-------

======  =======  ======================  ======================  ======================  ======================
Corner  Group    Setup (ps)              Hold (ps)               Clock-to-out max (ps)   Clock-to-out min (ps)
======  =======  ======================  ======================  ======================  ======================
SS      op\_     +15.0 op_data[246]      -13.3 op_data[246]      -3.3 op_ready           -1.0 op_ready
SS      cmd\_    +11.6 cmd_data[1]       -13.0 cmd_data[16]      -5.5 cmd_ready          -5.2 cmd_ready
SS      res\_    +8.6 res_ready          -10.0 res_ready         -14.8 res_valid         -6.2 res_valid
SS      apb_p    +5.0 apb_penable        +1.4 apb_psel           +7.6 apb_pready         +6.0 apb_prdata[7]
SS      scan\_   --                      -14.0 scan_in[33]       --                      +10.8 scan_out[33]
SS      reset    -390.5 core_rst_n       --                      --                      --
FF      op\_     +9.5 op_data[246]       -9.6 op_data[246]       -4.4 op_ready           -3.0 op_ready
FF      cmd\_    +7.5 cmd_data[16]       -7.5 cmd_data[16]       -7.1 cmd_ready          -4.8 cmd_ready
FF      res\_    +6.2 res_ready          -8.1 res_ready          -12.7 res_valid         -6.2 res_valid
FF      apb_p    +1.8 apb_penable        +1.0 apb_psel           +3.4 apb_pready         +2.8 apb_prdata[7]
FF      scan\_   --                      -10.6 scan_in[10]       --                      -10.8 scan_out[27]
FF      reset    -237.2 core_rst_n       --                      --                      --
TT      op\_     +11.6 op_data[96]       -11.2 op_data[246]      -4.0 op_ready           -2.4 op_ready
TT      cmd\_    +8.8 cmd_data[16]       -9.2 cmd_data[16]       -6.7 cmd_ready          -4.9 cmd_ready
TT      res\_    +7.2 res_ready          -8.8 res_ready          -13.2 res_valid         -6.5 res_valid
TT      apb_p    +2.9 apb_penable        +1.2 apb_paddr[9]       +5.0 apb_pready         +4.1 apb_pready
TT      scan\_   --                      -11.5 scan_in[33]       --                      -10.4 scan_out[27]
TT      reset    -292.9 core_rst_n       --                      --                      --
======  =======  ======================  ======================  ======================  ======================

Scan inputs have no setup check and scan outputs no latest clock-to-output
in func, where the constraints drop them. The reset ports have a setup check
only.

.. code-block:: text

   compare top model: largest difference -390.5 ps, setup at core_rst_n
   compare top model: 1256 checks compared on 743 ports
   PASS: compare top model at ss in func

Reset ports
-----------

The largest difference is at core_rst_n: the model asks 390.5 ps less setup
than the flat run at SS (237.2 ps at FF). The constraints bound each reset
wire with a set_max_delay -ignore_clock_latency to its synchronizer, and
the flat run reads 895.1 ps of slack on it. The model turns the same path
into a setup arc against core_clk, which already holds the clock insertion
delay to the synchronizer's first stage, and the exception cannot take out a
latency that lies inside an arc. The difference is therefore that insertion
delay. The resets are asynchronous and are synchronized inside, so you should
not time them through the model. Treat them as the integration notes say.

Top parasitics of the model
---------------------------

Apart from the resets, the largest differences are 14.8 ps of latest
clock-to-output at res_valid and 14.0 ps of hold at scan_in[33], both at SS.
The signs agree across the groups: the model asks more setup and less hold
at the inputs and gives earlier outputs. That is what a clock that reaches
the top's port registers about 10 to 15 ps earlier in the model than flat
gives. It is optimistic for hold at the inputs (up to 10.6 ps at FF, where
the top's own hold margin at sign-off is 9.8 ps) and for setup at the
receivers of the outputs.

The cause is the top's parasitics. The view session extracts the top itself
in the layout tool, while the flat run reads the sign-off extraction. The two
SPEF files differ by about 2% in resistance and 13% in total capacitance on
the median net. With the flat run given the view session's own SPEF of the
top (the same script, with COMPARE_TOP_SPEF set to that file), the
differences at SS fall as follows:

=======  ================================  ================================
Group    Sign-off parasitics (SS)          View session's parasitics (SS)
=======  ================================  ================================
op\_     +15.0 / -13.3 / -3.3 / -1.0       +4.5 / +6.5 / +0.4 / -0.0
cmd\_    +11.6 / -13.0 / -5.5 / -5.2       +3.4 / +5.6 / +0.9 / -0.3
res\_    +8.6 / -10.0 / -14.8 / -6.2       -0.2 / +0.3 / +0.8 / +0.1
apb_p    +5.0 / +1.4 / +7.6 / +6.0         -0.8 / +0.9 / +1.3 / +0.9
scan\_   -- / -14.0 / -- / +10.8           -- / -4.9 / -- / +6.6
=======  ================================  ================================

Each cell lists setup, hold, latest and earliest clock-to-output in ps. At FF
the same change leaves at most 6.8 ps outside the resets (hold at op_valid). What remains on
op\_, cmd\_ and scan\_ is put down to the partition views inside the model,
which stand in for the partition netlists and their parasitics, and was not
traced further.

The fix is to write the top's views from the sign-off parasitics of the top
rather than from an extraction of their own. It has not been made.

Other observations
------------------

- The model's setup and hold arcs carry the 5% derate of the constraints,
  while its clock-to-output arcs do not (a model written without the derates
  changed the one and not the other). The comparison applies the derate to
  the model's delay arcs, as you would, and the latest clock-to-output
  of every group then agrees with the flat run within 1.3 ps once the
  parasitics are the same.
- The model is written in func mode only, so it has no arc on scan_en and no
  setup arcs on scan_in. The view session warns that exceptions with -through
  or -to are left out of the model, which concerns the setup false paths to
  the scan outputs.

Not run or not checked
----------------------

- Shift mode was not compared, because the hand-off writes no shift model.
- The flat session reads both levels' sign-off parasitics but, unlike the
  flat timing check, does not list nets that they leave out.
- The model was not read by any tool other than the one that times it here.
- The failure test (``tests/checks/top_model_test.sh``) passed on the same
  build. It needs the routed top, so CI leaves it out.
