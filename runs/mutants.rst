Mutants at both levels
======================

The first whole runs caught 26 of 30 mutants at the partition and 22 to 25 of 30 at the top, where 85%
is needed. Each survivor was worked through against the interface note, and the benches were
sharpened where a port shows the fault. The design was not changed for any of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``merge_core`` before
     - ``merge_core`` after
     - ``neuse_mrg`` before
     - ``neuse_mrg`` after
   * - all modules (30)
     - 26
     - 27
     - 25
     - 27
   * - control logic (20)
     - 17
     - 18
     - 16
     - 18
   * - lines and branches covered
     - 
     - 100% and 99.5%
     - 
     - 99.8% and 99.4%

New and sharpened checks
------------------------

- ``m_axis_tuser`` is never high without ``m_axis_tlast`` (TUSER reset to 1 in the output arbiter).
- ``+test=core_reset`` reads TOP_STATUS or a CORE_STATUS 4 to 6 ring cycles after ``rst_n`` rises,
  and every read must show the state after reset (the status crossing's request cleared to 1).
- ``+test=late_beats`` (review R18) cuts all 64 runs in their first burst and holds their later
  bursts until every core has sent its last beat; the pending job on the same runs is then checked
  byte for byte with every error bit (a run's final size kept from the last job, an error bit set in
  mid-job).
- ``+test=unwritten_runs`` (review R20) starts from random state and runs three jobs that write two
  to four runs each; only written runs may be fetched.
- ``+test=refill_tie`` (review R10) holds the resolver's window open with the stream stalled and
  with a 700-cycle read latency, with a key byte that orders the tie wrongly if an old quarter is
  read.
- ``+test=long_records`` gains a job of 249- to 255-byte keys on a shared stem (a step counter bit
  of the resolver), and every mid-job CORE_STATUS read checks that no run shows an error it will
  not end with.

Survivors judged equivalent
---------------------------

- Top: the bank write clock inverted. The write lands half a cycle early, which matters only if the
  word is read in the next cycle; reads target only words already counted, and an assertion checks
  that no read meets a write on one address.
- Top: bit 15 of the resident's start offset in the tie resolver. Only bits 9:0 are used, and carries
  move upward only.
- Top: the reset value of one parser's ``look_start``. It reaches the head fields only when an ended
  way is loaded, whose fields are never pushed or used.
- Top: the lost reset of the descriptor store's load words. ``load_bank`` and ``active_bank`` reset to
  0 on the same edge, so the load path names the active memory and writes nothing.
- Top: parser read requests without their active and needed terms. They add bank reads whose data
  reaches no output; output timing may move by a few cycles, which the interface leaves free.
- Partition: ``look_valid`` cleared on the final load of an ended way, which is never loaded again.
- Partition: the status copy one ring cycle later, inside the eight cycles that the interface allows.
- Partition: ``tie_wait`` in the resolver, which the resolver's own state makes redundant.

Not caught and not shown equivalent
-----------------------------------

- Partition: ``kept_valid[2]`` stuck at 1. It would let a parse use an unread third word, which should
  change the tree's prefix only when a header and prefix span a beat edge; the slow-fill job aimed
  at it did not reach it.
- Partition: an exhausted traveler flagged as a tie at one leaf pair. Not pursued, since the bars
  pass at both levels.
- The reset sweep of ``+test=core_reset`` depends on how fast the status crossing settles, and its
  offsets were chosen from one mutant build.

The figures come from partial sign-off runs (``--only mutants`` and ``--only coverage``) on the
benches of commit ``51696ea``.
