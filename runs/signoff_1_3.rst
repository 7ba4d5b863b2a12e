Sign-off record 1.3
===================

Final DEFs
----------

The md5 sums of the four base designs' final DEFs in this record run. The
flow of metal revision 1 holds the rebuilt ECO top to its sum before any
edit.

.. code-block:: text

   level              md5 of final.def
   mpe_partition      a0faa1b07b5fb224c73b071884d1211a
   mpe_top            50237098b28a56b7608e65ab6b6ed640
   mpe_partition_eco  8148d2dbf6a664db8e5c2e6155bb79c7
   mpe_top_eco        d78bee9aa4e743596451fc441edbfaed
