Microarchitecture
=================

This chapter fixes the boundary between the top and the partition, the
pipeline timing on both sides of it, and the module names. Edges are counted
on core_clk. "Edge N" is the rising edge at which a register captures a value,
and a value "in register R at edge N" is visible on R's output during the
cycle after edge N.

The build parameters live in ``rtl/mpe_params.vh``, which both levels include:

============================  =======  ==========================================
Macro                         Value    Meaning
============================  =======  ==========================================
``MPE_LANES``                 4        lanes per partition (2 to 4)
``MPE_LANE_WRITE_EDGE``       4        edges from the partition input register
                                       to the accumulator write (4, or 5 if the
                                       lane needs one more stage)
============================  =======  ==========================================

Modules
-------

=======================  =========  ===============================================
Module                   Level      Contents
=======================  =========  ===============================================
``mpe_top``              top        units below, eight ``mpe_partition`` named
                                    ``u_partition_0`` to ``u_partition_7``
``mpe_ingress``          top        index, codebook and activation beat
                                    registers, index crossbar, index and
                                    codebook serializer, row counter and
                                    activation broadcast
``mpe_sequencer``        top        command decode, ACC queue, port ready
                                    registers, step and beat counters, drain
                                    control, tile flags, configuration
                                    registers (core side)
``mpe_apb_slave``        top        APB slave and the four-phase crossing
``mpe_drain``            top        result gathering and credit buffer
``mpe_reset_sync``       both       reset synchronizer of plain flops
``mpe_sync_bit``         top        two-flop level synchronizer
``mpe_clock_gate``       both       ICGx1_ASAP7_75t_R with test enable and reset
                                    override (ICGx5_ASAP7_75t_L in the top's
                                    layout)
``mpe_partition``        partition  units below
``mpe_codebook``         partition  codebook SRAM wrapper, load buffer, shadow
                                    and active weight registers
``mpe_codebook_ram``     partition  wrapper around ``fakeram7_64x256``
``mpe_lane``             partition  dot product and accumulation datapath
``mpe_acc_ram``          partition  wrapper around ``fakeregfile_64x64``
``mpe_drain_reader``     partition  drain counters, read requests and output
                                    register
=======================  =========  ===============================================

Instance names inside the partition: ``u_codebook``, ``u_lane_0`` to
``u_lane_3``, ``u_acc_t0_p0`` (tile 0, lanes 0 and 1), ``u_acc_t0_p1`` (tile 0,
lanes 2 and 3), ``u_acc_t1_p0``, ``u_acc_t1_p1``, ``u_drain_reader``. The macro
instance inside each RAM wrapper is ``u_macro``. The units that exist only for
larger LANES stand in generate blocks, so their full names are
``pair_1.u_lane_2``, ``pair_1.u_acc_t0_p1``, ``pair_1.u_acc_t1_p1`` and
``lane_3.u_lane_3``. Layout scripts find them by pattern.

Partition ports
---------------

Every input is captured by a register in the partition at the edge after the
top register that drives it, and every output comes from a partition register.

====================  =====  ======  ==============================================
Port                  Width  Dir     Meaning
====================  =====  ======  ==============================================
``core_clk``          1      in      core clock
``core_rst_n``        1      in      synchronous reset from a top register,
                                     active low, registered again inside
``act_valid``         1      in      an activation row is on the bus
``act_row``           5      in      row number i (0 to 31)
``act_data``          32     in      A[i][0] in bits 15:0, A[i][1] in bits 31:16
``act_start``         1      in      first row of a step: the shadow weights
                                     become active for this row
``act_zero``          1      in      overwrite: the accumulator term is absent
``act_tile``          1      in      tile that the row accumulates into
``idx_ctl``           3      in      index bus command, see below
``idx_data``          16     in      index bus data
``drain_req``         3      in      bit 0 read, bit 1 tile, bit 2 zero
``drain_valid``       1      out     ``drain_data`` holds a word
``drain_data``        32     out     one accumulator word
``cfg_format``        1      in      0 FP16, 1 INT8 (static while busy)
``cfg_index_width``   1      in      0 four-bit, 1 two-bit indices (static)
``scan_en``           1      in      scan enable
``scan_in``           4      in      chain inputs
``scan_out``          4      out     chain outputs (tied low in RTL)
====================  =====  ======  ==============================================

