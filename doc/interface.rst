Interface
=========

.. The encodings below are fixed. The rest of this document is to be
   completed around them.

Command encoding
----------------

``cmd_data`` bits 1:0 give the command. Bits not listed are reserved, must be
written as zero and are ignored.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
1:0      opcode     0 ACC, 1 DRAIN, 2 LOAD, 3 reserved (accepted, no effect)
=======  =========  ==========================================================

ACC:

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
2        tile        tile 0 or 1
3        overwrite   1: the first step overwrites the tile instead of adding
11:4     steps       step count minus one (0 to 255 for 1 to 256 steps)
17:12    codebook    codebook number read by every step
=======  ==========  =========================================================

DRAIN:

=======  ==========  =========================================================
2        tile        tile 0 or 1
=======  ==========  =========================================================

LOAD:

=======  ==========  =========================================================
4:2      partition   partition 0 to 7
10:5     address     first codebook address (increments, modulo 64)
16:11    words       word count minus one (0 to 63 for 1 to 64 words)
=======  ==========  =========================================================

Registers
---------

The APB registers are 32 bits wide at word addresses. Bits not listed read as
zero and ignore writes.

========  ========  ======  ===================================================
Address   Name      Access  Fields
========  ========  ======  ===================================================
0x000     CTRL      RW      bit 0 enable (reset 0), bit 1 format (0 FP16,
                            1 INT8, reset 0), bit 2 index width (0 four-bit,
                            1 two-bit, reset 0). A write while the engine is
                            busy completes with PSLVERR and has no effect.
0x004     STATUS    RO      bit 0 busy, bit 1 tile 0 written since reset,
                            bit 2 tile 1 written since reset, bit 3 drain
                            in progress
0x008     ID        RO      0x4D50_0000 + LANES
other               --      PSLVERR, read data zero, no effect
========  ========  ======  ===================================================

The engine is busy while a command is running or queued, a drain is issuing
or its beats are not yet all transferred, an accepted operand beat is not yet
consumed, or an ACC's rows are not yet written. With enable clear,
``cmd_ready`` is low.
