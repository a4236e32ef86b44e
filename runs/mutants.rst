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

Second draw at the partition
----------------------------

The check draws its mutants from a seed, and ``--seed 2`` gives another draw of the same sizes. On
the benches above that draw caught 25 of 30 over all modules (83.3%, below the bar) and 18 of 20 in
control logic. We worked each of its seven survivors through against the interface note. Two show
at the ports and are now caught by new jobs in existing runs. The other five change nothing that the
note fixes, as far as we can argue, and stay survivors because the command's proof did not decide
them. The run list is unchanged, and ``+test=workload`` is untouched.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - default, all modules (30)
     - 29
     - 29
   * - default, control logic (20)
     - 19
     - 19
   * - seed 2, all modules (30)
     - 25
     - 27
   * - seed 2, control logic (20)
     - 18
     - 18

Both draws ran after the change as ``signoff run signoff/merge_core.toml --only mutants -j 4`` and
the same with ``--seed 2``, each into its own ``--out`` folder outside the checkout. The default
draw took 386 s and kept the two survivors listed above. The second draw took 478 s and reports::

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

``--only bench`` passes, and the twelve runs now take 9.0 s together in Verilator (7.7 s before).

New checks
~~~~~~~~~~

- Mutant 0, ``end_known`` of way 9 in the fill unit not set by a final write. The assembler then
  neither cuts the word that holds the run's end nor skips the words past it, while the interface
  asks for the missing value bytes of a cut record as zeros. ``+test=run_errors`` now ends with two
  jobs in which every run's length falls inside the value of its last record. On half of the ways
  the value would end within the final beat, which still carries the bytes past the length, and on
  the others it reaches past that beat. The halves swap in the second job. The mutant stalls the
  first job, where way 9 has the longer value. A scratch copy of the bench that ran only the second
  job saw a value byte of 0x66 where 0x00 was expected.
- Mutant 2, an ended traveler flagged as a tie at node 0 of level 2 of the tree. This is survivor
  106 of the default draw one level higher. ``+test=ones_prefix`` now ends with three jobs in which
  blocks of 2, 4 and 8 ways alternate between live runs whose first key begins with eight zero bytes
  and runs whose first record has a key length of 0. Such a run ends at once with a zero prefix, so
  its entry meets a live zero prefix at levels 1, 2 and 3. The mutant sends the pair to the
  resolver, which orders the ended entry first, and the output breaks at its first byte.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

None of these was proved by the command. Each was tried by all twelve runs of the second draw.

- 7, bit 11 of the resident key's start offset inverted on the resident key bus. The resolver takes
  bank addresses from start bits 9 to 3, after adding 3 and the chunk step, whose carries move
  upward, and byte offsets from bits 2 to 0. Bit 11 reaches only an unused high bit of the word
  index. The tie runs (``+test=tier_ties``, ``+test=long_records``, ``+test=refill_tie``) pass. This
  is the argument of top survivor 12.
- 11, the ``clk`` side's synchronizer of the ring reset in the core registers held at 0. The source
  side of the status crossing is then cleared only by the crossing's own synchronizer of the
  destination reset, which rises about one ring cycle later. In that window the source can load a
  new word and toggle its request, but the destination is in reset before the toggle reaches it,
  and the request is cleared before that reset ends. ``+test=ring_reset`` and
  ``+test=both_resets``, which read the status after ring resets in mid-job and across the end of a
  job, pass.
- 27, the clock-gate enable of the resolver's side registers held on. The registers then reload in
  every cycle from the winner-field and resident registers, which load only on a push or on the
  resolver's own field request. Neither happens between the field phase and the decision, because
  pushes happen only while the tree loads. A scratch copy of the bench compared the reloaded values
  with the held ones in every cycle of the compare states over the twelve runs (about 300,000
  cycles) and found a difference only at time 0, before the reset had acted.