Index bus
~~~~~~~~~

The index bus carries one command a cycle, in order. A partition executes each
command at the edge after it captures it.

=======  ============  ===============================================================
Code     Name          Data and action
=======  ============  ===============================================================
0        idle          none
1        index low     four-bit: lanes 0 and 1, index of W[k] for lane l in bits
                       4(2l+k)+3:4(2l+k). Two-bit: every lane, bits 2(2l+k)+1:2(2l+k)
2        index high    four-bit only: lanes 2 and 3, lane l in bits
                       4(2(l-2)+k)+3:4(2(l-2)+k). Not sent when LANES is 2 or the
                       index width is two bits
3        read          bits 5:0 codebook number. The SRAM is read at the next edge
                       and each lane's two weights, picked by the indices received
                       before, enter the shadow register one edge later
4        load address  bits 5:0 codebook address for the words that follow
5        load data     16-bit chunk. Chunk c (0 to 15, counted in the partition)
                       is entry c. With chunk 15 the word is written at the load
                       address, which then increments (modulo 64)
=======  ============  ===============================================================

Timing of a read: the top puts code 3 into its index bus register at edge S,
the partition captures it at S+1, the SRAM is clocked at S+2 and the shadow
register captures the weights at S+3. The top treats the weights as present
from edge S+3 on. The SRAM is driven from the partition's index register, so a
write (chunk 15) and a read can never meet in one cycle.

Activation bus and lane pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row that the top puts into its broadcast register at edge B is captured by
the partition input register at B+1. In the lane:

=========  ======================================================================
Edge       Action
=========  ======================================================================
B+1        partition input register (row, data, start, zero, tile)
B+2        accumulator macro read of the row (address from the input register);
           product register. When start is set, the products use the shadow
           weights and the active register loads them at this edge
B+3        product sum register; accumulator read data captured (forced to the
           overwrite value when zero is set)
B+4        aligned sum register
B+5        result register, only when W is 5
B+1+W      accumulator macro write of the row, W = ``MPE_LANE_WRITE_EDGE``
=========  ======================================================================

Lanes 0 and 1 write their two 32-bit results together into bits 31:0 and 63:32
of the pair's macro, and lanes 2 and 3 likewise. Rows use addresses 0 to 31
(address bit 5 is 0).

Drain request
~~~~~~~~~~~~~

The sequencer sends ``drain_req`` with bit 0 set once for each word of a
drain, 32 x LANES words a tile, in the order row 0 lane 0, row 0 lane 1, ...,
row 31 lane LANES-1. The partition counts the words itself, with counters
that reset with the core reset and wrap after the last word of a tile. Bit 2
(zero) is set for a tile whose written-since-reset flag is clear, and the
partition then sends zeros without reading the macro.

==========  ====================================================================
Edge        Action
==========  ====================================================================
D           top drain request register
D+1         partition request register
D+2         macro read for the lane 0 and 2 words. The lane 1 and 3 words
            come from the same read one edge later, because the macro keeps
            its read data until its next read
D+3         partition output register: ``drain_valid`` and ``drain_data``
D+4         top drain input register (all eight partitions together: one beat)
D+5         result register, which drives ``res_data``. With the buffer
            empty, the beat enters it directly
D+6         first possible transfer
==========  ====================================================================

Top timing
----------

Operand latency, counted from the edge T that accepts a step's last activation
beat: rows issue into the broadcast register at T+1 to T+8, the partition
captures row 31 at T+9 and writes it at T+9+W (T+13 for W = 4). ``cmd_done``
is set at edge T+8+W, so it is high in the cycle that ends with the write.

Drain latency, counted from the edge A that accepts a DRAIN: the first drain
request is in the top register at A+1, and the first beat can transfer at A+7.

Reset
-----

