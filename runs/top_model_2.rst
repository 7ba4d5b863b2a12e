Top timing models fitted to flat timing
=======================================

This run wrote the top's hand-off models anew and checked them against flat
timing, for the frozen design and the ECO, on the routed databases and
sign-off parasitics of ``release_1_0``. It ran ``make top-views``, ``make
eco-top-views``, ``make check-top-model port-timing`` for each design (the
ECO with the variables of ``make checks-eco``), ``make handoff`` and the
failure test ``tests/checks/top_model_test.sh``, with the layout targets
held back by ``make -o``, since the build was a copy whose stage hashes name
other paths. No sign-off command was run.

Cause
-----

The release 1.0 model was written from the top's database with the
partitions as Liberty cells. It asked up to 10 ps less hold than flat timing
at scan_in, its reset arcs carried the clock insertion delay, and
res_valid's single clock-to-output lay between flat timing's earliest and
latest. It was also compared with flat timing under the top's own
constraints, in func only, and the comparison failed on no optimistic
figure.

Fix
---

Each model is now written from flat timing (the top's netlist with the
partition netlist behind each copy, and both levels' sign-off parasitics)
under ``constraints/mpe_top_cluster.sdc``, the constraints that the cluster
applies. The written model is timed in a wrapper under the same constraints,
and ``scripts/fit_top_model.py`` shifts each check and clock-to-output arc by
its port's and clock's difference to flat timing plus a 0.2 ps guard. The
earliest clock-to-output of each output sits in a timing group of its own,
so both edges are fitted. Arcs whose check flat timing does not make are
dropped (38 in func: the resets' hold and the scan outputs' setup; 2 in
shift). The comparison now records slack per clock as well as per port,
prints every port's margin and fails on a margin below -1 ps.

Even written from flat timing, the model was optimistic before the fit, as
the comparison of the written model shows (ECO, func, SS):

.. code-block:: text

   scan_         -                          -13.7 scan_in[28]                  -                           +0.0 scan_out[35]
   reset    -407.8 core_rst_n                   -                              -                              -
   compare top model: smallest margin -407.8 ps, setup at core_rst_n

and after the fit:

.. code-block:: text

   scan_         -                           +0.2 scan_in[0]                   -                           +0.2 scan_out[17]
   reset      +0.2 apb_rst_n                    -                              -                              -
   PASS: compare top model at ss in func, no port optimistic by more than 1.0 ps

Results
-------

Smallest margin over all ports (flat less model slack, negative where the
model is optimistic):

======  =====  ======  ======================  ==============
Design  Mode   Corner  Written model           Fitted model
======  =====  ======  ======================  ==============
frozen  func   SS      -400.0 ps core_rst_n    +0.2 ps
frozen  func   TT      -300.7 ps core_rst_n    +0.2 ps
frozen  func   FF      -243.7 ps core_rst_n    +0.2 ps
frozen  shift  SS      -400.0 ps core_rst_n    +0.2 ps
frozen  shift  FF      -243.7 ps core_rst_n    +0.2 ps
ECO     func   SS      -407.8 ps core_rst_n    +0.2 ps
ECO     func   TT      -306.5 ps core_rst_n    +0.2 ps
ECO     func   FF      -248.2 ps core_rst_n    +0.2 ps
ECO     shift  SS      -407.8 ps core_rst_n    +0.2 ps
ECO     shift  FF      -248.2 ps core_rst_n    +0.2 ps
======  =====  ======  ======================  ==============

Outside the resets, the written models were worst at scan_in[28] hold
(-11.8 ps frozen and -13.7 ps ECO at SS) and op_data[254] hold (-5.5 and
-5.7 ps), and every clock-to-output was within 0.2 ps. Func models compare
1,256 checks on 743 ports and shift models 1,330. The 76 ports untimed on
both sides in func are apb_pwdata[31:3], cmd_data[63:18] and scan_en, and
in shift the same without scan_en.

Port timing moved by 11 to 13 ps at SS against release 1.0 (west input
setup +597.8 to +586.6 ps, ECO), because the cluster's constraints put no
driving cell on the clock ports.

The failure test passed: the fitted model passes, and the check fails a
removed setup arc, an unknown arc type, a hold made 5 ps short at
scan_in[28] ("optimistic by 4.8 ps in hold") and an earliest clock-to-output
made 5 ps late at res_valid ("optimistic by 4.6 ps in output_min"). An arc
raised by 100 ps raised its margin from 0.2 to 100.2 ps.

Not run or not checked
----------------------

- The models are fitted and checked only at the block's pins with the
  cluster constraints' drivers and loads. Their slopes over slew and load
  are those of the written model and were not compared at other points.
- No tool other than the one that writes them read the models.
- ``make handoff`` collected every view, and failed with the ECO's shift
  model at FF moved away and held back from make.
- The whole ``make signoff`` was not run, so this run is not part of a
  release run.