- 93, ``write_valid[0]`` left out of ``landing_empty``. ``job_done`` could then come a cycle early
  while the last word of a beat is in the write stage and every slot is free. At the end of a merge
  every way has ended, so a beat writes only if its first word was written before its way ended,
  and the last ended head still has to load, climb the tree and leave the assembler before that
  state is reached. The same scratch copy never saw the assembler waiting for empty slots with a
  write in tier 0's stage. ``+test=run_errors`` and ``+test=fill_bursts``, with beats still in
  flight for ended ways, pass.
- 104, an absent way 2 whose parser is made active at the job start. Beats for an absent way are
  taken and dropped, so its bank gets no write, its parser never finds a written word to read and
  nothing is parsed. Every run with absent ways passes, among them the zero-prefix jobs of
  ``+test=ones_prefix``.

``make bench`` ran both benches in both simulators and passed, and ``make bench-ways8`` ran the
benches at eight ways after the change and passed (25 runs). The ECO patch of the benches still applies without fuzz, with its later hunks
for the core's bench at an offset, and ``make bench-eco`` and ``make test-bench-eco-unknown`` pass.

Other draws
~~~~~~~~~~~

A third draw at the partition and two more at the top were run to see how much the figures depend on
the draw. At first their survivors were not worked through.

.. list-table::
   :header-rows: 1

   * - level and draw
     - all modules (30)
     - control logic (20)
     - run
   * - ``merge_core``, seed 3, benches before and after the change above
     - 27
     - 17
     - 376 s, 380 s
   * - ``neuse_mrg``, seed 2
     - 26
     - 18
     - 1,304 s
   * - ``neuse_mrg``, seed 3
     - 28
     - 17
     - 1,406 s

Every one of these passes both bars. Their survivors, which the sections *Third draw at the
partition* and *The top bench's register decode and the other top draws* below work through:

- ``merge_core``, seed 3: ``fill_closed`` of way 3 not set by a write, bit 21 of the record count
  stuck at 0 on the register read (a count of two million records, beyond any short run), bit 11 of
  one parser's ``look_key_end`` stuck at 0, one parser's ``kept_needed[2]`` stuck at 1 in its bank
  request, a sentinel traveler flagged as a tie at node 2 of level 1, and one parser's
  ``kept_active`` set at every job start.
- ``neuse_mrg``, seed 2: ``port_closed[0]`` of one core's fill unit stuck at 0, bit 14 of one
  parser's ``parse_key_end`` inverted in its subtract, bit 29 of one staging buffer's
  ``last_keep`` stuck at 0, bit 2 of one landing slot's byte count stuck at 1, the status crossing's
  request held clear by its reset synchronizer, and one parser's ``kept_active`` inverted after a
  cut look-ahead.
- ``neuse_mrg``, seed 3: bit 35 of the status crossing's held word stuck at 0, bit 7 of the register
  address stuck at 0 in the decode of ``CORE_RECORDS``, the status crossing's request inverted, one
  landing slot's clock-gate enable without its reset term, and one parser's ``write_fault`` taking
  writes for every way of its tier.

The decode survivor of the third top draw showed a weakness of the benches. An address that holds no
register must read as zero, but this mutant returns the record count at ``CORE_RECORDS`` with bit 7
set (0x82). The top bench still reads unmapped addresses only right after reset, while the count is
still zero, so it cannot see the fault.

The partition bench now sweeps the core's registers in its ``ring_reset`` run. After a job that sent
records, it reads every address from 0x00 to 0xff and expects the job's status and record count,
``WAYS`` in ``CORE_CONFIG``, ``CORE_CTRL`` at 1 after a write of 1 in the ECO revision (0 in the base
revision) and zero everywhere else. Every unmapped address then takes a write of a random value with
bit 0 set, the sweep is repeated, and one more job must run and report its status. The run grows from
68 us to 257 us of simulated time. On a copy of ``core_regs.sv`` in which ``CORE_RECORDS`` also
answers at 0x82, built with Verilator as the sign-off command builds the bench, the run failed::

   BENCH FAIL at 94924000 ps: address 82 after a job reads 1d1, expected 0
   BENCH FAIL at 191804000 ps: address 82 after the unmapped writes reads 1d1, expected 0