The top's synchronized core reset drives a top register per partition, which
drives the partition port ``core_rst_n``. The partition registers it once more
and resets every register from that copy, so the partition leaves reset two
edges after the top's synchronized reset is released. The top keeps
``op_ready``, ``cmd_ready``, ``res_valid`` and ``cmd_done`` low until then.

Core clock trunk
----------------

core_clk reaches the partitions through a trunk that the layout builds before
the clock tree. The tree builder then builds only the top's own leaf trees
below the trunk's taps. The trunk has three stages of BUFx12f_ASAP7_75t_L,
fixed in place, and every partition clock pin sees the same buffers and the
same lengths of wire.

=================  ===========================  ==========================================
Stage              Place (um)                   Drives
=================  ===========================  ==========================================
port buffer        x = 250, south edge          the rise, 114.5 um on M7 up the centre
                                                channel
centre buffers     x = 250, spine centre        one half of the spine each, 114 um on M6
branch buffers     x = 134.8 and 365.2, spine   one arm each, 57 um on M6 to a column,
                                                then 6 um on M7 to each of its two pins
=================  ===========================  ==========================================

The spine's centre line is at y = 115.9 um, midway between the clock pins of
the north and south partitions. The trunk's nets have a non-default rule of
double spacing on M6 and M7, and clock nets that reach no register are routed
on M6 and M7. The width stays the default, because the kit's width table
allows no M6 or M7 wire between 0.032 and 0.16 um, and the router writes a
wider rule as taper.

Repeater spacing
~~~~~~~~~~~~~~~~

The extracted trunk wire has r = 15.1 ohm/um (vias included) and c = 0.146
fF/um on M6 at double spacing. At SS with a 25 ps input slew, the Liberty
tables give BUFx12f_ASAP7_75t_L an intrinsic delay t0 = 19.8 ps and a drive
resistance Rd = 0.46 kohm (29.0 ps at 20 fF, 38.2 ps at 40 fF), with an input
capacitance Cin = 2.26 fF. A stage of length L then takes

  t(L) = t0 + Rd (c L + Cin) + 0.38 r c L^2 + 0.69 r L Cin

and the delay per micron is least at

  L = sqrt((t0 + Rd Cin) / (0.38 r c)) = sqrt(20.8 ps / 0.00084 ps/um^2) = 158 um,

where a stage takes 56 ps, or 0.35 ps/um. Every segment of the trunk is
shorter than that, so the buffers stand only where the floorplan puts them
anyway: at the port, at the centre and at the branch points. A repeater inside
a segment would add about 20 ps of intrinsic delay to save less than 10 ps of
wire.

Trunk delay
~~~~~~~~~~~

The same model gives the trunk's delay at SS stage by stage. The measured
figures are the midpoint arrivals of run ``top_trunk_1`` on its sign-off
parasitics.

=========================================  =============  ==========  ==========
Step                                       Load (fF)      Model (ps)  Measured
=========================================  =============  ==========  ==========
port driver of the constraints                                        4.6
port buffer                                19.2           28.6        22.8
rise, 114.5 um                                            14.8        14.9
centre buffer                              24.5           31.1        28.6
half spine, 114 um                                        20.7        20.9
branch buffer                              28.9           33.1        32.5
arm and stub, 63 um, two 9.5 fF pins                      15.2        16.6 to 18.2
partition clock pin                                       148.1       139.1 to 142.5
=========================================  =============  ==========  ==========

The pins differ by 3.4 ps, mostly because the west half of the spine is 3 um
longer than the east. Inside the partition the registers arrive 185.1 ps after
the pin at SS, so the total insertion delay is about 326 ps by the views and
336 ps by flat timing, against 442.6 ps with the tree of release 1.0.

Taps for the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch point also drives two chains towards the top's registers of its
half (split at x = 250). Two BUFx4_ASAP7_75t_L lead to the middle of the
ungated registers, and two BUFx12f_ASAP7_75t_L lead to the clock gates. The
gates are sized up to ICGx5_ASAP7_75t_L, so that the tree of 257 registers
behind each gate needs fewer levels. The tree builder builds the trees below
the two register taps, the two gate taps and the nine gates. It does not
balance one of these trees against another, so after the tree the layout
measures each group's mean register arrival at SS by the placement estimate,
and delays each group that arrives more than 10 ps before the partitions' mean
register arrival by whole buffers ahead of it (BUFx4_ASAP7_75t_L while the gap
is over 30 ps, BUFx12f_ASAP7_75t_L below). In run ``top_trunk_1`` this added
26 buffers to ten of the eleven groups.

