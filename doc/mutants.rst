Surviving mutants
=================

The sign-off mutant check (mpe_top and mpe_partition at commit be4797e, and
again at 652359e in signoff_closing, default seed) leaves four mutants that
no testbench run catches: top #20 and partition #6, #95 and #107. No test can
catch them, because none of them changes a port of the top or of the
partition for any input sequence that :doc:`interface` allows. The arguments
below show this for each one from a property of the RTL that holds from
reset. Top #8 is caught by +test=specials. Top #103, drawn in the APB
crossing's new code, is caught by +test=apb_reset.

The numbers are those of the sign-off draw, which follows the text of each
expression, so an edit of the RTL can renumber them. Each mutant is therefore
also given by its place. The partition mutants are drawn in ``u_partition_0``,
where the testbench exercises the partition inside the top.

.. list-table::
   :header-rows: 1
   :widths: 10 30 18 42

   * - Mutant
     - Place
     - Change
     - Answer
   * - top #8
     - ``mpe_lane_zero_count.v`` line 32, ``found[9]`` of
       ``u_partition_7.pair_1.u_lane_2.u_acc_trailing``
     - inverted
     - caught by +test=specials, which reports result beat 1042 (drain 8,
       row 4, lane 2) and five more beats against the model
   * - top #20
     - ``mpe_ingress.v`` line 238, ``row == 3'd0`` in ``start_issue``
     - ``row[1]`` stuck at 0
     - argued: the extra step start in row 2 finds the shadow weights
       unchanged
   * - partition #6
     - ``mpe_partition.v`` line 88, reset value of ``write_line``
     - bit 1 set
     - argued: the extra write after reset lands in tile 1, which is not
       read before it is overwritten
   * - partition #95
     - ``mpe_partition.v`` line 146, read enable of ``u_acc_t0_p0``,
       ``row_tile[0] | drain_read[0]``
     - ``drain_read[0]`` stuck at 1
     - argued: every extra read that a register loads returns the word
       that the design holds
   * - partition #107
     - ``mpe_codebook.v`` line 124, ``take_index`` of weight slot 7,
       ``index_low & (index_width | !HIGH)``
     - ``index_width`` stuck at 1
     - argued: with four-bit indices, index high always follows index low
       and rewrites the slot before any shadow load

Each argument compares the mutant with the design from the same reset state. A
port can differ only after the mutated expression takes a different value in
some cycle and that value reaches a register or macro that the port depends on.
It is therefore enough to show that, in the reachable states of the unmutated
design, no such value reaches a port before it is overwritten. The arguments
assume that scan_en stays 0, as :doc:`interface` requires, and that the core
domain has been reset once after power-up, before which the ports have no
defined state. They depend on no timing of op_valid, cmd_valid or res_ready. A
core reset returns the mutant and the design to the same state, except where
stated for #6. Cycles are counted as in :doc:`microarchitecture`, so a register
loaded at edge N holds the value in cycle N.

Top #20: extra step start
-------------------------

In ``mpe_ingress``, ``start_issue`` marks row 0 of the first activation beat
of a step. With ``row[1]`` stuck at 0 it is also high in the cycle that issues
row 2 of that beat. Let C be a cycle with ``start_issue`` high in the design.
Rows follow at one a cycle, and the next beat is taken no earlier than the
edge after row 7, so the extra start is in cycle C+2. A core reset before
then clears ``rows_active``, and there is no extra start. ``start_issue``
drives only two registers:

* In the sequencer, ``shadow_full`` in cycle C+2 equals ``read_issue`` in
  cycle C or C+1 (``mpe_sequencer.v`` line 149). The extra start clears it
  early only if a read code went out in one of those cycles.
* Through ``broadcast_start`` it reaches every partition as ``step_start`` in
  cycle C+4 instead of only C+2. The lanes then take the shadow weights for
  row 2 and the active register reloads them. This differs from the design
  only if the shadow register loaded a new word at edge C+3 or C+4. The shadow
  register loads four edges after the read code leaves the serializer
  (``code`` to the top's index bus register, the partition index register,
  the SRAM and the shadow register), so that needs a read code in cycle C-1
  or C.

The mutant therefore shows only if a read code goes out in cycles C-1 to C+1.
In the design, no read code goes out from cycle C-3 to C+2 of any step start,
which follows by induction over the steps:

#. A read code comes only from an index event, which is an accepted index beat
   or ``upper_start``. The event puts index low into the serializer in the
   next cycle, and the read code follows one cycle later with two-bit indices
   or two cycles later with four-bit indices. ``serial_free`` is low while a
   code other than the last is still to go out, so nothing can cut the
   sequence (``mpe_ingress.v`` lines 82 to 94 and 121 to 125). Every step has
   exactly one index event: its own index beat with four-bit indices, and with
   two-bit indices the pair's beat for the first step or a lone last step and
   ``upper_start`` for the second.
