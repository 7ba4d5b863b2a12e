Interface
=========

You drive Bobolink-MPE through four interfaces. Commands arrive on the command
channel and the data that they consume on the operand stream, both on the west
edge. Finished tiles leave on the result stream at the east edge. The APB port
on the south edge sets the number format, the index width and the enable, and
reports status. The streams and the command channel are clocked by core_clk,
and the APB port by apb_clk.

The arithmetic of each tile element is given in :doc:`specification`, section
Arithmetic, and the reference model in ``model/`` computes it bit for bit. The
test cases in ``tests/cases/`` are generated from that model.

Ports
-----

All inputs are sampled at the rising edge of their clock.

=================  =====  ====  =========  =====================================
Port               Width  Dir   Clock      Meaning
=================  =====  ====  =========  =====================================
op_valid           1      in    core_clk   op_data holds a beat
op_ready           1      out   core_clk   the engine takes the beat
op_data            256    in    core_clk   operand beat
cmd_valid          1      in    core_clk   cmd_data holds a command
cmd_ready          1      out   core_clk   the engine takes the command
cmd_data           64     in    core_clk   command
cmd_done           1      out   core_clk   an ACC has written its last row
cmd_done_tile      1      out   core_clk   tile of that ACC, valid with
                                           cmd_done
res_valid          1      out   core_clk   res_data holds a beat
res_ready          1      in    core_clk   the sink takes the beat
res_data           256    out   core_clk   result beat
res_last           1      out   core_clk   last beat of a tile, valid with
                                           res_valid
apb_paddr          12     in    apb_clk    byte address
apb_psel           1      in    apb_clk    APB select
apb_penable        1      in    apb_clk    APB access phase
apb_pwrite         1      in    apb_clk    1 write, 0 read
apb_pwdata         32     in    apb_clk    write data
apb_prdata         32     out   apb_clk    read data, valid with apb_pready
apb_pready         1      out   apb_clk    the transfer ends
apb_pslverr        1      out   apb_clk    the transfer failed, valid with
                                           apb_pready
core_clk           1      in               engine clock
apb_clk            1      in               APB clock, asynchronous to core_clk
core_rst_n         1      in    none       core domain reset, active low
apb_rst_n          1      in    none       APB domain reset, active low
scan_en            1      in    none       scan shift enable, 0 in operation
scan_in            36     in    core_clk,  scan chain inputs
                                apb_clk
scan_out           36     out   core_clk,  scan chain outputs
                                apb_clk
=================  =====  ====  =========  =====================================

The resets are asynchronous to the clocks. scan_en must stay 0 while the engine
operates.

Stream transfers
----------------

The operand stream, the command channel and the result stream use the same
valid and ready handshake. A beat is transferred at a rising edge of core_clk
at which both valid and ready are high.

* A source must not wait for ready before it raises valid. Once valid is high,
  the source holds valid and the data unchanged until the transfer.
* op_ready and cmd_ready are driven from registers and decided from the
  engine's state, so neither depends on valid or on the offered data in the
  same cycle. Each is low for one cycle after every transfer on its port.
* cmd_ready can wait for cmd_valid. While some command would not fit,
  cmd_ready rises only in the cycle after a command that fits is offered.
* res_valid never depends on res_ready. Once res_valid is high, res_data and
  res_last hold until the transfer.
* res_ready can be low for any number of cycles. The engine stalls the drain
  behind it and keeps accumulating the other tile.

The cycle without op_ready after each beat costs no throughput, because an
activation beat is taken at most every eight cycles and the index beat fits
between two of them. Commands can be taken at most every second cycle.

cmd_ready is low while CTRL's enable bit is clear. op_ready is low while no
accepted command waits for the next beat, so beats that you send ahead of
their command wait on the stream.

The engine holds up to 7 result beats, in six buffer entries and the register
that drives res_data. The drain reads a tile only against free places in this
buffer, so a stalled result stream loses no beat.

Commands
--------

The engine executes commands in the order it accepts them, and every command
acts as if the commands before it had completed. The ordering rules below are
kept by the engine itself, by holding cmd_ready or op_ready low.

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