On the real RTL the run passes, and so does the ECO revision's ``ring_reset`` run, where the same
copy of the decode also fails. With the sweep in place the partition's default draw still catches
29 of 30 and 19 of 20 (337 s), and its seed 2 draw 27 of 30 and 18 of 20 (339 s). The top draw was
not repeated, because the top bench is unchanged.

The commands were ``signoff run signoff/NAME.toml --only mutants --seed N -j 4``, each into its own
``--out`` folder outside the checkout.

Sign-off on the changed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's whole and release runs of both revisions were repeated on the changed bench (the two
new jobs and the register sweep, commit ``5921985``), on the layouts of route-06 and its ECO stage,
each with ``-j 12``::

   SIGNOFF PASS merge_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults  (--release)

They took 1,203, 1,202, 1,482 and 1,525 s. The same four runs had also passed with the same
figures on the bench with the two new jobs alone (commits ``67ac7e0`` and ``aa9a269``). Their figures equal those of the earlier runs (setup
+12.9 ps and +12.9 ps, hold +4.9 ps and +5.3 ps, 138.0 mW and 137.85 mW), and each run's mutant
check kept the default draw's two survivors, at both revisions.

Third draw at the partition
---------------------------

We worked the six survivors of ``--seed 3`` through against the interface note. Four show at the
ports and are now caught by new jobs in existing runs, and the run list is unchanged.

.. list-table::
   :header-rows: 1

   * - draw (all modules, control logic)
     - before
     - after
   * - seed 3
     - 27, 17 (557 s)
     - 29, 19 (449 s)
   * - default
     - 29, 19
     - 29, 19 (464 s)
   * - seed 2
     - 27, 18
     - 27, 18 (539 s)

The default and seed 2 draws keep the survivors listed above. New checks:

- 3, ``fill_closed`` of way 3 not set by a write. Bytes past a run's end must be discarded, so
  ``+test=run_errors`` now ends with 1,280-byte runs in which one random beat follows every final
  beat while the output is slow. The mutant writes it over the start of a record still to be sent.
- 27, bit 11 of way 13's ``look_key_end`` stuck at 0. A second job ends every run inside a key of
  225 to 255 bytes that starts at byte 1,900 to 1,960 and is completed by the ninth burst. The
  mutant sends the cut record (``CORE_RECORDS 17, expected 16``).
- 96, way 4's ``kept_needed[2]`` stuck at 1 in its bank request. A read granted in the cycle of a
  parse marks word 2 as read for the next record, which then parses early if it starts at byte 22
  of the next beat. ``+test=fill_bursts`` now runs each way alone with beats paced in steps of one
  cycle, beside keys in the other tier that fall between the true and the stale prefix.
- 97, the traveler's sentinel bit read as 0 in the tie test of node 2 of level 1, so an empty place
  ties with a placed zero prefix while the leaves fill. ``+test=ones_prefix`` ends with first keys
  whose zero prefixes are lowest in ways 4n+2, then in ways 4n, then in way 0.

Survivors that stay, since the command's proof decided neither:

- 9, bit 21 of ``CORE_RECORDS`` stuck at 0. It needs 2,097,152 records in one job, at least 8.9 ms
  at one record every five cycles, against the 2 ms watchdog.
- 108, way 0's parser made active at every job start. Only an absent way 0 differs, and its beats
  are dropped, so its parser never reads or parses. This is survivor 104 of the second draw.

The three runs grow from 195 to 217 us, 26 to 30 us and 20 to 29 us of simulated time, 5% over all
twelve. ``--only bench`` passes in 11.6 s on the shared machine, where the old and new benches each
took 10.0 s in one pass one after the other. The partition's bench also passes in both simulators,
at eight ways and in the ECO revision, whose patch of the benches still applies without fuzz.

The top bench's register decode and the other top draws
-------------------------------------------------------

Register decode
~~~~~~~~~~~~~~~