#. The index event of step s+1 comes after C. An index beat needs
   ``expect_index``, which rises only when the last activation beat of a step
   or of the command is accepted (lines 284 and 297), at least 8 edges after
   beat 0 of step s. ``upper_start`` needs ``shadow_full`` low and the
   serializer idle (line 146). The serializer is busy from the pair's index
   beat to the read of step s, and ``shadow_full`` is high from that read
   until the start C clears it. The first such event is therefore in cycle
   C+1, and its read code in cycle C+3.
#. The read of step s is at least four cycles before its start C. Beat 0 is
   accepted at edge C only after ``weights_present_next`` in cycle C-2
   (lines 149 to 151 and 200). That needs ``read_wait`` at 0, so there is no
   read code in cycles C-3 and C-2. It also needs ``shadow_full``, which the
   start of step s-1 cleared and which, by item 2 for step s-1, only the read
   of step s can have set again.

The testbench reaches both bounds, a read code 4 cycles before a start and 3
cycles after it in two-bit pairs. The mutant would need a distance of 1 or
less.

Partition #6: reset value of the write line
-------------------------------------------

``write_line`` carries the tile bits of each row from the partition input
register to the accumulator write. With bit 1 of its reset value set, the bit
reaches ``write_tile[1]`` in cycle P+2, where P is the first cycle in which
the partition is out of reset. Both tile 1 macros then write the lanes'
current results into one row at edge P+3, once after every reset. While the
partition is in reset, the same bit also selects tile 1 as the lanes'
accumulator input. Whatever the lanes hold then can reach only that write.

The write lands in tile 1, and every core reset clears the written flags at
the top. No port can show a tile 1 word written before the first ACC into tile
1 since reset:

* While the flag is clear, a DRAIN sets the zero bit of ``drain_req``, and the
  partition reads no macro and sends zeros (``mpe_drain_reader.v`` lines 58
  and 140).
* The first ACC into the tile sets the flag and overwrites in its first step.
  The lane replaces the word read from the macro with the overwrite value
  (``mpe_lane.v`` line 193), and every row is written before a later step or
  a DRAIN reads it (:doc:`specification`, section Accumulator loop, and the
  DRAIN ordering rule of :doc:`interface`).
* The extra write comes before any row of an ACC. The top's ports open in
  cycle P (``core_active`` and the partition's registered reset both follow
  ``partition_reset_n`` by one edge). An ACC needs a command, an index beat,
  the index codes, the read and the activation beat before its first row
  enters the partition input register, no earlier than edge P+10.

The partition's own ports are unchanged as well, since its drain words come
only from these reads.

Partition #95: tile 0 macro read in every cycle
-----------------------------------------------

The read enable of ``u_acc_t0_p0`` (tile 0, lanes 0 and 1) stuck at 1 makes
the macro read in every cycle, at ``tile0_read_row``. That is the row in the
partition input register when it holds a tile 0 row, and otherwise the drain
reader's row counter. Wherever the design reads, the mutant reads the same row
at the same edge. The extra reads change only the macro's output, which two
registers load:

* A lane loads it at the edge after the read of its own row (``sum_clk`` is
  enabled by a valid row only), where the design reads the same row.
* The drain reader's output register loads only with a valid word. For a
  lane 0 word of tile 0, the design reads at the same edge. For a lane 1
  word, the design reuses the lane 0 read, but the mutant gives the read at
  the edge that ends the lane 1 request cycle. The row counter advances only
  after lane 3, so that read addresses the same row, unless a tile 0 row
  stands in the input register in that cycle. It returns the same word unless
  the row was written since the lane 0 read.

Neither case can arise. A DRAIN of tile 0 is accepted no earlier than the
edge that writes the last row of every earlier ACC into tile 0, and the first
activation beat of a later ACC into tile 0 is held until the drain has issued
its last read (``mpe_sequencer.v`` lines 190 and 199 to 200). If that read
leaves the sequencer in cycle L, the later ACC's first row enters the
partition input register no earlier than cycle L+4. Every lane 1 request of
the drain is in the partition's request register by cycle L, two requests
before the last one in cycle L+2. A drain of an unwritten tile reads no macro.

Partition #107: slot 7 loads index low
--------------------------------------