ACC
~~~

A tile has 32 rows and 8 x LANES columns, where LANES is the value of
``MPE_LANES`` in ``rtl/mpe_params.vh``. Each step of an ACC adds A (32 x 2)
times W (2 x 8 x LANES) to the tile. Element (i, j) becomes the lane result of
activations A[i][0] and A[i][1], weights W[0][j] and W[1][j] and the old
element as accumulator.

Column j belongs to lane j div 8 of partition j mod 8. W[k][j] is the entry
of the named codebook in that partition which the index of W[k][j] selects. In
INT8 format only the low byte of each activation and each entry is used.

The first step overwrites the tile when the overwrite bit is set or when the
tile has not been written since the last core reset. Overwriting replaces the
accumulator term with negative zero in FP16 format and with 0 in INT8. Every
later step adds.

cmd_done is high for exactly one cycle for each ACC, in the cycle that ends
with the write of its last row, and cmd_done_tile gives its tile. The pulses
come in command order. cmd_done has no handshake and cannot be held off. LOAD,
DRAIN and the reserved opcode raise no cmd_done.

DRAIN
~~~~~

A DRAIN sends the named tile on the result stream as 32 x LANES beats, in the
format given below. The tile keeps its contents and its written flag, so a
second DRAIN returns the same data. A tile that has not been written since the
last core reset returns zeros.

LOAD
~~~~

A LOAD writes one codebook word per operand beat into the named partition,
starting at the named address. The address increments after each word and
wraps from 63 to 0. A partition holds 64 codebooks of 16 entries, 16 bits
each. Codebook contents are not reset, and after a core reset they are
unknown, so you must load every codebook again before an ACC uses it.

Reserved opcode
~~~~~~~~~~~~~~~

A command with opcode 3 is accepted and has no effect. It consumes no beat,
raises no cmd_done and does not make the engine busy.

Operand stream
--------------

The operand stream carries exactly the beats that the accepted commands
consume, in command order.

=============================  ================================================
Command                        Beats, in order
=============================  ================================================
ACC, four-bit indices          for each step: one index beat, then activation
                               beats 0 to 3
ACC, two-bit indices           for each pair of steps: one index beat, then
                               activation beats 0 to 3 of the first step and 0
                               to 3 of the second
LOAD                           one codebook word for each word of the count
DRAIN, reserved opcode         none
=============================  ================================================

With two-bit indices and an odd step count, the last step takes an index beat
of its own and bits 255:128 of that beat are ignored. An index beat never
serves two ACCs.

==================  ============================================================
Beat                Layout of op_data
==================  ============================================================
activation b        bits 32r+15:32r hold A[8b+r][0] and bits 32r+31:32r+16
(0 to 3)            hold A[8b+r][1], for r = 0 to 7 (FP16, or INT8 in the low
                    byte)
index, four-bit     bits 4(2j+k)+3:4(2j+k) hold the index of W[k][j]
index, two-bit      bits 2(2j+k)+1:2(2j+k) hold the index of W[k][j] for the
                    first step, and the same positions plus 128 for the second
codebook word       entry e (0 to 15) in bits 16e+15:16e
==================  ============================================================

Index bits of columns j of 8 x LANES and above are ignored. With two-bit
indices a step can use only entries 0 to 3 of its codebook.

Result stream
-------------

A DRAIN sends 32 x LANES beats in row-major order. res_last is high on the
last beat of each tile and low on all others.

=================  =============================================================
Beat               Layout of res_data
=================  =============================================================
LANES x i + l      row i, columns 8l to 8l+7. Column 8l+p is in bits
                   32p+31:32p, as FP32 or INT32
=================  =============================================================

Each beat therefore carries lane l of all eight partitions.

Latency and rate
----------------

Both latencies are counted in rising edges of core_clk.

=================  =======  =======  ===========================================
Latency            Planned  Limit    Counted
=================  =======  =======  ===========================================
operand            13       14       from the edge that accepts an ACC's last
                                     activation beat to the edge at which its
                                     cmd_done is sampled high
