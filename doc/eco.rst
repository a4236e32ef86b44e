Neuse-MRG internal-key change
=============================

The internal-key change is a functional ECO on the frozen netlist. It
adds a second compare mode to each merge core for keys that end in an
8-byte sequence trailer. In that mode the tie resolver orders two keys by
their user part (all bytes but the last 8), a shorter user part first,
and then by the trailer in descending order, so that the newer version of
a key is sent first. Full equality still goes to the lower run index. The
base revision compares raw bytes and ships unchanged. What is seen at the
registers is specified in the *Neuse-MRG interface* note, section
Internal-key revision.

Internal keys are at least 16 bytes long, so the first 8 bytes of a key
always belong to its user part. The parsers' 8-byte prefix and the tree's
prefix compare therefore give the right order as they stand, and only the
resolver, which runs when two prefixes are equal, changes.

The frozen RTL, scripts and database stay as they are. The change is the
patch ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` under
``build/eco/src/rtl`` (``mk/eco.mk``).

Mode bit and its crossing
-------------------------

The mode is bit 0 of ``CORE_CTRL`` (core register 0x00), named
``INTERNAL_KEYS``. Four new flops carry it to the compare:

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - job
   * - ``u_regs.internal_keys``
     - ``ring_clk``
     - the register, written by a ring write to 0x00, read back on bit 0
       and cleared by the ring reset alone
   * - ``u_resolver.u_internal_sync`` (two flops)
     - ``clk``
     - synchronizer to ``clk``, no reset
   * - ``u_resolver.internal_keys``
     - ``clk``
     - capture flop, loads the synchronized bit on every ``job_start``
       and holds it for the whole job, cleared by the ``clk`` reset

Every one of the four must be clocked from an ungated leaf of its clock.
A flop behind a clock gate would miss a write made while its gate is
closed. For example, a synchronizer behind a gate that opens only during
ties keeps the old value through an idle core, so the next job runs in
the old mode while the register reads back the new one. The synthesized
netlist has all four on the clock roots. In the layout change the
register joins a ``ring_clk`` leaf that drives ring node flops such as
``u_regs.u_node.data_shift``, and the other three join a ``clk`` leaf
with no clock gate above it, such as the one of ``u_resolver.decision``.
The layout change's script must trace the clock pin of each new flop
back to its root and fail if it passes a clock gate.

The register takes the write with the frame's last byte. The ring node
shifts every data byte of a frame for it through ``data_shift``, so at
the last byte bit 0 of data byte 2 sits in ``data_shift[8]``, and the
register loads it from there when the node's strobe term (a data byte of
a taken write frame at the last position) is true. The frozen netlist
keeps all 128 flops of ``u_regs.u_node.data_shift`` on the ungated
``ring_clk``, so ``u_regs.u_node.data_shift[8]`` holds the bit until the
frame ends and no flop is added for it. The ring node only gains an
output for the strobe term, which the top's nodes leave open. The
registered ``reg_write`` is not used, because the base partition has no
``reg_write`` flop (no core register was writable) and using it would
add a fifth flop.

The bit is quasi-static, so one two-flop synchronizer is enough and no
handshake is needed. Only the capture flop acts on the compare, and it
loads only at ``job_start``, so a change that reaches the synchronizer
during a job has no effect until the next job.

Latency of a write. The register takes the value on the ``ring_clk``
edge that takes the frame's last byte. The first ``clk`` edge after that
may catch the synchronizer's first flop in its setup window, so the
second flop is sure to hold the new value only after the third ``clk``
edge. A ``job_start`` sampled on the fourth ``clk`` edge or later takes
the new value, and one sampled earlier takes the old or the new value.

This needs the path from ``u_regs.internal_keys`` to the first
synchronizer flop to arrive within one ``clk`` period. The partition's
functional constraints already bound every path between ``clk`` and
``ring_clk`` in both directions with ``set_max_delay
-ignore_clock_latency 851``, and this path is one of them. The second
``clk`` edge comes at least 851 ps after the register's edge, so the
first flop takes the new value on it at the latest. No constraint is
added, and the ECO's timing sign-off checks the path like every other
crossing. The register sits at the ring node on the west edge and the
synchronizer beside the banks, so a long route there shows as a
violation of that bound, not as a silent loss of latency.

At the top a ``START`` is a frame of its own that follows the
``CORE_CTRL`` write on the ring. Its last byte reaches the top's node at
least 14 ring cycles after the write frame's last byte has reached core
3, and it must still cross to ``clk`` there. A job started by a later
frame therefore runs in the new mode, unless ``ring_rst_n`` clears the
bit before that job starts.

Resets of the crossing. The base rule that every crossing is reset from
both sides does not hold here. The synchronizer flops have no reset.
They run during both resets and follow the register within 3 ``clk``
cycles, which the minimum reset lengths cover many times over. The
crossing holds no handshake state, so neither reset leaves anything half
done in it. The register is cleared only by ``ring_rst_n``. After power-up
``ring_rst_n`` must therefore be applied before the first job, or that
job's compare mode is unknown.

Compare rule in the resolver
----------------------------

The resolver works as in the base revision. After it has read both
records' key lengths and starts, it sets ``common`` to the shorter key
length and fetches both keys from byte 8 on, one 8-byte chunk each five
cycles: two bank reads and two latches in phases 0 to 3, and the compare
in phase 4. Chunk ``j`` (``j`` from 1) holds key bytes ``8j`` to
``8j + 7`` of both keys, shifted into place from two bank words. Bytes at
and above ``common`` are cleared on both sides before one 64-bit unsigned
compare. The remaining count of compared bytes for chunk ``j`` is
``limit = common - 8j``. When every chunk is equal, the shorter key wins,
and then the lower run index.

The mode applies to a tie when the bit is set and both keys are 16 bytes
or longer (``common >= 16``). We call it the internal compare below. It
changes three things.

User bytes first. The user parts end 8 bytes before each key's end, which
need not fall on a chunk boundary. In the internal compare a chunk is
compared with the bytes at and above ``common - 8`` cleared, so lane ``k``
of chunk ``j`` is compared only if ``k < limit - 8``. Chunks with
``limit > 16`` hold user bytes only and compare as before.

End of the user part. The chunk with ``limit <= 16`` holds the last user
bytes of the shorter key, or none of them when ``limit = 8``. If it is
equal in its user lanes:

- Keys of different lengths have user parts of different lengths, and the
  shorter one is a prefix of the longer one. The shorter key wins, as the
  base rule's length decision already gives.
- Keys of equal length with ``8 < limit <= 16`` have equal user parts.
  The resolver compares the same chunk again in an extra phase 5, this
  time with all lanes below ``limit``. The user lanes are known to be
  equal, so the first byte that differs is a trailer byte, and the
  decision is the base compare's result inverted (descending).

Trailer-only chunk. A chunk with ``limit <= 8`` between keys of equal
length holds trailer bytes only. This rule takes precedence, so the first
chunk of two 16-byte keys is compared once, with all lanes below
``limit`` in phase 4 and the result inverted, and the extra phase is
skipped. If it is equal, the lower run index wins.

At ``limit = 16`` (equal lengths of 24, 32 bytes and so on) the chunk has
no trailer lane, and phase 5 repeats the phase-4 compare exactly. We keep
that cycle. Skipping it would need a test for ``limit = 16`` in the
sequence, ties have no rate requirement, and it costs 4 cycles a record
only when every level ties on such keys (see the replay budget below).

A chunk can thus hold user and trailer bytes at once, and the two halves
are told apart by the second compare, not by splitting the comparator.
Worked through for a few lengths:

.. list-table::
   :header-rows: 1

   * - lengths
     - user bytes
     - chunk 1 (bytes 8 to 15)
     - chunk 2 (bytes 16 to 23)
     - chunk 3 (bytes 24 to 31)
   * - 16 and 16
     - 0 to 7
     - trailer only, inverted, in phase 4
     -
     -
   * - 20 and 20
     - 0 to 11
     - lanes 0 to 3 in phase 4, then lanes 0 to 7 inverted in phase 5
     - lanes 0 to 3, trailer only, inverted
     -
   * - 24 and 24
     - 0 to 15
     - all lanes in phase 4, the same again in phase 5
     - trailer only, inverted
     -
   * - 32 and 32
     - 0 to 23
     - all lanes
     - all lanes in phase 4, the same again in phase 5
     - trailer only, inverted
   * - 16 and 30
     - 0 to 7 of the 16-byte key
     - no lane; the 16-byte key wins
     -
     -
   * - 25 and 40
     - 0 to 16 of the 25-byte key
     - all lanes
     - lane 0, then the 25-byte key wins
     -

Each decision leaves the resolver as one registered bit beside the banks,
as in the base revision, and the tree's swap takes it unchanged.

Phase 5 is the first use of phase code 5, so every phase decode of the
base resolver was checked for its value there:

.. list-table::
   :header-rows: 1

   * - decode in the base resolver
     - drives
     - in phase 5
   * - ``FIELDS`` and phase 0
     - field request, and the step to phase 1
     - false, the state is ``FETCH``
   * - ``FIELDS`` and phase 1
     - clock gate of the side fields
     - false
   * - ``FETCH`` and phase 0, ``FETCH`` and phase 1
     - bank read request, way and address of side 0 and side 1 on their
       tier's read bus
     - false, no read and no claim of the bus
   * - ``FETCH`` and phase 2, ``FETCH`` and phase 3
     - clock gates of the word latches of side 0 and side 1
     - false, both sides keep the chunk's words
   * - ``FETCH`` and ``phase != 4``
     - phase advance
     - true, which would step to code 6
   * - ``FETCH`` and phase 4 (the else branch of the line above)
     - first-chunk step, compare, last-chunk test
     - needed in phase 5 as well

Only the phase advance fires wrongly. The patch writes it as
``phase < 4``, so phase 5 takes the compare branch with the trailer
inversion, and the chunk is compared on the words latched for phase 4.
Holding the latches and the read request costs no gate. As a worked
case, take two 20-byte keys with equal user parts whose trailers differ
first at byte 12, which is lane 4 of chunk 1 (``limit = 12``). Phase 4
compares lanes 0 to 3, finds them equal and moves to phase 5. Phase 5
makes no read and latches nothing, compares lanes 0 to 7 of the same
words, finds lane 4 different and inverts the result, so the key with the
larger byte 12 goes first.

Keys shorter than 16 bytes
--------------------------

A tie in which either key is shorter than 16 bytes is compared as raw
bytes, exactly as in the base revision, whatever the bit says. The test
is one look at ``common``, which the resolver already holds, so it costs
a few gates and no flop.

The other choice, taking such a key whole as its user part with no
trailer, would need each side's user length (a conditional subtract of
8), the shorter user length as the compare limit, a compare of the two
user lengths and a second length decision for a short and a long key of
equal user length. By our count that is four 5-bit subtracts, two 8-bit
compares and a 9-bit select, close to the whole gate budget on its own.
A rule that cut the last 8 bytes off keys of 8 to 15 bytes would
disagree with the prefix compare, which sees those trailer bytes in raw
order.

The raw rule keeps every pair consistent with the prefix compare, but it
is not a total order in every job. Where a short key starts with the
whole user part of a long key and goes on past it, the short key is
compared with that long key's trailer in raw order, while two long keys
with that user part compare their trailers in descending order. With a
user part ``U`` of 8 bytes, ``A = U 05`` (9 bytes) sorts before
``B = U 09 00 00 00 00 00 00 00`` and after ``C = U 01 00 00 00 00 00 00
00``, while ``B`` sorts before ``C``. In a job with no such pair, the raw
rule gives the same order as taking short keys whole as user parts, so
the order is total. A job with such a pair still sends every record once,
and each run's records in run order, but their order among runs depends
on the tree. The interface note says so. Customers' internal keys are
never that short, so this only bounds what the testbench may check.

Writes, resets and the running job
----------------------------------

.. list-table::
   :header-rows: 1

   * - event
     - ``CORE_CTRL`` bit 0
     - running job
     - next job
   * - ring write during a job
     - new value at once
     - keeps its mode
     - takes the new value
   * - ``rst_n`` alone
     - kept
     - abandoned, capture flop cleared
     - takes the kept value
   * - ``ring_rst_n`` alone
     - cleared
     - keeps its mode
     - raw, unless written again
   * - ``ring_rst_n`` alone, after a write to 1 and with a start pending
     - cleared
     - keeps its mode
     - the pending job runs raw, unless the bit is written again
   * - write while a start is pending
     - new value at once
     - keeps its mode
     - the pending job takes the value that the bit holds when the running
       job ends. Because that end is not seen at the ports, a write near
       it reaches the pending job or the next one.
   * - both resets
     - cleared
     - abandoned
     - raw, unless written again

A pending start is held in ``clk`` state at the top and survives
``ring_rst_n``, but the bit it will take is cleared. The pending job
starts when the running job is done, which includes the landing slots
being empty. The capture flop loads once per job, so every job runs
wholly in one mode.

A ring write to ``CORE_CTRL`` while ``rst_n`` is low is taken, since the
register is on the ring side. The capture flop is on ``clk`` and cleared
by the ``clk`` reset, so no job starts in a mode left over from before a
reset of its own clock. The minimum reset lengths of the base revision
cover the synchronizer, which follows the register within 3 ``clk``
cycles.

Replay budget with ties
-----------------------

Ties have no rate requirement, but a workload of equal prefixes should
slow down by no more than the extra phase. A tied node holds the replay
from the cycle that raises ``tie_start`` (cycle 0). Cycles 1 and 2 fetch
the fields, the first chunk's words arrive by cycle 7, chunk ``j`` is
compared in cycle ``2 + 5(j + 1)``, and the node advances in the next
cycle. A tied level thus takes ``4 + 5(j + 1)`` cycles where one without
a tie takes 1, and 5 cycles where either key is 8 bytes or shorter.

The mode changes this as follows, for the same pair of keys:

- Different user parts. The first differing byte is a user byte, found in
  the same chunk and the same cycle as in the raw mode.
- Equal user parts, lengths differ. The decision comes in the chunk that
  holds the last user byte of the shorter key, one chunk before its end
  unless it is 16 bytes long. The raw mode may decide in that chunk or
  one chunk later.
- Equal user parts, equal lengths. The decision comes in the same chunk as
  in the raw mode, one cycle later because of phase 5, except for keys of
  16 bytes, whose only chunk is trailer only.

The fetch range is set by ``common`` as before, so the mode never reads a
word that the raw mode would not read for the same pair, and it adds at
most one cycle to a decision. With every level tied between 24-byte keys
that differ only in their trailers, a record takes the lookahead cycle
and four levels of 20 cycles, 81 cycles against 77 in the raw mode. With
16-byte keys it takes 57 cycles in both modes.

Budgets and measurements
------------------------

The change is budgeted at 120 gates and four flops per partition, and at
400 instances per partition added or moved in the layout. The patch adds
six flops: the four of the table above, and ``u_resolver.user_clear_all``
and ``u_resolver.user_clear_upper``, which hold the user-lane clears of
the next compare. No port, clock gate or memory is added.

Netlist change
~~~~~~~~~~~~~~

The partition is not synthesized again for the layout change. A new
synthesis moves thousands of cells (see the measurements below), and
taking even the resynthesized resolver alone into the frozen netlist
would replace its byte shifters, about 900 cells. The layout change
instead edits the frozen netlist at the cut points below and adds only
the new logic there. The netlist's nets are unnamed, so each cut point is
found from the named flops that it connects to.

.. list-table::
   :header-rows: 1

   * - new logic
     - cut point in the frozen netlist
     - cells, by our count
   * - write strobe, address test and register load
     - outputs of the ``u_regs.u_node`` flops ``position``, ``taken``,
       ``write_frame``, ``reg_addr`` and ``data_shift[8]``
     - about 6
   * - read-back
     - bit 0 of the node's read data, ahead of ``data_shift[0]`` and
       ``out_data[0]``
     - 1 or 2
   * - capture select
     - the ``job_start`` input net
     - 1
   * - tests on ``common``, ``limit`` and ``phase``
     - outputs of ``u_resolver.common[8:4]``, ``step`` and ``phase``, and
       the base's ``limit`` nets where they exist as such
     - about 12
   * - length equality
     - outputs of ``u_resolver.side_key_length`` of both sides
     - up to 11
   * - user-lane clears
     - the clear of each lane (``limit <= k``), shared by both sides
     - about 24
   * - inverted decision
     - compare result ahead of the D input of ``u_resolver.decision``
     - 1
   * - phase 5 branch and end test
     - next-state logic of ``u_resolver.phase`` and ``state``, and the
       enable of ``step``
     - about 10

The lane clears are the weak point. If synthesis folded the clear into
each bit, there is no net per lane, and clearing the user lanes bit by
bit would cost up to 128 gates. The cut then moves to the outputs of
``u_resolver.common``, whose only loads in the base are the lane clears,
and the resolver feeds them ``common - 8`` in the user-only compare. That
form differs from the patch in states that the resolver never reaches (a
``limit`` below 8 in the user-only compare). A proof that matches flops
one to one can fail on such states, so in that case the RTL patch is
rewritten to the same form, and the benches are run again, before the
layout change.

The layout change must report two figures, which go into its run record
before sign-off: the cells and flops that the netlist edit adds, against
120 and 4, and the instances that ECO placement adds or moves, counted by
comparing the placed ECO database with the frozen one, against 400. The
equivalence check then proves the edited netlist equal to the patched
sources. Neither figure exists yet. The synthesis figures below are
background only.

Scan. The six flops become scan flops of the cell that the base uses,
so every chain still inverts once per flop. ``u_regs.internal_keys``
joins chain 8 on ``ring_clk``, and the five ``clk`` flops join one of
chains 0 to 7 near where they are placed. The layout change's script must
report each new flop's chain and position. The chain table is then
traced again from the ECO layout, and the scan shift simulation runs on
the ECO netlist with the new lengths.

Synthesis of the patched sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the base and the patched partition with the same script
and settings. The patched run is ``make synth-eco``, which writes
``build/eco/merge_core/synth``, and the base is ``build/merge_core/synth``
from ``make synth-core``. Both use the partition's clock of 851 ps. The
synthesis gives the same netlist at any thread count, and a rerun of the
base at 4 threads was identical byte for byte.

.. list-table::
   :header-rows: 1

   * - cell group
     - base
     - patched
     - difference
   * - flops
     - 16,496
     - 16,502
     - +6
   * - AND, OR, NAND, NOR
     - 13,663
     - 13,488
     - -175
   * - AO, OA, AOI, OAI
     - 22,558
     - 22,590
     - +32
   * - XOR, XNOR
     - 1,102
     - 1,066
     - -36
   * - FA, MAJ
     - 894
     - 909
     - +15
   * - inverters
     - 9,037
     - 9,086
     - +49
   * - buffers
     - 550
     - 637
     - +87
   * - clock gates
     - 144
     - 144
     - 0
   * - all cells
     - 64,446
     - 64,424
     - -22

The six new flops are the only change in the flop count, and their
names in the netlist are ``u_regs.internal_keys``,
``u_resolver.internal_keys``, the two flops of
``u_resolver.u_internal_sync``, ``u_resolver.user_clear_all`` and
``u_resolver.user_clear_upper``. The gate figure of -28 is not the size
of the change. Across 139 cell types, 2,736 cells change in count, and
the same happens for edits that add no logic:

.. list-table::
   :header-rows: 1

   * - edit to the base sources
     - cells
     - cells changed in count, summed over types
   * - a wire renamed in ``tie_resolver``
     - 0
     - 0
   * - ``phase != 4`` written as ``phase < 4``, unreachable codes only
     - +33
     - 2,911
   * - ``step <= 2`` written as ``step <= step + 1`` where ``step`` is 1
     - -247
     - 2,813
   * - this change
     - -22
     - 2,736

Any edit of the resolver's logic moves the mapping of the whole
partition, so the partition's cell difference carries an error of a few
hundred cells either way and cannot show whether 120 gates are kept. We
therefore also measured it in two ways that follow the change more
closely. These were one-off runs of copies of the script and are not
make targets.

.. list-table::
   :header-rows: 1

   * - run
     - gates
     - flops
   * - partition, operators built as in the base run
     - -269
     - +4
   * - partition, clock relaxed to 5 ns
     - +100
     - +4
   * - ``tie_resolver`` and ``core_regs`` (with the ring node) alone, 851 ps,
       operators built as in the base run of each
     - +63 (+46 and +17)
     - +4 (+3 and +1)

Counted by function, as in the cut point table, the change is 60 to 70
cells. The module runs gave +46 for the resolver and +17 for
``core_regs``, against about 59 and about 7 by function, so even these
carry remapping of the modules' own cells, and the two errors happen to
cancel in their sum. None of the synthesis figures measures the change
that the layout gets. That is the netlist edit above.

Layout change
-------------

The change reaches the layout as a stage on the routed partition,
``flow/eco.tcl`` (``make eco-core``). It reads
``build/merge_core/final/final.odb`` and leaves it as it is. The stage
writes the frozen netlist from that database, and
``scripts/eco_patch.py`` computes the edit against the synthesis of the
patched sources (see the run record of the change for how the edit is
found and proved). The stage then applies the edit to a copy:

- New cells are placed at the mean of the pins that they connect to and
  legalized with every base cell locked.
- A new input on a base net that has a buffer tree takes the copy whose
  driver lies nearest, through buffers and pairs of inverters. The
  ``clk`` reset, whose register drives a single inverter in the base,
  would otherwise take every new reset load on its own output.
- Each new flop takes the clock leaf of the nearest register with the
  same ungated clock source, the scan enable of the nearest scan flop,
  and a place in the chain of its own clock just ahead of the nearest
  flop of that clock.
- Logic left without loads is swept, every touched net is routed again,
  and the repair on extracted wires of the repair stage runs.

The stage writes ``build/merge_core/eco/eco.odb``, ``eco.def`` and
``merge_core.v``, then checks the result against the base. It fails on
any of these:

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - instances added or moved against the base
     - 400
   * - gates and flops added
     - 120 and 4, unless ``signoff/pending`` lists ``merge_core_eco_gates``
   * - setup and hold WNS
     - the base's (0 where the base meets), unless
       ``merge_core_eco_setup`` or ``merge_core_eco_hold`` is listed
   * - router violations and wiring faults
     - 0
   * - clock tree cells, outline, pins and macros
     - unchanged
   * - clock path of each new flop, traced back from its clock pin
     - its own clock port, with no clock gate on the way
   * - chains, traced again from every scan input
     - each ends at its own scan output, and each new flop sits on a
       chain of its own clock

The stage prints each new flop's clock leaf, clock path, chain and
position. We ran the clock path and chain checks once on the base
database with a register behind a clock gate taken as a new flop, and
they failed on that register alone.

The rest of the change's hand-off follows from the stage's database:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-gds-core``
     - ``build/merge_core/eco/eco.gds``
   * - ``make eco-abstract-core``
     - LEF, Liberty per corner and mean latencies in
       ``build/merge_core/eco/abstract/``
   * - ``make eco-views-core``
     - netlist, SDC of both modes and SPEF in ``build/merge_core/eco/views/``
   * - ``make eco-close-top``
     - the base top's final layout timed on the changed partition's views
       and repaired where they miss, by the top's closing stage,
       ``build/neuse_mrg/eco_close/eco.def``
   * - ``make eco-gds-top``
     - that layout streamed with the changed partition,
       ``build/neuse_mrg/eco/eco.gds``
   * - ``make equiv-eco-core``
     - proof of the ECO netlist against the patched sources
   * - ``make test-equiv-eco``
     - the same proof on the base partition, which must fail
   * - ``make eco-designs``
     - design lists of both levels for sign-off, with the patched
       sources, the patched benches and the runs of ``eco/``

The shift simulation reads the ECO layout with
``make scan-sim-core SCAN_DEF_merge_core=build/merge_core/eco/eco.def
scan_dir=build/merge_core/eco/scan``, and ``scan-sim-top`` with the same
settings runs the base top on the changed partition. The sign-off
configurations are ``signoff/merge_core_eco.toml`` and
``signoff/neuse_mrg_eco.toml``. Their ``[frozen]`` tables start from the
base's final DEF of each level, and each has the goal
``eco_cells_added_or_moved`` (at most 400 at each level). The changed
partition's ``fill_ready`` leaves it 3.9 ps later at SS, and on the base
top the path from it to a fill entry's clock gate then missed by 3.5 ps
on the open router's extraction, so the top of the change has a repair of
its own (``runs/eco.rst``). Its ``[frozen]`` table keeps the clock tree,
pins, pin order and outline; its netlist and placement may change within
the goal.

Measured on the final base partition:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - gates and flops added (expected 120 and 4)
     -
     - 179 and 6
   * - instances added, removed, resized, moved
     -
     - 209, 78, 99, 46
   * - instances added or moved (limit 400)
     -
     - 255
   * - setup WNS and TNS at SS (ps)
     - 0.0 and 0.0
     - 0.0 and 0.0
   * - hold WNS at FF (ps)
     - 0.0
     - 0.0
   * - router violations
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - new flop
     - clock leaf
     - chain and position
   * - ``u_regs.internal_keys``
     - ``clknet_leaf_1_ring_clk``, 4 cells from ``ring_clk``
     - chain 8, 116 of 264
   * - ``u_resolver.internal_keys``
     - ``clknet_leaf_69_clk``, 11 cells from ``clk``
     - chain 3, 1,610 of 2,033
   * - ``u_resolver.u_internal_sync.q``
     - ``clknet_leaf_42_clk``
     - chain 3, 237 of 2,033
   * - ``u_resolver.u_internal_sync.stage1``
     - ``clknet_leaf_41_clk``
     - chain 4, 34 of 2,030
   * - ``u_resolver.user_clear_all``
     - ``clknet_leaf_125_clk``
     - chain 3, 556 of 2,033
   * - ``u_resolver.user_clear_upper``
     - ``clknet_leaf_69_clk``
     - chain 3, 513 of 2,033

No clock gate lies on the path of any of the six. The stage meets the
instance limit, setup and hold, and the gate and flop counts are over
the expectation. The run record of the change gives the causes.

Verification
------------

The existing benches pass on the patched sources with the bit at 0, and
``merge_core_tb +test=compare_mode`` with ``+eco`` passes with it set.
Without ``+eco``, that test fails as intended on the read-back of
``CORE_CTRL``, since it expects the base revision's reserved bit.

The random keys of the benches seldom reach the cases where the compare
rule has edges, and the register and reset cases need their own timing,
so the testbench of the change should contain these cases directly. The
compare cases:

- user parts that differ only in their last byte, with that byte in each
  lane 0 to 7 of its chunk, for keys of equal and of different lengths
- keys of equal length and equal user parts whose trailers differ only in
  their first byte, only in their last byte, or not at all
- two 20-byte keys whose trailers differ first at byte 12, and pairs whose
  first trailer difference lies in each of lanes 4 to 7 of the chunk that
  ends the user part, so that phase 5 decides on the words of phase 4
- keys of 16 bytes against keys of 16 and of more bytes, where the user
  part is exactly the prefix
- keys of 9 to 15 bytes tied on their prefix with keys of 16 bytes and
  more, whose user parts are at least as long as the short key
- a job whose order is cyclic (a short key that goes on past the whole
  user part of a long key), checked only for every record sent once and
  each run's records in run order

The register, crossing and reset cases:

- read-back of a write with only bit 0 set (reads 1), only bit 8 set
  (reads 0) and only bit 120 set (reads 0)
- a write of 1, then more than 100 idle ``clk`` cycles, then a start, and
  the job runs in the internal mode; this one matters on the ECO netlist,
  where a clock gate in front of a new flop would show
- a ``job_start`` on the fourth ``clk`` edge after the ``ring_clk`` edge
  that takes the write's last byte, which runs in the new mode, and one on
  the third edge, which may run in either mode but must keep one mode for
  the whole job
- a write during a job, which keeps its mode while the next job takes the
  new one
- ``rst_n`` alone, after which the bit reads back as written and the next
  job uses it
- ``ring_rst_n`` alone during a job in the internal mode, which finishes
  in that mode while the bit reads 0 and the next job runs raw
- at the top, a write of 1 with a start pending, then ``ring_rst_n``
  before the running job ends, after which the pending job runs raw
- at the top, a write while a start is pending, after which the pending
  job runs wholly in one mode, either one
- both resets after power-up, after which no decision of the first job
  is unknown in four-state simulation

The change's testbench (``eco/tb.patch``, runs in ``eco/merge_core.runs``
and ``eco/neuse_mrg.runs``) holds the compare cases in
``merge_core_tb +test=internal_order``, and the register, crossing and
reset cases in ``merge_core_tb +test=internal_control`` and
``neuse_mrg_tb +test=internal_keys``. ``neuse_mrg_tb
+test=internal_pending_reset`` pulses ``ring_rst_n`` alone while a job
runs in the internal order with a start pending. The running job must
finish in that order, the bit must read 0, and the pending job must run
raw. A second round writes the bit again before the pending job starts;
that job may take either order but keeps it throughout, and the job after
it must run internal. ``merge_core_tb +test=first_job_known`` starts from
unknown registers, applies both resets and runs an internal-mode job of
trailer ties, checking every output port for unknown bits in each ``clk``
cycle. ``make test-bench-eco-unknown`` shows that check failing on a copy
whose ``out_data`` register has lost its reset. A control register
without its reset does not serve as the bad input, because the simulator
takes the else branch of an unknown reset and loads a known value. The
idle write is simulated on the ECO netlist by the sign-off command's
gate-level runs of the partition's change.

We ran ``internal_order`` (seed 12) and ``internal_control`` (seed 11,
from a random start state) once in the simulator on the patched sources,
outside the bench's own runner. Both passed, with 4,133 and 3,099 checks.

We ran random jobs of the first kind and of the short-key kind in the
internal mode against a reference order as in the interface note, with
seeds 31 to 33. These were one-off runs of a copy of the bench and are
not part of it. They pass on the patched sources and fail on the base. A
copy of the patched sources that leaves the last user byte out of the
first compare passes the bench's internal-key runs and the jobs of the
short-key kind, and fails those of the first.

A second one-off test wrote ``CORE_CTRL`` with only bit 8, only bit 120
and only bit 0 set, and checked the read-back of each (0, 0 and 1). It
then ran eight jobs of equal-length keys (16, 17, 19, 20, 21, 23, 24 and
32 bytes) on one user part, whose trailers first differ at a random byte,
in the internal mode. With seeds 41 and 42 it passes on the patched
sources. With seed 41 it fails on the base, on a copy that advances the
phase on ``phase != 4``, and on copies that load the register from bit 0
or bit 16 of ``data_shift``.
