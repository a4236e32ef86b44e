Neuse-MRG design review
=======================

The plan was reviewed before design work from the requirements and the
plan alone, by working concrete cases through it: areas and pin counts
against the floorplan, budgets across the boundaries, the clocks and
resets, and the design's own hazards. Only faults that a case could show
were kept. The plan was then fixed for every finding. A second review of
the fixed plan added R17 to R21, which are decided and fixed as well.

Each row gives the failing case, its severity, the fix, and the test or run
that covers it. A test is a run of a testbench with ``+test=NAME``, either
``merge_core_tb`` (``tb/merge_core_tb.sv``) for the partition or
``neuse_mrg_tb`` (``tb/neuse_mrg_tb.sv``) for the top.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One run wins every record, with 24-byte records and 128 cycles of
       latency. A refilled quarter becomes readable only when all 32 words
       are in, at about 168 cycles, while the parser reaches it at about
       153. The rate falls to about 182 records per kcycle.
     - serious
     - Each quarter counts its written words, and a read may target any
       written word.
     - ``merge_core_tb +test=workload``, which prints
       ``records_per_kcycle`` of at least 200
   * - R2
     - Ways 3 and 9 of core 0 free quarters a few cycles apart and get two
       bursts back to back. An eight-beat landing buffer is full at cycle
       9, the fill port has no ready, and the 11th beat has no slot.
     - serious
     - ``fill_ready``, landing storage for two bursts, one write bus per
       tier, and RREADY low while the fill distributor's beat queue is
       full, which happens while the core of the beat at its head has no
       free landing slot, so a beat for another core waits too. Out of
       reset it is never low for more than 8 cycles in a row.
     - ``neuse_mrg_tb +test=fill_bursts`` and ``+test=random_merge``, back-to-back bursts to one core and
       responses reordered across IDs, every byte checked
   * - R3
     - Way 6 streams to the assembler while ways 1 and 3 of the same tier
       tie. Three banks drive one AND-OR bus in one cycle and their words
       are ORed together.
     - serious
     - One read bus per tier with a one-hot select, shared by the resolver
       and the assembler, the resolver first.
     - ``merge_core_tb +test=tier_ties``, with an assertion that the
       select is one-hot
   * - R4
     - At the end of a job two exhausted entries compare as a prefix tie,
       and the resolver reads banks that hold no record.
     - minor
     - An exhausted bit above the prefix. Two exhausted entries are
       ordered by run index without the resolver.
     - ``merge_core_tb +test=random_merge``, runs ending at different times
       and jobs with fewer than ``WAYS`` runs
   * - R5
     - The 1,024 descriptor bytes take at least 10 us over the 8-bit ring,
       and a job of 64 runs of 3.6 KB ends sooner, so the cores wait for
       the next job.
     - minor
     - The plan states the job length that hides the load: 11.7 us, about
       2,750 records per core.
     - ``neuse_mrg_tb +test=back_to_back``
   * - R6
     - ``rst_n`` falls with about 200 bursts outstanding. After release
       the new job reuses ARID 5, and the old job's bursts for that ID
       land in the new run's quarters.
     - serious
     - ``rst_n`` is the ARESETn of both AXI interfaces, so the far side
       drops its bursts with ours.
     - ``neuse_mrg_tb +test=core_reset``, ``+test=ring_reset`` and ``+test=both_resets``, ``rst_n`` alone in mid-traffic with
       reads outstanding and a stream packet open, then a new job checked
       byte for byte, with a transfer offered in the first cycle after
       reset
   * - R7
     - With the internal-key mode on, ``ring_rst_n`` alone clears the mode
       bit two cycles into a merge, and later ties are decided in raw
       order. A ring register clocked by ``clk`` would also break the
       synchronizer rule.
     - serious (late change)
     - Control bits are captured on ``clk`` at job start, and the new
       register flop sits on a ``ring_clk`` leaf.
     - ``neuse_mrg_tb +test=core_reset``, ``+test=ring_reset`` and ``+test=both_resets`` (``ring_rst_n`` in mid-job),
       ``merge_core_tb +test=compare_mode``, and the sign-off crossing
       check on the late-change netlist
   * - R8
     - At 16 ways a 64-bit prefix and a 4-bit index leave no spare code.
       An ended run ties with a head key of eight 0xFF bytes, the resolver
       reads stale bank data, and records are lost or invented.
     - serious
     - The exhausted bit of R4, and the resolver never starts against an
       exhausted entry.
     - ``merge_core_tb +test=ones_prefix``, keys that begin with eight 0xFF
       bytes in runs that end at different times, and keys that begin
       with eight zero bytes beside runs that are absent right after reset
   * - R9
     - A valid descriptor of length 0 issues no read, so its leaf waits
       for ever. An SLVERR beat parses as key length 0. A length that cuts
       the last record leaves the assembler waiting for bytes never
       fetched.
     - serious
     - A run of length 0 is absent. The error response travels with each
       fill beat, the parser ends a run with a per-run error bit, and a
       core with no records sends one beat with no valid byte. R17 refines
       the cut record.
     - ``neuse_mrg_tb +test=run_errors``, an empty run, an empty core, an
       SLVERR burst and a cut last record
   * - R10
     - A 700-byte winner at bytes 200 to 900 is followed by a 200-byte key
       that ties for 150 bytes. The resolver reaches byte 1,024 while that
       quarter still holds the winner's bytes.
     - serious
     - A record is ready only when its header and whole key are in the
       bank, and the resolver never holds a read port while it waits.
     - ``merge_core_tb +test=refill_tie``, the case itself with the old
       bytes of the first quarter set to order the tie the wrong way, once
       with the output held back and once with a long read latency; ties
       with long keys also occur in ``merge_core_tb +test=long_records``
       and ``neuse_mrg_tb +test=ties_long``
   * - R11
     - At ``WAYS`` = 8 the run map was fixed at 16 ways, so runs with
       ``r % 16`` of 8 or more had no bank.
     - minor
     - Run ``r`` goes to core ``r / WAYS``, way ``r % WAYS``. A valid
       descriptor beyond ``4 * WAYS`` runs is ignored and sets
       ``DESC_ERROR``.
     - ``make bench-ways8``, both testbenches built from a copy of the
       package at ``WAYS`` = 8 with every listed run, and
       ``neuse_mrg_tb +test=run_map``, in which every run with ``r % 16``
       of 8 or more is checked by its ARID and its core's output, and
       valid descriptors of runs 32 to 63 are never read and set
       ``DESC_ERROR``
   * - R12
     - A landing-slot valid bit behind a clock gate that only the beat
       strobe enables keeps its power-up value through reset, and a
       phantom beat is written after it.
     - minor
     - Every gate's enable includes its domain's reset.
     - ``+test=core_reset`` and ``+test=both_resets`` of both benches, from a random start state
   * - R13
     - Every horizontal wire runs in the 30.8 um band between the bank
       tiers, about 1,000 tracks after adjustment. Three read buses per
       tier, the winner's kept words, the write bus and the tree links
       need about 1,000 at the middle.
     - serious
     - One read bus per tier, port pins above the fill unit and the
       assembler, header and prefix taken from the winner's fields. The
       plan's estimate over every bus still gives about 700 tracks at the
       worst cut, 70% of the band, so the first global route decides. The
       fallback is to send the winner's fields over two cycles.
     - partition global route with no overflow in the bank channels,
       recorded in ``runs/`` before detailed routing, and the band
       estimate in the plan
   * - R14
     - With the parser last on its bank, the assembler takes the bank in
       cycle 1 of a streak, the parser's reads land in cycles 5 and 6, and
       the next leaf loads in cycle 7. That gives 166 records per kcycle.
     - serious
     - The parser is served right after the resolver and keeps the words
       of the record after its lookahead.
     - ``merge_core_tb +test=workload`` (records of 5 to 24 bytes with keys from 1 byte, at random alignments; not every alignment is enforced), a streak of every record
       length up to 24 bytes at every byte alignment, at five cycles per
       record, and ``merge_core_tb +test=fill_bursts``, records whose
       prefix ends in a beat not yet written
   * - R15
     - All four cores free quarters together. The request path adds about
       12 cycles and the third and fourth bursts return 16 and 24 cycles
       late, against a margin of about 12.
     - serious
     - The lead is budgeted as 152 cycles against 96 of latency, 12 of
       path and 24 of sharing, and the throughput is specified at 96
       cycles of latency.
     - ``neuse_mrg_tb +test=workload``, all four cores in a streak at that
       latency, ``records_per_kcycle`` of at least 800
   * - R16
     - The bank clock tap is about 60 ps early at SS. A bank reached from
       an input through logic alone would count as a port register 60 ps
       off the mean, against a bar of 42.5 ps.
     - minor
     - Every partition input is registered before it reaches a bank, and
       the top's north-edge branch targets the level's mean latency.
     - sign-off clocks check of ``merge_core`` and of ``neuse_mrg``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A record with a 16-byte key and a 4,000-byte value gets a read
       error at its byte 2,048, or its run's descriptor length ends at
       byte 2,000 of it. The assembler has already sent the first part, so
       ending the run at the last whole record leaves the stream
       unparseable.
     - serious
     - The missing value bytes are sent as zeros up to the declared
       length, the run's error bit is set and the run ends after that
       record. A record whose header or key is cut is not sent.
     - ``merge_core_tb +test=run_errors`` and ``neuse_mrg_tb +test=run_errors``,
       both cut cases checked byte for byte
   * - R18
     - A run ends early while reads for it are still outstanding. Its late
       beats arrive after the job ends and are written into the next
       job's bank.
     - serious
     - Beats of an ended run, and every beat after ``job_done``, are taken
       and dropped. The top counts a job done only when every issued read
       has returned and the landing storage is empty.
     - ``neuse_mrg_tb +test=late_beats``, every run cut in its first burst
       and its later bursts returned after every core's last beat, with
       ``BUSY`` and ``PENDING`` read meanwhile and the pending job on the
       same runs checked byte for byte
   * - R19
     - ``START`` is written while a job runs, and no result was defined
       for it. The memories could swap in mid-job, or the start could be
       lost.
     - serious
     - One start may be pending, and the swap waits until the running job
       is done. Further starts, and descriptor writes, are rejected while
       it is pending, with the sticky bits ``START_REJECTED`` and
       ``DESC_REJECTED``, and ``PENDING`` shows in ``TOP_STATUS``.
     - ``neuse_mrg_tb +test=start_sweep``
   * - R20
     - A descriptor memory holds random contents after power-up, so a run
       that was never written can carry a set valid bit, and the job
       fetches from a random address.
     - serious
     - Valid bits are held in flops, cleared by ``rst_n`` and, for one
       memory, when its job ends. Writing a descriptor sets or clears its
       bit.
     - ``neuse_mrg_tb +test=unwritten_runs``, from a random start state,
       three jobs over both memories with two to four runs written in each
       and an older job's runs written again as absent; no other run is
       read
   * - R21
     - In a streak of records with keys under eight bytes, the fields hold
       only the zero-padded key, so the assembler must read from the end
       of the key and a decision needs six or more bank reads against five
       cycles.
     - serious
     - The fields carry the eight raw bytes after the header, and only the
       tree's compare copy is zero-padded.
     - ``merge_core_tb +test=workload`` (records of 5 to 24 bytes with keys from 1 byte, at random alignments; not every alignment is enforced)