drain              7        9        from the edge that accepts a DRAIN to the
                                     edge that transfers its first result beat,
                                     with no earlier result beat waiting and
                                     res_ready high
=================  =======  =======  ===========================================

The full rate, and the command order and tile size that it needs, are given in
:doc:`specification`, section Sustained rate.

Ordering and conflicts
----------------------

Where two requests meet on one tile, codebook or register, the outcome is
fixed as follows.

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
DRAIN of a tile that an earlier      cmd_ready holds the DRAIN, which is
ACC still accumulates                accepted no earlier than the edge that
                                     writes the ACC's last row. The DRAIN
                                     returns the tile with that ACC included
DRAIN while an earlier DRAIN still   cmd_ready holds the second DRAIN until the
reads its tile                       first has issued its last read
ACC into a tile that is draining     the ACC is accepted, and op_ready holds its
                                     first activation beat until the drain has
                                     issued its last read. The drain returns
                                     the tile without the ACC
ACC that reads a codebook written    the ACC uses the new words. op_ready
by an earlier LOAD                   holds its first activation beat until they
                                     are written
LOAD into a codebook that an         every step of the ACC uses the old words
earlier ACC reads
ACC into a tile not written since    the first step overwrites, whatever the
reset                                overwrite bit says
DRAIN of a tile not written since    the beats are zero
reset
reserved opcode                      accepted with no effect
CTRL write while the engine is       PSLVERR, no effect, whatever the value
busy, metal revision 0               written
CTRL write while the engine is       PSLVERR, no effect
busy that would change format or
index width, metal revision 1
CTRL write while the engine is       completes without error and takes
busy that keeps format and index     effect. Clearing enable holds every
width, metal revision 1              command not yet accepted, while queued
                                     and running commands, their operand
                                     beats and drains finish as before.
                                     Setting enable lets the channel take
                                     commands again. A write of CTRL's
                                     current value changes nothing
CTRL write at the edge that accepts  both take effect wherever the rows above
a command                            let the write complete. The command is
                                     accepted and runs under the written
                                     format and index width. A write that
                                     clears enable holds only the commands
                                     after it, since cmd_ready is low from
                                     the next edge until enable is set again
===================================  ==========================================

A command that cmd_ready holds is accepted at the edge at which the rule that
holds it stops holding it, or at the next edge. Commands that you send after
the command channel has stopped because of a waiting DRAIN wait behind it,
since the channel is in order.

Registers
---------

The APB registers are 32 bits wide at word addresses. Bits not listed read as
zero and ignore writes.

========  ========  ======  ===================================================
Address   Name      Access  Fields
========  ========  ======  ===================================================
0x000     CTRL      RW      bit 0 enable (reset 0), bit 1 format (0 FP16,
                            1 INT8, reset 0), bit 2 index width (0 four-bit,
                            1 two-bit, reset 0)
0x004     STATUS    RO      bit 0 busy, bit 1 tile 0 written since reset,
                            bit 2 tile 1 written since reset, bit 3 drain
                            in progress
0x008     ID        RO      bits 31:16 0x4D50, bits 11:8 metal revision,
                            bits 7:0 LANES
other               none    PSLVERR, read data zero, no effect
========  ========  ======  ===================================================

The engine is busy while a command is running or queued, a drain is issuing
or its beats are not yet all transferred, an accepted operand beat is not yet
consumed, or an ACC's rows are not yet written. An ACC counts until the cycle
in which its cmd_done is high, and a command that is offered but not yet
accepted does not count. A LOAD counts for 16 core_clk cycles after the edge
that accepts its last word, or 17 when it has one word. Whether a CTRL write
while the engine is busy fails depends on the metal revision, as given in
section Ordering and conflicts. The revision is 0 in releases 1.0 and 1.1
and 1 from release 1.2, and :doc:`specification`, section Revision history,
gives the value of ID in each release. The revision field is read under the same rules
as the rest of ID, also through resets and cut transfers.