The top bench read unmapped addresses only right after reset, while every count was zero, so a
decode that also answers at an unmapped address with a count or status could pass. A copy of the
partition's sweep, every address of every node read twice around a write to every unmapped one,
made ``+test=ring_reset`` take 733 us of simulated time and 80 s in Verilator, twice the time of all
twelve runs. The top and one core alone would still add an estimated 29 s.

``+test=ring_reset`` now sweeps the addresses where a decode fault can answer. A decode that ignores
or misreads one address bit answers one bit away from a register's own address, so after the first
job of the run the bench reads, at every node, each register and every address one bit away from it
(28 addresses per core and 22 at the top, with ``CORE_CTRL`` set to 1 in every core). Every unmapped
address one bit away from a register that takes writes (``CORE_CTRL``, ``TOP_CTRL`` and the first
and last ``DESC``) then takes a write with bits 0 and 127 set, and the registers and the written
addresses are read again (216 frames in all). ``DESC``, ``TOP_CTRL`` and ``CORE_CTRL`` take no write
in this pass. The frames go back to back, and the run's next jobs check the stream. All four cores
are swept, because each core is its own instance in the mutant draws.

We built the bench with Verilator as the sign-off command does, on two scratch copies of the RTL.
In the first, ``CORE_RECORDS`` also answers at 0x82 in ``core_regs.sv``, and the run fails::

   BENCH FAIL at 43614000 ps: core 0 address 82 after a job reads 26, expected 0
   BENCH FAIL at 43614000 ps: core 1 address 82 after a job reads 36, expected 0
   BENCH FAIL at 43614000 ps: core 2 address 82 after a job reads 60, expected 0
   BENCH FAIL at 43614000 ps: core 3 address 82 after a job reads 2f, expected 0

In the second, ``TOP_STATUS`` also answers at 0xC1 in ``top_regs.sv``::

   BENCH FAIL at 43614000 ps: top address c1 after a job reads 10004, expected 0

On the real RTL the run passes.

Survivors of the seed 2 and seed 3 draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was checked against the interface note. The numbers are those of the draws'
``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - change
     - answer
   * - seed 2, 0
     - ``port_closed[0]`` of core 2's fill unit stuck at 0
     - stays, see below
   * - seed 2, 2
     - bit 14 of ``parse_key_end`` inverted in the subtract of ``parse_key_whole``, core 1 way 7
     - open, see below
   * - seed 2, 8
     - bit 29 of ``last_keep`` of staging buffer 2 stuck at 0
     - caught by a new job in ``+test=ring_reset``
   * - seed 2, 26
     - bit 2 of the byte count of landing slot 13 of core 2 stuck at 1
     - open, see below
   * - seed 2, 99
     - the top's status crossing request not cleared by the destination reset
     - caught by new reads in ``+test=core_reset``
   * - seed 2, 105
     - ``kept_active`` set instead of cleared after a cut lookahead, core 2 way 0
     - stays, see below
   * - seed 3, 11
     - bit 35 of the held word of core 2's status crossing stuck at 0
     - stays, see below
   * - seed 3, 16
     - bit 7 of the address stuck at 0 in core 1's decode of ``CORE_RECORDS``
     - stays, see below
   * - seed 3, 90
     - the top's status crossing request inverted
     - open, see below
   * - seed 3, 96
     - clock-gate enable of landing slot 10 of core 1 without its reset term
     - stays, see below
   * - seed 3, 103
     - ``write_fault`` of core 2 way 8 taken for every way of its tier
     - caught by a new job in ``+test=run_errors``

New checks:

- Seed 2, 8. The bit matters only when a core's last beat carries 30 bytes or more, and no listed
  job had given core 2 such a beat. ``+test=ring_reset`` now ends with a job in which one more
  record pads every core's output to whole beats, so every last beat must have all 32 keep bits set.
  The mutant fails with ``last beat of core 2 has TKEEP dfffffff``.
