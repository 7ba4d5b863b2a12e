Sign-off of the ECO with --record
=================================

The whole sign-off of both ECO levels ran again with ``--record`` at commit
``46d0fc3``, on the build of ``eco_top_1`` (not a clean checkout), so that
``runs/signoff.csv`` holds a row of each, which a release run compares with.
The ECO databases are those of ``eco_partition_1`` and ``eco_top_1``: a clean
checkout at ``cd77e43`` rebuilt the same four DEFs, byte for byte, in a
release run that stopped at its first sign-off (see ``release_1_0``). Each ran
with ``-j 14``, alone on the machine.

.. code-block:: text

   SIGNOFF PASS mpe_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   real    13m45.129s

   PASS  mutants      2 of 2 items passed, 849 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 2087 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   real    34m54.214s

These are the first SIGNOFF PASS of both ECO levels. Their figures equal
those of ``eco_partition_1`` and ``eco_top_1``: setup +11.2 ps and hold
+14.9 ps in the partition, +116.4 ps and +10.2 ps at the top, drop 0.39% and
1.29% on VDD.