The whole 12-bit address is decoded, so an address with bits 1:0 set is an
unmapped address. A write to STATUS or ID completes without error and has no
effect. The format and index width in CTRL apply to every command accepted
from the edge at which the write takes effect.

A tile's written flag is set at the edge that accepts the first activation
beat of an ACC into it, and only a core reset clears it. The drain flag is set
from the acceptance of a DRAIN until its last beat is transferred.

APB transfers
~~~~~~~~~~~~~

The port follows the APB protocol with wait states and error response. A
transfer has a setup cycle with apb_psel high and apb_penable low, then access
cycles with both high until apb_pready is high. apb_prdata and apb_pslverr are
valid in that last cycle. The register access crosses into the core domain,
so a transfer always takes several cycles of both clocks. At the
specification's clocks, while apb_rst_n is high, an access phase ends within
16 apb_clk cycles, also across a core reset and after an APB reset. At other
clocks an access phase ends within 8 apb_clk cycles plus 8 core_clk cycles,
and within twice that for the first transfer after an APB reset, because the
request that the reset cut is finished first.

A transfer that completes with apb_pslverr high has no effect and reads zero.
A read that completes without it returns the value that the register holds
just before the core_clk edge at which the core side executed it.

Resets
------

Each domain can be reset alone, at any time, by its own reset port. Hold a
reset low across at least two rising edges of its clock, with the clock
running, to be sure that the domain sees it.

The domain's synchronized reset is asserted at the second rising edge of its
clock after the reset port falls, or at the third when the fall comes too
close to an edge to be sampled there. A core reset that is seen holds the core
domain in reset for at least six core_clk edges, however short the pulse, and
has the full effect of a reset. A pulse across a single edge may be missed,
and then has no effect at all. From the next edge until the domain
leaves reset, none of op_ready, cmd_ready, res_valid, cmd_done and apb_pready
is high, so no transfer completes. A transfer that completes at one of the
edges before is discarded with the rest of the traffic. Once the domain
and the partitions have left reset, the ports follow the rules above again,
and an offer that is still standing is a new transfer.

=============================  =============================  ====================
Item                           Core reset alone               APB reset alone
=============================  =============================  ====================
accepted and queued commands,  discarded, with no cmd_done    unaffected
accepted operand beats
result beats not yet           discarded. A tile cut short    unaffected
transferred                    has no res_last
tile written flags             cleared, so both tiles read    unaffected
                               as zero
codebook contents              unknown                        unaffected
CTRL                           reset values, so cmd_ready     unaffected
                               stays low until you set
                               enable
APB transfer in progress       completes normally if its      cut, see below
                               request reached the core side
                               before or after the reset,
                               and with PSLVERR and no
                               effect if it arrived during
                               the reset
=============================  =============================  ====================

After a core reset, the operand stream restarts with the first beat of the
first command accepted after the reset. You must drop any beat that belongs to
a command accepted before it, and any result beat and cmd_done that you still
expected.

A transfer that starts while the APB side sees the core domain in reset
completes with PSLVERR by its second access cycle, or by its fourth when it is
the first transfer after an APB reset, and has no effect. The APB side sees
the reset late, or not at all when it is short, so the core side also answers
every request that reaches it during its reset with PSLVERR and does not
execute it. From 8 core_clk cycles plus 3 apb_clk cycles after core_rst_n
rises (8 apb_clk cycles at the specification's clocks), transfers are
executed again.

A core reset does not clear the core side's acknowledge or its answer. The
request and acknowledge handshake therefore runs on through the reset, and a
request is executed at most once. A write that completed without PSLVERR took
effect, even where the reset has since returned CTRL to its reset value.

An APB reset cuts any transfer in progress, and apb_pready stays low during
the reset. A write cut this way takes effect completely or not at all. Read
CTRL back to see which, since it holds the old value or the new one and
nothing else. A request that had already crossed to the core side before the
reset is finished there after it, with its answer discarded, so the first
transfer after an APB reset can wait longer for apb_pready. This holds at any
ratio of the two clock frequencies and for an APB reset of any length.