- Seed 2, 99. A request left set by the reset delivers the word held from before ``rst_n`` once
  the ring side leaves reset. ``+test=core_reset`` read ``TOP_STATUS`` at 4 to 6 ring cycles after
  the pin rises. It now also reads it at 3 and at 7 to 12, and the mutant fails at 7 and 8 with the
  job count and ``DONE`` of the job before the reset::

     BENCH FAIL at 42735000 ps: TOP_STATUS read 7 ring cycles after rst_n rose is 10004, not the state after reset
     BENCH FAIL at 43495000 ps: TOP_STATUS read 8 ring cycles after rst_n rose is 10004, not the state after reset

- Seed 3, 103. A parser that takes another way's error beat ends its own run early, but only while
  its own run is still being fetched. ``+test=run_errors`` now ends with a job of 64 runs of 1.1 KB
  or more without prefix ties, in which one way of each tier of every core fails at its first beat,
  a different way in each core. The mutant first sends a
  different stream byte in core 2 and then fails with ``core 2 CORE_STATUS 20504, expected errors
  0404 and DONE``.

Arguments for the survivors that stay:

- Seed 2, 0. The flag stops refill requests between a run's final or error beat at the port and
  its write to the bank, after which ``fill_closed`` stops them. A request in that window is either
  for a fully fetched run, which the top drops, or, after an error beat, a read whose beats arrive
  after the way has ended and are discarded. The note does not fix the reads that follow an error
  response.
- Seed 2, 105. After a cut lookahead the way has ended and its next parse start lies past the
  known end, so no kept word is needed and at most one bank read of the last word is made, which
  the interface leaves free in time. The single later load of the ended way fires one parse, which
  sets the same ended state and error bit and clears ``kept_active``, while the head takes the
  lookahead fields from before that parse.
- Seed 3, 11. The bit is bit 17 of the record count, which only a job of 131,072 records in one core
  reaches. At about 200 records per 1,000 cycles that is 560 us of simulated time, about a minute
  in the simulator for this one job. This is the argument of the partition's seed 3 survivor.
- Seed 3, 16. The sweep reads 0x82 in every core, but it does not catch this mutant. The draw's
  netlist splits the read multiplexer of ``CORE_RECORDS`` by bits, and the mutated compare selects
  only bits 31 to 18 of the count, so the alias shows only with 262,144 records or more in core 1.
  This is then the argument of survivor 11. The scratch copy above, in which the whole register
  answers at 0x82, fails.
- Seed 3, 96. A slot's fields are read only while the slot is in a tier's order queue, and a slot
  enters the queue only with a beat that loads it. The write-stage registers that sample the fields
  in every cycle are used only with ``write_valid`` or ``write_error``, which come from a queued
  slot.

Open survivors, which a port can show but no listed run shows yet:

- Seed 2, 2. The inverted bit moves the key end 16 KB down in the check, so a record whose key ends
  16 to 32 KB into a run still being fetched is taken as whole before its key bytes are written. The
  order changes only if that record ties on its 8-byte prefix with another way's head while the
  resolver reads the unwritten bytes. No directed job for this was written.
- Seed 2, 26. The count is used only for a final beat, whose byte count with bit 2 clear then ends
  the run 4 bytes late, and slot 13 holds a beat only while 13 slots are taken. A trial set of jobs,
  each core alone with runs of one burst and a final beat, did not catch it and cost 30 us of
  simulated time, so it was not kept.
- Seed 3, 90. With the output of the request register inverted the crossing starts from the other
  phase after each reset. The reads from 3 to 12 ring cycles after ``rst_n`` rises pass with the
  mutant, and the case was not worked out further.

Results
~~~~~~~

Every run and check that was listed before stays as it was. The new work adds the sweep and the
full-beat job to ``+test=ring_reset`` (39 us to 90 us of simulated time), the error-beat job to
``+test=run_errors`` (28 us to 49 us) and seven reads to ``+test=core_reset`` (41 us to 47 us).
The run list and ``+test=workload`` are unchanged.