Internal-key ECO
----------------

The plan of the internal-key change and its interface section were
reviewed in the same way, from the requirements and those two documents
alone. A test named here is one of the change's testbench
(``eco/tb.patch``), with ``+eco``, on the patched sources. Where none
exists yet, the column says which test is needed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * -
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - The only in-budget figure (+63 gates) comes from resynthesizing
       ``tie_resolver`` and ``core_regs``. Taking the resynthesized
       resolver into the frozen netlist replaces its byte shifters, about
       900 cells against 400 instances, and if synthesis folded the lane
       clear into each bit, the user-lane clear alone costs up to 128
       gates.
     - major
     - The layout change now edits the frozen netlist at named cut points, with
       the clear moved to the outputs of ``common`` (and the RTL patch
       rewritten to match) if no per-lane net exists. The netlist edit's
       cells and flops and the instances that ECO placement adds or moves
       are recorded before sign-off. The synthesis figures are background.
     - The layout change's run record (``runs/eco.rst``, route-06: 179
       gates and 6 flops, 275 instances added or moved) and its proof
       against the patched RTL (``EQUIV PASS merge_core: 3074 points``)
   * - E2
     - The bit is written to 1 while the core is idle. A synchronizer
       behind a clock gate that opens only during ties keeps 0, and the
       next job runs raw while the bit reads back 1.
     - major
     - The plan names each new flop's clock (the register on
       ``ring_clk``, the other three on ``clk``) and requires an ungated
       leaf for all four. The layout change's script must trace each clock
       pin to its root and fail on a clock gate. Synthesis has all four on the
       roots.
     - ``neuse_mrg_tb +test=internal_keys``, whose writes to the four
       cores in turn leave the first cores idle for hundreds of ``clk``
       cycles before ``START``. On the ECO layout the stage traced each new
       flop's clock pin to its port and found no clock gate
       (``runs/eco.rst``).
   * - E3
     - Phase 5 is the first use of code 5. A decode written as
       ``phase != 4`` fires in phase 5, and a read or latch there would
       compare the wrong word in the 20-byte case whose trailers differ at
       byte 12.
     - major
     - Every phase decode of the base resolver is listed in the plan with
       its value in phase 5. Only the phase advance (``phase != 4``) fires,
       and the patch already writes it as ``phase < 4``. Reads and latches
       decode phases 0 to 3 and stay idle, so the patch needs no change.
     - ``merge_core_tb +test=internal_order``, whose trailer pairs with
       user parts of 12 to 15 bytes put the first trailer difference in
       lanes 4 to 7 of the last user chunk (the 20-byte case among them)
   * - E4
     - Bit 0 arrives in data byte 2, 15 ring cycles before the register
       loads with the last byte, and the base partition has no
       ``reg_write`` flop. A fifth flop or an unplanned cone would be
       needed to hold it.
     - minor
     - The ring node's ``data_shift`` carries every data byte of the frame,
       so at the last byte bit 0 sits in ``u_regs.u_node.data_shift[8]``,
       which the frozen netlist keeps. The patch loads the register from it
       with the unregistered strobe term, about 6 cells and no flop.
     - ``merge_core_tb +test=internal_control``: all ones reads back 1,
       all ones but bit 0 reads back 0, and bit 0 alone reads back 1
   * - E5
     - After a write of 1 and a pending ``START``, ``ring_rst_n`` clears
       the bit while job 1 runs. The spec promised the new mode to job 2,
       which runs raw.
     - minor
     - The interface section excepts a ``ring_rst_n`` between the write
       and the job's start, and the resets tables have a pending-start
       row.
     - ``neuse_mrg_tb +test=internal_pending_reset``: a write of 1, a
       pending start, ``ring_rst_n`` alone while the running job runs
       internal, then the bit reads 0 and the pending job runs raw. It
       fails on the base RTL and on a bench copy without the reset.
   * - E6
     - A write while a start is pending acts "if it reaches the core before
       that job starts", which cannot be seen at the top's ports.
     - minor
     - The interface section has a table of the two meetings. A pending
       job takes the value that the bit holds when the running job ends,
       and a write near that end reaches the pending job or the next one.
       For a ``job_start`` on the first to third ``clk`` edge after the
       write the order is free. Every job runs wholly in one mode.
     - ``merge_core_tb +test=internal_control`` (``job_start`` on the
       second to sixth edge after the write, either mode but whole before
       the fourth) and ``neuse_mrg_tb +test=internal_keys`` (a write while
       a start is pending)
   * - E7
     - The fourth-edge latency needs the path from the register to the
       first synchronizer flop inside one ``clk`` period, and a crossing
       cut by clock groups would leave it unconstrained.
     - minor
     - No new constraint. The partition's functional constraints already
       bound every ``clk`` and ``ring_clk`` crossing in both directions
       with ``set_max_delay -ignore_clock_latency 851``, and this path is
       one of them. The plan says so.
     - The ECO partition's sign-off on route-06 (``signoff/merge_core_eco.toml``,
       SIGNOFF PASS, setup +12.9 ps at SS)
   * - E8
     - The synchronizer flops have no reset, against the base rule that
       every crossing is reset from both sides, and after ``rst_n`` alone
       at power-up the bit and the first job's compare are unknown.
     - minor
     - The interface section states the exception (no reset, follows the
       register within 3 ``clk`` cycles) and requires ``ring_rst_n``
       before the first job.
     - ``merge_core_tb +test=internal_control`` starts from a random
       state and expects the bit at 0 after both resets.
       ``merge_core_tb +test=first_job_known`` runs the first job after
       both resets from unknown registers in the internal mode with
       trailer ties and finds no unknown bit on any output. Left without
       ``ring_rst_n`` and without a write, the job hangs, which the
       job's time limit catches.
   * - E9
     - For two 16-byte keys (``limit = 8``) the end-of-user rule and the
       trailer-only rule both match and give 15 or 14 cycles. At
       ``limit = 16`` phase 5 repeats the phase-4 compare.
     - minor
     - The plan writes the end-of-user case for equal lengths as
       ``8 < limit <= 16`` and gives the trailer-only rule precedence, as
       the RTL does. The cycle at ``limit = 16`` is kept, because ties have
       no rate requirement and skipping it needs another test in the
       sequence.
     - ``merge_core_tb +test=internal_order`` (16-byte pairs, and 16
       against 17 and 30 bytes)
   * - E10
     - The plan does not say which chains the four flops join, so the
       scan shift simulation cannot know the new lengths.
     - minor
     - The register joins chain 8 and the ``clk`` flops one of chains 0
       to 7. The layout change's script must report each flop's chain and
       position, and the chains are traced again from the ECO layout.
     - The scan shift simulation of the ECO layout on route-06, which
       passes on all nine chains (``runs/eco.rst``)
   * - E11
     - A copy that leaves the last user byte out of the first compare
       passes the bench's internal-key runs, and the jobs of the seeded
       runs are not in the bench.
     - minor
     - The plan lists the compare, register and reset cases that the
       change's testbench must contain, including the cyclic short-key
       job checked only for every record once and each run in order.
     - ``merge_core_tb +test=internal_order`` and
       ``+test=internal_control``, ``neuse_mrg_tb +test=internal_keys``.
       The cases of E5 and E8 are ``neuse_mrg_tb
       +test=internal_pending_reset`` and ``merge_core_tb
       +test=first_job_known``.
   * - E12
     - "A job that holds such a pair" reads as if a pair among another
       core's runs counted.
     - minor
     - The interface section says "among the runs of that core".
     - ``merge_core_tb +test=internal_order`` (the cyclic short-key job,
       checked for every record once and each run in order)