===========================================  ==========  ==========
Offset of each partition's registers          SS          FF
against the top's (ps, run ``top_trunk_1``)
===========================================  ==========  ==========
clock report, from the partition view         -10.5 to    -6.3 to
                                              -13.9       -9.6
flat timing, func and shift                   +0.4 to     -1.3 to
                                              -3.6        -5.0
===========================================  ==========  ==========

The clock report measures the partition from a clock pin without a driver,
whereas flat timing drives the pin through the arm, so flat timing places the
partition's registers about 10 ps later. Both checks fail a copy that is more
than 20 ps from the top's registers.

Metal revision 1
----------------

Release 1.2 changes two functions of the top, both in ``mpe_sequencer``, and
the layout builds them from spare cells of the west strip and the spine in
the metal layers of the ECO top. The RTL change is the patch in ``eco/``,
which the build applies to a copy of ``rtl/``. Nothing else in the RTL, the
partitions or the clock and scan structure changes.

CTRL write while busy
~~~~~~~~~~~~~~~~~~~~~

A CTRL write keeps the format and index width when bits 1 and 2 of the
request's write data equal ``ctrl_format`` and ``ctrl_index_width``. The
patch names that condition ``ctrl_keeps_format`` and adds it to two existing
functions:

======================  =====================================================
Signal                  Release 1.2
======================  =====================================================
``ctrl_write``          a CTRL write that is executed while the engine is
                        idle, or while it is busy with ``ctrl_keeps_format``
                        set
``reg_error``           an unmapped address, or a CTRL write while busy with
                        ``ctrl_keeps_format`` clear
======================  =====================================================

In the layout each comparison is an XOR function of a write data bit and a
CTRL bit, built from an AOI22 or OAI22 and inverters because the kit update
bans XOR and XNOR cells, and a NOR of the two results gives
``ctrl_keeps_format``. The CTRL write enable and the core side's error each
take it as a new term. No other logic needs a change. ``engine_busy``
already covers the ACC queue, the rows not yet written, the drain and its
credits and the ingress, and ``cmd_ready``'s next state already reads
``ctrl_enable_next``. A write that clears enable therefore lowers cmd_ready
from the next edge, while a command accepted at the write's own edge is
queued as before. The partitions see ``cfg_format`` and ``cfg_index_width``
only from the CTRL registers, which still cannot change while the engine is
busy.

Revision in ID
~~~~~~~~~~~~~~

ID's value becomes ``32'h4D50_0100 + LANES``. Read data reaches the APB port
through the core side's answer register (``core_read_data`` in
``mpe_apb_slave``) and the APB side's response register. The top's synthesis
keeps every register, so bit 8 of both already exists in release 1.1, the
core side's loaded with zero, and ``apb_prdata[8]`` already has its timing
arcs. The revision field is a new term in the load of the core side's bit
8, the same term that loads the ID's other one bits (an ID read with the core
out of reset). Bit 8 then behaves exactly like those bits through core resets,
APB resets and cut transfers. No spare flop, clock pin, scan chain or
crossing changes.

Layout and timing
~~~~~~~~~~~~~~~~~

The cells that the change needs are confirmed by reading the synthesized
netlist of the patched RTL, and they are taken from the spare groups of the
west strip and the spine within reach of the sequencer's CTRL registers and
of the answer register. The new core_clk paths run from the request's data
and from CTRL's format and index width through the busy rule to the CTRL
write enable, ``cmd_ready``'s next state and the core side's error. They
pass through xp33 and xp5 spares whose groups stand about 40 um apart. They
are therefore timed at SS under the kit update's extraction before any
routing is committed, and closed with spare cells only (a BUFx4 or a pair of
INVx2 for a long wire), at SS and FF in func and shift.