.. list-table::
   :header-rows: 1

   * - ``neuse_mrg`` draw
     - before
     - after
     - run before, after
   * - default, all modules (30)
     - 27
     - 27
     - 1,276 s, 1,649 s
   * - default, control logic (20)
     - 18
     - 18
     -
   * - seed 2, all modules (30)
     - 26
     - 27
     - 1,367 s, 1,216 s
   * - seed 2, control logic (20)
     - 18
     - 19
     -
   * - seed 3, all modules (30)
     - 28
     - 28
     - 1,524 s, 1,383 s
   * - seed 3, control logic (20)
     - 17
     - 18
     -

Hung runs count as caught. The before figures of seeds 2 and 3 come from runs repeated on the bench
as it was, and their survivors are those listed above. The default draw's before figures are those
of the second pass, and after the change the default draw keeps the five survivors listed there.

``signoff run signoff/neuse_mrg.toml --only bench -j 2`` passes on the changed bench, and the
command notes that the runs took 46 s together, against 40.6 s before and the 40 s it asks for. The
workload still gives 802 records per kcycle.

The commands were ``signoff run signoff/neuse_mrg.toml --only mutants --seed N -j 4`` for seeds 2
and 3 (``-j 3`` for the default draw after the change) and ``signoff run signoff/neuse_mrg.toml
--only bench -j 2``, each into its own ``--out`` folder outside the checkout.

Not checked
~~~~~~~~~~~

- On the benches of both sections (commit ``5319a2e``), ``make bench`` passes in both simulators,
  ``make bench-ways8`` passes its 25 runs at eight ways, and ``make bench-eco`` passes all runs of the
  ECO revision, whose patch of the benches still applies at offsets. ``make test-bench-eco-unknown``
  still fails as it must.
- The cores' status copies are still read at 4 to 6 ring cycles after ``rst_n`` rises. Reads from 3
  to 12 for every core would add 28 steps, about 3 s.

Sign-off on the benches of the third draws
------------------------------------------

The partition's whole and release runs of both revisions were repeated on its new jobs, on the
layouts of route-06 and its ECO stage, each with ``-j 7``. The base runs read commit ``8e1bfdb`` and
the ECO runs ``5319a2e``, whose partition bench is the same::

   SIGNOFF PASS merge_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults  (--release)

They took 2,009, 1,890, 2,517 and 2,847 s, with up to 11 GB resident. Their figures equal those of
the earlier runs (setup +12.9 ps, hold +4.9 ps and +5.3 ps, 138.0 mW and 137.85 mW, 100% of lines
and 99.5% of branches), and each mutant check kept the default draw's two survivors (``look_valid``
and ``tie_wait``).

The tops' layouts and everything else their whole runs read are unchanged, so only the function
checks were repeated on the new top bench, as ``signoff run signoff/NAME.toml --only function -j 7``
at ``5319a2e``, each into its own ``--out`` folder:

.. list-table::
   :header-rows: 1

   * - level
     - design, bench, coverage, gatesim, mutants
     - lines, branches
     - mutants (all, control)
     - bench runs together
     - run
   * - ``neuse_mrg``
     - all pass
     - 99.8%, 99.4%
     - 27, 18
     - 42 s
     - 1,870 s
   * - ``neuse_mrg_eco``
     - all pass
     - 99.9%, 99.4%
     - 27, 18
     - 47 s
     - 3,505 s

Both end in SIGNOFF PARTIAL, as a run with ``--only`` must, and both keep the five survivors of the
sign-off draw listed above. The command notes at both that the bench runs take over 40 s. A release
run takes every check, so the tops' release runs could not be limited in this way. The ECO top's
release run was repeated whole at ``5319a2e`` with ``-j 12`` (4,075 s, 19 GB resident)::

   FAIL  ir           0 of 2 items passed, 3148 s
   SIGNOFF FAIL neuse_mrg_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Its drop reads 4.727% and 4.561% at the same node of ``u_core2`` as before (the tool: rows in
``signoff/pending``), with setup +5.5 ps and hold +9.9 ps. The base top's release run was not repeated.