Slot 7 holds W[1] of lane 3, so it normally loads its index only from index
high with four-bit indices. With ``index_width`` stuck at 1 in its
``take_index``, it also loads bits 15:12 of index low. With two-bit indices
the expression is unchanged. The index register is used only when the shadow
register loads, in the cycle after a read command (``read_done``,
``mpe_codebook.v`` lines 84 to 92 and 140 to 145).

With four-bit indices, the partition receives index high in the cycle after
every index low, which loads slot 7 with the same value in the mutant and the
design. Slot 7 therefore differs only in the cycle after index low, and a
shadow load in that cycle would need a read command in the cycle that carries
index low. Index high always follows because:

* The serializer sends index high after index low whenever the top's index
  width is four bits and LANES is above 2. An index beat, ``upper_start`` or
  a LOAD beat could cut the sequence, but none can come in the cycle with
  index low: ``serial_idle`` is low, and the ready registers were decided in
  the cycle of the event that started index low, with ``op_accept`` or
  ``upper_start`` high (``mpe_sequencer.v`` lines 205 and 206,
  ``mpe_ingress.v`` line 125).
* Index codes go to every partition. The partition takes the index width one
  edge later than the serializer does, and CTRL cannot change in between,
  because a CTRL write fails while the serializer is busy.
* A core reset can cut the sequence or clear the index width, but from then
  on the top sends only idle, and the partition is reset two edges later,
  which clears the index registers before any read command arrives.

Metal revision 1
----------------

With the bench of commit e09cbd8, the sign-off mutant check catches 29 of 30
mutants over all modules and 20 of 20 in control logic, both on ``rtl/``
(``signoff run signoff/mpe_top.toml --only mutants``) and on the patched copy
of metal revision 1 (``signoff run signoff/mpe_top_rev1.toml --only
mutants``). The survivor is top #20 in both, argued above.

The draw holds no mutant in the terms that the revision changes:
ctrl_keeps_format, ctrl_write, the busy term of reg_error and ID_VALUE, at
lines 56, 178, 179 and 182 of the patched ``mpe_sequencer.v``. These terms
get hand mutants instead. ``scripts/rev1_hand_mutants.py`` makes each one as a
single text change in its own copy of the patched RTL under
``build/rev1_hand_mutants``, builds the bench on that copy and runs
+test=ctrl_busy +revision=1. The unchanged copy must pass and every mutant must
fail, or the script exits 1. It did exit 1 on a trial mutant that swaps the
two terms of ctrl_keeps_format, which changes nothing.

``python3 scripts/rev1_hand_mutants.py --jobs 6`` at commit e430b2f caught
all 16 in 18 minutes:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Mutant
     - Change
     - First error of +test=ctrl_busy +revision=1
   * - keeps_no_format
     - ctrl_keeps_format ignores format
     - a format change while an ACC is queued completes without PSLVERR
   * - keeps_no_width
     - ctrl_keeps_format ignores index width
     - an index width change while an ACC is queued completes without
       PSLVERR
   * - keeps_format_inverted
     - format term of ctrl_keeps_format inverted
     - clearing enable in the stream of ACCs and DRAINs gives PSLVERR
   * - keeps_width_inverted
     - index width term of ctrl_keeps_format inverted
     - as keeps_format_inverted
   * - keeps_enable_bit
     - format term compares write data bit 0 with the format
     - as keeps_format_inverted
   * - keeps_stuck_0
     - ctrl_keeps_format stuck at 0
     - as keeps_format_inverted
   * - keeps_stuck_1
     - ctrl_keeps_format stuck at 1
     - as keeps_no_format
   * - write_busy_only
     - ctrl_write loses its ctrl_keeps_format term
     - clearing enable in the stream completes, but CTRL still reads 3
   * - write_ignores_busy
     - ctrl_write loses its busy term
     - the refused format change takes effect, so the next write of the
       current value gives PSLVERR
   * - write_and
     - ctrl_write needs an idle engine and the same format and index width
     - the first CTRL write, on the idle engine, leaves CTRL at 0
   * - error_busy_only
     - busy term of reg_error loses ctrl_keeps_format
     - as keeps_format_inverted
   * - error_not_busy
     - busy term of reg_error loses engine_busy
     - an index width change on the idle engine gives PSLVERR but takes
       effect
   * - error_keeps_inverted
     - busy term of reg_error takes ctrl_keeps_format uninverted
     - as keeps_format_inverted
   * - error_no_busy_term
     - reg_error loses its busy term
     - as keeps_no_format
   * - id_revision_0
     - revision field of ID_VALUE 0
     - ID reads 0x4D50_0004
   * - id_revision_2
     - revision field of ID_VALUE 2
     - ID reads 0x4D50_0204
