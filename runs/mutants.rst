Mutants at both levels
======================

The first whole runs caught 26 of 30 mutants at the partition and 22 to 25 of 30 at the top, where 85%
is needed. Each survivor was worked through against the interface note, and the benches were
sharpened where a port shows the fault. The design was not changed for any of them.

A second pass took up every survivor that had been set down as equivalent by reasoning alone. A
survivor now counts as answered only by a run that catches it or by the sign-off command's own
proof. Three of the partition's survivors are now caught by sharper checks, and one of the three had
been judged equivalent wrongly. The rest are listed below with their argument and stay counted as
survivors, because the command's proof did not decide any of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and draw
     - first runs
     - before the second pass
     - after the second pass
   * - ``merge_core``, all modules (30)
     - 26
     - 27
     - 29
   * - ``merge_core``, control logic (20)
     - 17
     - 18
     - 19
   * - ``neuse_mrg``, all modules (30)
     - 25
     - 27
     - 27
   * - ``neuse_mrg``, control logic (20)
     - 16
     - 18
     - 18

Hung runs count as caught. After the first pass the coverage was 100% of lines and 99.5% of branches
at the partition and 99.8% and 99.4% at the top. The partition's coverage after the second pass is
unchanged (923 of 923 lines, 365 of 367 branches). The top's coverage was not run again.

The figures of the second pass come from ``signoff run signoff/merge_core.toml --only mutants -j 4``
and the same for ``signoff/neuse_mrg.toml``, each with its own ``--out`` folder outside the
checkout. The partition ran once on the benches as committed (362 s) and once after the changes
below (368 s). The top ran once (1276 s). Its bench had by then only the new unlisted
``+test=run_map`` and a reordered address check that matters only below 16 ways, so its figures
stand before and after. The partition's run after the changes ends::

   PASS  mutants      2 of 2 items passed, 368 s
           note: survivor 0 (all): rtl/core/run_parser.sv:261: '!look_end' stuck at 1 in 'load && !look_end', in the logic of g_way[5].u_parser.look_valid
           note: survivor 104 (control): rtl/core/loser_tree.sv:189: u_reset_sync.reset stuck at 1 as the condition of 'if (reset) begin', in the logic of u_tree.tie_wait

New checks of the second pass
-----------------------------

- Survivor 14 of the partition, ``dst_valid`` of the status crossing inverted. It had been judged to
  move the status copy one ring cycle later. The crossing's received word has no reset, so the
  inverted strobe also loads the word from before ``rst_n`` into the copy as soon as the ring side
  leaves reset, and ``CORE_STATUS`` shows the old ``DONE`` for four ring cycles where the interface
  asks for the state after reset. ``+test=core_reset`` now ends ten short jobs with a ``rst_n``
  pulse each and reads ``CORE_STATUS`` 3 to 12 ring cycles after the pin rises. Every read must be
  0. The mutant fails at offsets 5 to 8.
- Survivor 17 of the partition, ``kept_valid[2]`` stuck at 1 in one parser. Word 2 of a record is
  needed only when the record starts in the last two bytes of a word, and the parse can run early
  only when that word is not yet written. ``+test=fill_bursts`` adds a job to its trickle of beats
  in which every record after the first is 32 bytes long and starts at byte 22 of a beat, so key
  byte 7 lies in the next beat. Keys share their first seven bytes and interleave across the ways at
  byte 7, so a prefix taken from the stale word sends a record too early.
- Survivor 106 of the partition, an exhausted traveler flagged as a tie at leaves 0 and 1. Right
  after reset an absent way's head shows a prefix of zeros. ``+test=ones_prefix`` now starts with a
  job in which the odd ways are absent and every even way's first key begins with eight zero bytes.
  The mutant hands the tie to the resolver, which lets the exhausted entry climb past way 0, and the
  output breaks at its first record.

Survivors that stay
-------------------

None of these was proved by the command, so each is a survivor. For each we give the argument for
equivalence and the runs that tried to show a difference. The tries at the top ran in the simulator
on the command's own mutated netlist, with a scratch copy of the bench that is not committed.

- Partition 0, ``look_valid`` cleared when an ended way's head is loaded. An ended way is loaded once
  in a job, while the leaves fill or after its last record wins, and an exhausted entry wins only
  when every entry is exhausted, which ends the merge. No later load of the way follows. Every
  listed run, including the new jobs above in which ways end at different times, passes with the
  mutant.
- Partition 104, ``tie_wait`` held at 0. The tie start then repeats while the tie is pending. The
  resolver takes a start only when idle, and the repeated starts load its way registers with the
  same pair, since one node is active until the tie is decided. The tie runs
  (``+test=tier_ties``, ``+test=long_records`` with 249- to 255-byte keys, ``+test=refill_tie``)
  keep the resolver busy for long stretches and pass with the mutant.
- Top 7, the write clock of one bank inverted. The write lands half a cycle early. It shows only if
  a read meets the word in the cycle it is written, and reads target only words already counted, as
  an assertion in the RTL checks. The command cuts the macro out of its proof, so it always finds
  this clock pin changed.
- Top 12, bit 15 of the resident's start offset stuck at 0 in the tie resolver. The resolver uses
  start bits 9 to 0 only, for the bank address and the byte offset, and carries move upward. A job
  of four runs in core 0 whose tying records start 35 KB into their runs passes with the mutant.
- Top 26, one bit of the reset value of one parser's ``look_start``. The field reaches the head only
  when an ended way is loaded, and an exhausted head is never pushed and never tied. A job right
  after reset with that way absent and keys of eight zero bytes in the rest of its core passes with
  the mutant.
- Top 99, the parser's bank requests without their active and needed terms. The extra reads load
  words that no parse uses, and they can delay the assembler's reads of the same bank by a cycle. The
  interface leaves that timing free. The top's workload run with the mutant gives 802.0 records per
  kcycle, as without it.
- Top 102, the lost reset of the descriptor store's first load word. ``load_bank`` and
  ``active_bank`` reset to 0 on the same edge, so a load word left over from the cycle before the
  reset names the active memory and writes nothing. A sweep of ``rst_n`` across a descriptor write in
  16 steps of 8 ns, each followed by a job, passes with the mutant.

Not checked
-----------

- A longer proof was tried with ``patience = 6`` in a copy of the partition's configuration. The
  command keeps its proofs at 20 s and 25 s of CPU time whatever the patience, so nothing changed,
  and the run was stopped.
- The ``+test=core_reset`` sweep of the top reads at 4 to 6 ring cycles after ``rst_n`` rises, which
  was chosen from one mutant build. The partition's new sweep covers 3 to 12.
- The partition's twelve runs take 7.7 s together in Verilator. The top's take 40.6 s, and the
  command notes that this slows the gate-level and mutant checks. The top's listed runs did not
  change in this pass.
