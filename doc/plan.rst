Neuse-MRG plan
==============

Neuse-MRG merges sorted runs of byte-packed key-value records that it
fetches from DRAM. Four merge cores each take up to sixteen runs and send
their records in key order as one output run. A shared top fetches the
runs over one AXI4 read manager with 256-bit data, stages the four outputs
and sends them on one 256-bit AXI4-Stream. Software loads the runs'
descriptors and starts jobs over an 8-bit register ring. The kit is ASAP7.
The core clock is 1.175 GHz (851 ps) at SS, 0.63 V and 100 C, and hold is
also closed at FF.

Each core decides one record every five cycles when the key prefixes
differ, so the block merges 940 M records/s for records of up to 24 bytes.
The core is the hard part of the design. Its sixteen input banks sit in two
tiers, and every horizontal wire of the core runs in the band between
them, which is where we expect routing to fail first.

What is seen at the ports and registers of both levels is fixed in the
*Neuse-MRG interface* note. This plan does not repeat it, and where the two
overlap the interface note governs.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level and module
     - ``neuse_mrg``
   * - partition level and module
     - ``merge_core``, four instances ``u_core0`` to ``u_core3``
   * - core clock and reset
     - ``clk`` (851 ps), ``rst_n``
   * - ring clock and reset
     - ``ring_clk`` (10 ns, asynchronous to ``clk``), ``ring_rst_n``
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - sizing parameter
     - ``WAYS``, runs per core, 16 planned, 8 to 16 accepted
   * - memory wrappers
     - ``bank_ram``, ``desc_ram``, ``stage_ram``
   * - cell wrappers
     - ``clock_gate``, ``sync_cell``

Cores are numbered along the ring. Core 0 is the upper west partition,
core 1 the lower west, core 2 the lower east and core 3 the upper east.

Records, runs and jobs
----------------------

A record is a key length byte, a two-byte little-endian value length, then
the key and the value. Keys compare as unsigned bytes, a key that is a
proper prefix of another sorts first, and equal keys leave in run order. A
job has up to ``4 * WAYS`` runs, and run ``r`` goes to core ``r / WAYS``,
way ``r % WAYS``. Each core merges its own runs, and the four cores never
wait for each other.

The interface note gives the rules that the ports show, and we build to
them as written:

- the record format and the output format (section Records, runs and jobs)
- what a cut record, a read error and an absent run do (section Run errors)
- start, pending start and rejected writes (section Job control)
- which requests may meet on one resource, and the outcome (section
  Conflicts)

Normal operation is a job of full runs. Software writes the descriptors of
the next job into the idle descriptor memory while the current job runs,
then writes ``START``. The next job starts as soon as the current one is
done.

Merge core
----------

Bank
~~~~

Each way has one ``fakeregfile_128x64`` behind ``bank_ram``, a two-port
memory of 128 words of 64 bits. It holds the run's next 1 KB as four
quarters of 256 bytes (32 words, one AXI burst of eight beats). Byte ``n``
of the run lives at bank byte ``n mod 1024``.

- Each quarter counts the words written into it since it was last freed.
  A read may target any written word, so a parser can start on a quarter
  before its burst has finished landing.
- A quarter is freed when the assembler has taken the last byte that it
  needs from it. Only then does the way ask for a refill.
- Reads therefore never target an unwritten word, and writes never target
  a word that is still needed. The two ports never meet on one word.

Fill unit and landing storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill unit takes 256-bit beats from the top whenever ``fill_ready`` is
high. It holds them in a landing storage of 16 slots (two bursts), each
with its way, error flag, final flag and byte count. A beat is written into
its bank as four 64-bit words over its tier's write bus, one word a cycle.
The two tiers drain in parallel.

A burst arrives in eight cycles and takes 32 cycles to drain into one tier,
which is why the storage holds two bursts. ``fill_ready`` falls only when
every slot is full.

Beats for a way that has ended, and beats that arrive after ``job_done``,
are taken and dropped without a write. ``job_done`` is raised only when the
last output beat has been taken and the landing storage is empty.

Run parser
~~~~~~~~~~

One parser per way sits beside its bank. It holds three things in flops:

- the head record, which is the way's entry in the loser tree
- the lookahead, the record after the head, parsed and ready to enter the
  tree
- the kept words, the two or three bank words that hold the header and
  first key bytes of the record after the lookahead, read while the way
  waits.

For the head and the lookahead it keeps the record's fields: key length (8
bits), value length (16), the eight raw bytes that follow the header (64)
and the record's byte offset in the bank (10), 98 bits in all. The tree gets
a compare copy of the first eight key bytes in which bytes beyond a short
key are zero. The raw bytes stay untouched, because for a key under eight
bytes they already hold the first value bytes, which the assembler then need
not read.

A record becomes ready only when its header and whole key (at most 258
bytes) are written in the bank. A record whose header or key can never be
whole ends the run before it. A record whose value is cut is still sent,
and its missing bytes are zeros (interface note, section Run errors).

Loser tree
~~~~~~~~~~

Each node holds the losing entry of its last compare: the compare copy of
the prefix, an exhausted bit above it and the run index. A replay moves the
new leaf entry up one level per cycle. At each level it is compared with
the stored loser, the larger of the two stays and the smaller goes on up.
An entry with the exhausted bit set is larger than every live entry. Two
exhausted entries are ordered by run index without the tie resolver, and
an exhausted root ends the core's job.

At ``WAYS`` = 16 the tree has four levels and at 8 it has three. A link
between levels carries 69 bits (prefix 64, exhausted 1, index 4).

Tie resolver
~~~~~~~~~~~~

When a node sees equal prefixes of two live entries, the replay holds and
the resolver takes over. It reads 8-byte key chunks from both runs' banks,
from key byte 8 on, until the chunks differ or one key ends, and its
decision drives that node's swap. A key that ends first wins, and on full
equality the lower run index wins. Where either key is eight bytes or
shorter, the lengths decide without a read. The resolver never starts
against an exhausted entry, and it never waits on a read port, since both
keys are already whole in their banks.

Ties have no rate requirement. Two banks in one tier share that tier's read
bus on alternate cycles. The resolver is one module with a single decision
output into the replay, which keeps the late change local (see Late-change
provisions).

Bank read arbitration and tier buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's read port serves, in order, the tie resolver, the parser and
the assembler. The parser reads its own bank through the bank interface
flops in the gap beside the bank. The resolver and the assembler sit in the
middle of the band and reach the banks over the tier buses:

- one 64-bit read bus per tier with a one-hot select, shared by the
  resolver and the assembler, the resolver first
- one 64-bit write bus per tier from the landing storage, with its word
  address and a write enable for each bank
- one winner-field bus per tier, which carries the winner's 98 bits of
  fields from its parser to the assembler's queue.

Output assembler
~~~~~~~~~~~~~~~~

The assembler takes winners from a four-entry queue. It takes each record's
header and first eight bytes after the header from the winner's fields and
reads only the rest from the bank, one word a cycle over the tier bus. It
packs the bytes into 256-bit beats. Every beat of a job is full but the
last. A core with no records sends a single beat with every keep bit low.
For a record with a cut value it sends zeros up to the declared length.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has an 8-bit ring node on ``ring_clk`` with the registers
``CORE_CTRL``, ``CORE_STATUS``, ``CORE_RECORDS`` and ``CORE_CONFIG``.
Control bits cross to ``clk`` one synchronizer each and are captured when a
job starts. Status and counts cross back by toggle handshake and are held
as copies on the ring side. Bit 0 of ``CORE_CTRL`` is reserved for the late
change.

Shared top
----------

- Ring node and top registers. Job control, status, ``TOP_CONFIG`` and the
  descriptor write window at addresses 0x00 to 0x3F.
- Descriptor store. Two ``fakeram7_128x64`` behind ``desc_ram``, one job
  each, 64 runs of two 64-bit words. Their valid bits are 128 flops beside
  the memories, cleared by ``rst_n`` and, for one memory, when its job
  ends. The scheduler keeps each run's fetch progress in the active memory
  by read-modify-write.
- Prefetch scheduler. Serves the four cores' refill requests round-robin
  and issues one AXI read of up to eight 32-byte beats per request, with
  ARID the core and way. A run never has more reads outstanding than free
  quarters. It records which burst holds a run's last byte, for the
  distributor.
- Fill distributor. Registers the R channel into a three-beat queue,
  steers each beat by RID to its core with its error flag, and marks a
  run's final beat with its count of valid bytes. RREADY is low while the
  queue is full, which happens while the core of the beat at its head has
  no free landing slot, so a beat for another core waits too, and while
  the level is in reset. Out of reset it is never low for more than 8
  cycles in a row.
- Output staging. One ``fakeram7_256x256`` behind ``stage_ram`` per core,
  8 KB each, with a small skid buffer because the memory is single-port.
- Output arbiter. Round-robin over packets of up to eight beats. TID
  carries the core, TLAST ends a packet, TUSER marks a core's last packet
  of a job and TKEEP marks valid bytes.

The top counts a job as done only when every core has sent its last beat,
every read that it issued has returned and every landing slot is empty.
Data of a run that ended early therefore cannot reach the next job's banks.

Throughput and budgets
----------------------

Replay loop
~~~~~~~~~~~

The loop is fixed at one tree level per cycle, plus one cycle to load the
winner's lookahead into its leaf. The tables count cycles from
a win at the end of cycle 0, in the hardest case, where the same run wins
again at once. Bank reads return one cycle after they are issued.

At ``WAYS`` = 16:

.. list-table::
   :header-rows: 1

   * - cycle
     - loser tree
     - winner's parser
     - winner's bank read port
   * - 1
     - lookahead loaded into the leaf
     - kept words parsed into the new lookahead
     - parser, first kept word
   * - 2
     - level 1
     -
     - parser, second kept word
   * - 3
     - level 2
     -
     - parser, third kept word (start alignments 6 and 7), else assembler
   * - 4
     - level 3
     - kept words complete
     - assembler
   * - 5
     - level 4 (root), next winner known
     -
     - assembler
   * - 6
     - next leaf load
     - next lookahead from the kept words
     - parser

At ``WAYS`` = 8:

.. list-table::
   :header-rows: 1

   * - cycle
     - loser tree
     - winner's parser
     - winner's bank read port
   * - 1
     - lookahead loaded into the leaf
     - kept words parsed into the new lookahead
     - parser, first kept word
   * - 2
     - level 1
     -
     - parser, second kept word
   * - 3
     - level 2
     -
     - parser, third kept word, else assembler
   * - 4
     - level 3 (root), next winner known
     - kept words complete
     - assembler
   * - 5
     - next leaf load
     - next lookahead from the kept words
     - parser

The parser knows where the record after its kept words starts before the
win, so its first read goes out in cycle 1 and the kept words are complete
within four cycles at both sizes. The loop is therefore five cycles at 16
ways and four at 8.

Winner's bank read port
~~~~~~~~~~~~~~~~~~~~~~~

During a streak of 24-byte records from one run, every record starts at
the same alignment ``a`` within a 64-bit word. The parser reads the 11
bytes of header and prefix of a later record, and the assembler reads the
13 bytes past the winner's fields.

.. list-table::
   :header-rows: 1

   * - start alignment ``a``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - parser words, ``ceil((a + 11) / 8)``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 3
     - 3
   * - assembler words, ``ceil(((a + 3) mod 8 + 13) / 8)``
     - 2
     - 3
     - 3
     - 3
     - 3
     - 2
     - 2
     - 2
   * - reads per decision
     - 4
     - 5
     - 5
     - 5
     - 5
     - 4
     - 5
     - 5

The worst case is 5 reads and the mean 4.75 (2.25 for the parser and 2.5
for the assembler), against the five read cycles of a decision at 16 ways.
Because the fields carry the eight raw bytes after the header, a key under
eight bytes costs no more. Had the fields carried only the zero-padded
key, a 1-byte key would leave 20 bytes for the assembler and need up to
seven reads.

At 8 ways a decision has four read cycles, so a streak from one run is
held by the read port to 4.75 cycles a record on average and 5 at worst.
The assembler's queue absorbs the difference. Records from different runs
still go at one per four cycles.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - available
     - needed
     - basis
   * - decision rate, one core
     - 1 record per 5 cycles
     - 1 per 5 cycles
     - 5-cycle replay at 16 ways
   * - block
     - 4 x 1.175 GHz / 5 = 940 M records/s
     -
     -
   * - bank write port and tier write bus
     - 8 bytes per cycle
     - 24 / 5 = 4.8 bytes per cycle
     - one beat per four cycles per tier
   * - AXI read data
     - 32 bytes per cycle
     - 4 x 4.8 = 19.2 bytes per cycle
     - all four cores in a streak
   * - output, one core
     - 32 bytes per cycle into staging
     - 4.8 bytes per cycle
     - staging absorbs stream back-pressure

The throughput figure ``records_per_kcycle`` must reach 200 for a core and
800 for the top, on the workload that the interface note defines. At 16
ways 200 is exactly the decision rate, so the steady state has no cycle to
lose. At 8 ways the ceiling is 250 for records from different runs and at
least 200 for a streak from one run.

Prefetch lead
~~~~~~~~~~~~~

When the assembler frees a quarter, the other three quarters (768 bytes)
still hold data, and the parser is about 40 bytes ahead of the assembler
(head, lookahead and kept words). The parser reaches the refilled quarter
after (768 - 40) / 4.8 = 152 cycles at the streak's rate.

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - read latency, address handshake to first beat
     - 96
   * - request and fill path through the registers of both levels
     - about 12
   * - R channel shared when all four cores refill at once (three bursts ahead)
     - 24
   * - total
     - 132
   * - lead
     - 152
   * - spare
     - 20

This is why the throughput figure is specified at a latency of 96
cycles.

Next job's descriptors
~~~~~~~~~~~~~~~~~~~~~~

A ring write is one 18-byte frame. Loading a job of 64 runs takes 64 frames
of 18 bytes, 1,152 ring cycles or 11.5 us at 100 MHz, and ``START`` adds
one frame, 11.7 us in all. Runs that are not written are absent, so a job
with fewer runs loads faster.

Back-to-back jobs keep the cores busy when a job runs for at least 11.7 us,
which is 13,750 ``clk`` cycles. At one record per five cycles that is about
2,750 records per core, or 66 KB per core for 24-byte records (about
4.1 KB per run for 64 runs). A shorter job leaves the cores idle while the
ring catches up. Every job change also costs the first fill, which no job
length hides. If each core asks for the first quarter of every live way
before any second quarter, that is about 620 cycles (96 of latency, 12 of
path and 512 beats for the first quarter of all 64 runs).

Clocks, resets and test
-----------------------

Clocks
~~~~~~

- ``clk`` (851 ps) and ``ring_clk`` (10 ns) are unrelated. Both enter on
  the west edge of the die and of each partition. In ``shift`` mode both
  run at 10 ns.
- The only crossings are ``sync_cell`` (two flops) for single bits and
  toggle handshakes for multi-bit values, whose data is held stable until
  the far side has taken it. Control bits are captured on ``clk`` at job
  start, so a ring write or a ring reset in mid-job changes nothing until
  the next job.
- Every clock gate is a ``clock_gate`` on the ASAP7 ICG cell, with its test
  enable on ``scan_en``. Every register group that has an enable is gated,
  and every gate's enable includes its domain's reset, so that a
  synchronous reset reaches gated registers.
- The bank clock pins take an earlier tap of the partition's tree than the
  registers around them, three levels above the nearest register's leaf.
  The tap is set by the hold that it must cover: the banks' 50 ps input
  hold at FF, with the 10% derate of a typical-only view, less the fastest
  register-to-bank path (a register's clock-to-output of about 45 ps and
  one gate). That leaves about 15 ps to be met by skew, and the three-level
  tap gives 16 ps at FF (30 ps at SS). Setup into a bank loses those 30 ps
  at SS and the bank's read data gains them. A fourth level (28 ps at FF,
  52 ps at SS) cost the bank read enables their setup.
- Every partition input is registered before it reaches a bank, and no
  bank drives an output without a register, so no bank is a port register.
- The top's tree balances the partitions' clock pins, using their insertion
  delay, against its own registers. The top's port registers on the north
  edge sit on one balanced branch that targets the level's mean latency.

Resets
~~~~~~

Both resets are asynchronous at the pins and pass through a reset
synchronizer in each level (two ``sync_cell`` flops and one register).
Every flop resets synchronously, since ASAP7 scan flops have no
asynchronous reset. A level leaves reset on the third rising edge of the
reset's own clock after the pin rises.

``rst_n`` is also ARESETn of both AXI interfaces, so the far side drops its
outstanding bursts and its stream state with ours. The pin also gates
ARVALID and TVALID directly, so both are low from the moment it falls, as
AXI requires, while every other output follows the synchronized reset.
No port accepts a transfer while the logic behind it is in reset. Each
side of a handshake between the clocks is cleared by its own domain's
reset and by the other domain's reset seen through a synchronizer. What
each reset alone does is given in the interface note, section Resets.

A reset must be held long enough for three things, which we add rather
than overlap:

- its own domain sees it and its register asserts (3 cycles)
- the other domain sees it through its synchronizer (3 cycles of that
  clock)
- the other side's synchronizer stages of each handshake settle to their
  reset values (2 more cycles of that clock).

We count every term in ``ring_clk`` cycles, because the ring clock is the
slower one and so bounds each term in either domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 3 + 3 + 2 = 8 ``ring_clk`` cycles, 80 ns (95 ``clk`` cycles)
   * - ``ring_rst_n``
     - 3 + 3 + 2 = 8 ``ring_clk`` cycles, 80 ns

Both clocks must run during a reset.

Scan
~~~~

- Full scan, in the ``shift`` mode at 10 ns.
- Each partition has eight ``clk`` chains and one ``ring_clk`` chain. At
  the top, chain ``i`` runs through chain ``i`` of cores 0, 1, 2 and 3, as
  the RTL joins them, and then through the top's own segment ``i`` to
  ``scan_out``. Every partition scan input is then driven as in the RTL,
  and only the scan outputs are rewired. So the top has nine chains
  and the ports ``scan_in`` and ``scan_out`` are nine bits wide at both
  levels.
- Chains are stitched by location after the first global placement, and
  never across clock domains.
- The scan scripts read the chains from the database and never from a
  fixed list, so flops added later join the nearest chain of their own
  clock.

Size
----

We plan about 60,000 instances per partition and 30,000 in the top's own
logic, so about 270,000 instances and 70 SRAMs for the block (64 banks, two
descriptor memories and four staging memories). At ``WAYS`` = 8 a core
sheds about 45% of its instances. Each level stays under the 110,000
synthesized cells that one sign-off run of a level fits on the build
machine.

The trial synthesis count replaces the plan in this table, and the
outline below is then derived again from it.

.. list-table::
   :header-rows: 1

   * - level
     - planned instances
     - trial synthesis count
   * - ``merge_core``, ``WAYS`` = 16
     - about 60,000
     - not yet measured
   * - ``merge_core``, ``WAYS`` = 8
     - about 33,000
     - not yet measured
   * - ``neuse_mrg``, own logic
     - about 30,000
     - not yet measured

The sign-off limits carry larger planned sizes (120,000 for the partition
and 60,000 for the top). The sign-off size check holds a synthesized
netlist to 1.5 times those, so they are bars and not this estimate.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is 62%, counting cells and macros over the core area, and the
outline is a rectangle twice as wide as tall.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - banks
     - 16 x 8.36 x 33.6 um
     - 4,494 um²
   * - cells
     - 60,000 x 0.124 um²
     - 7,440 um²
   * - cells and banks
     -
     - 11,934 um²
   * - core area at 62%
     - 11,934 / 0.62
     - 19,249 um²
   * - core, width twice height
     - sqrt(19,249 / 2) = 98.1
     - about 196 x 98 um
   * - partition outline, 1.08 um margin each side
     -
     - about 198 x 100 um

The mean cell area of 0.124 um² assumes one flop in five, at the size of
its scan twin (0.36 um²), and the rest at about 0.065 um². The floorplan
stage derives the exact outline in the same way from the trial netlist's
own area, rounded to whole rows of 0.27 um and sites of 0.054 um. The
outline is fixed at RTL freeze.

The RTL is frozen. The frozen netlist has 11,125 um² of cells, flops
counted as their scan twins, and 4,494 um² of banks, so the outline at 62%
is 436 rows by 3,963 sites:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um²)
   * - ``merge_core``
     - 214.002 x 117.720
     - 216.162 x 119.880
     - 25,913
   * - ``neuse_mrg``
     - 468.342 x 375.840
     - 470.502 x 378.000
     - 177,850

The partition's band between the tiers is 50.45 um, wider than the 30.8 um
above, because the netlist grew to 64,471 cells and the outline with it.
The top's outline follows from the partition's, with channels of 11.50 um
between the columns and 11.88 um between the rows, and the 100 um strip.

Partition placement
~~~~~~~~~~~~~~~~~~~

- Two tiers of eight banks, ways 0 to 7 along the north edge and 8 to 15
  along the south edge, west to east. Each tier is one bank high, 33.6 um,
  which leaves a band of 98 - 2 x 33.6 = 30.8 um between the tiers.
- The banks stand at a pitch of 196 / 8 = 24.5 um, each at the east end of
  its column, in orientation R0. A bank's pins are on its west edge, so it
  faces a gap of 24.5 - 8.36 = 16.1 um that holds its parser and its bank
  interface flops.
- A bank blocks M1 to M4 over its whole area. No horizontal wire can cross
  a tier, so every horizontal bus runs in the band.
- The loser tree lies in the band. Each lowest node sits between its pair
  of columns, each higher node beside its inner child, and each tier's top
  node and the root in the middle. The tie resolver and the assembler sit
  beside the root.
- The fill, refill, output and job pins are gathered in the middle of the
  north edge, above the fill unit, its landing storage and the output
  registers, which sit in the upper middle of the band. Their wires reach
  the band on M5 over the north tier.
- Clocks, resets, ring and scan pins are on the west edge at the band's
  height, next to the ring node.

At ``WAYS`` = 8 the same arithmetic gives a core of about 143 x 72 um, which
cannot hold two 33.6 um tiers and a band. If trial synthesis leads to 8
ways, the eight banks go in one tier along the north edge at a pitch of 17.9
um, with gaps of 9.5 um, and all buses run in the 38 um below it. That
floorplan needs its own band estimate before RTL freeze.

Band track budget
~~~~~~~~~~~~~~~~~

The band is 30.8 um tall, and its horizontal tracks come from M2 and M4.
The ASAP7 technology LEF gives M2 a pitch of 36 nm with 45 nm at the first
and last track of a row, so each 0.27 um row holds seven M2 tracks, one of
which carries the rail. M4 has a pitch of 48 nm.

.. list-table::
   :header-rows: 1

   * - layer
     - use in the partition
     - horizontal tracks in the band
   * - M1
     - cell pins and rails (vertical)
     -
   * - M2
     - rails and local wiring
     - 114 rows x 6 = 684
   * - M3
     - local wiring (vertical)
     -
   * - M4
     - band buses and the bank pins
     - 30.8 / 0.048 = 641
   * - M5
     - supply straps and pins, links over the tiers, north pins (vertical)
     -
   * - total
     -
     - 1,325
   * - after the 25% layer adjustment of the kit's global routing setup
     -
     - about 1,000

We estimate the demand with a rectilinear Steiner tree over the pins of one
bit of each bus. Steiner points are taken only on the grid of lines through
the pins, which Hanan's theorem allows (*Steiner Tree Problems and
Approximation Methods for Their Solution*, section 3.1), and chosen one at
a time by the iterated 1-Steiner method (*Minimum Steiner Tree
Approximation using Binary Image Skeletons*, section 1). The minimum
spanning tree over the same pins bounds the result within 3/2 (*Steiner
Tree Problems and Approximation Methods for Their Solution*, section 3.2).
Over the buses with many pins our trees come out about 5% shorter than
the spanning trees, in line with the 4 to 7% that *Minimum Steiner Tree
Approximation using Binary Image Skeletons*, section 4, reports for similar
point counts. The demand at a
vertical cut is the number of tree segments that cross it. A bus whose pins
lie on both sides of a cut must cross it at least once, so the demand at
the middle follows from the bus topology and hardly from the tree method.

Pin positions, in um from the core's south-west corner:

.. list-table::
   :header-rows: 1

   * - pins
     - position
   * - tier bus taps, one per column ``c`` = 0 to 7
     - x = 8.1 + 24.5 c, at y = 64.4 (north tier) and y = 33.6 (south tier)
   * - read bus end, shared by resolver and assembler
     - (95, 47)
   * - assembler queue (winner fields)
     - (92, 52)
   * - landing storage (write buses)
     - (119, 57)
   * - root, resolver
     - (98, 49), (98, 45)
   * - lowest tree nodes
     - x = 24.5, 73.5, 122.5, 171.5, at y = 57 (north) and 41 (south)
   * - column status and control
     - each gap's centre to the root
   * - port buses
     - north edge pins in the middle of the edge, units below them in bit
       order

Demand at the worst cut, just either side of the root (x = 90 and 100):

.. list-table::
   :header-rows: 1

   * - bus
     - nets
     - tracks at the worst cut
   * - read data, two tiers
     - 2 x 64
     - 128
   * - read address and selects
     - 2 x (8 + 8)
     - 24
   * - write data, two tiers
     - 2 x 64
     - 128
   * - write address and enables
     - 2 x (8 + 8)
     - 24
   * - winner fields, two tiers
     - 2 x 98
     - 196
   * - winner selects
     - 2 x 8
     - 8
   * - tree links (two per cut, one in each tier's half)
     - 69 each
     - 138
   * - tie flags and decisions
     - 2 per node
     - 8
   * - column status and control
     - 12 per column
     - 48
   * - fill and output port buses
     - 561
     - 0
   * - total
     -
     - 702

The worst cut needs about 700 tracks, 70% of the adjusted 1,000 and 53% of
the 1,325 raw tracks. Averaged over the band's length the demand is 567
tracks, 57% of the adjusted count. This is more than the half that the
floorplan budgets. The data buses alone take 452 tracks, so no placement of
the units brings the total under half.

We keep the buses as planned and let the first global route decide. The
partition must route globally with no overflow in the bank channels, and we
record that before detailed routing. If it overflows, the first remedy is
to send the winner's fields in two halves over two cycles (49 wires per
tier, 98 tracks fewer), which the four- or five-cycle decision leaves room
for. That is a change of the architecture and gets a review before it is
made.

The port buses run vertically on M5 over the north tier into units below
their pins, in bit order. Their 585 pins over the middle 111 um of the
north edge use about a quarter of the M5 tracks there, after the supply
straps.

Top outline
~~~~~~~~~~~

The top is a 2 x 2 array of partitions under a strip along the north edge,
with 12 um channels between partitions and a channel's width at the west,
east and south edges and under the strip.

The strip holds:

- the AXI port registers along the north edge, under the pins
- the fill distributor and the output arbiter in the middle
- the four staging memories in a row, each 33.25 x 84 um, pins facing the
  logic beside them
- at the west end, the ring node, the top registers, the two descriptor
  memories (16.72 x 21.6 um each) and the prefetch scheduler.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - strip height
     - 6 (pins and port registers) + 84 (staging) + 2 (keep-out)
     - 92 um
   * - core width
     - 2 x 198.2 + 3 x 12
     - about 432 um
   * - core height
     - 2 x 100.2 + 3 x 12 + 92
     - about 328 um
   * - macros in the strip
     - 4 x 33.25 x 84 + 2 x 16.72 x 21.6
     - 11,894 um²
   * - own cells
     - 30,000 x 0.124 um²
     - 3,720 um²
   * - strip utilization
     - 15,614 / (432 x 92)
     - 39%

Signal wires to the lower partitions run over the upper ones on M6 and M7.
Each lower partition's 585 port wires come down on M7 over about 111 um of
the upper partition, a third of the M7 tracks there. The top routes on M1
to M7.

Top pins
~~~~~~~~

The north edge carries both AXI interfaces in the bridge's order, a byte of
``m_axi_rdata`` and then a byte of ``m_axis_tdata``, repeated across the
edge. The pin order file, which we write and hand off, gives the exact
order, the 110 address and control pins included.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - north edge pins (AXI read 328, stream 294)
     - 622
   * - M5 tracks along a 432 um edge, pitch 48 nm
     - 9,000
   * - M7 tracks along the edge, pitch 64 nm
     - 6,750
   * - span at every fourth track, M5 or M7
     - 119 um or 159 um
   * - span used, the middle 60% of the edge
     - about 260 um, a pin every 0.42 um

Both layers hold the pins easily. We place them on M5, like the
partition's north pins, at about one track in nine. Clocks, resets, ring
and scan take 41 pins on the west edge at both levels.

Timing budgets
--------------

Budgets count from the mean clock arrival at the level's registers. The
inside figure is what the period leaves after the outside budget and the
25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - outside
     - inside
   * - top
     - AXI4 read inputs
     - 340 ps
     - 486 ps
   * - top
     - AXI4 read outputs
     - 380 ps
     - 446 ps
   * - top
     - stream data outputs
     - 400 ps
     - 426 ps
   * - top
     - stream ready input
     - 340 ps
     - 486 ps
   * - top
     - ring, each way
     - 4.5 ns
     - 5.475 ns
   * - partition
     - fill, refill, output and job ports, both ways, but ``fill_ready``
     - 380 ps
     - 446 ps
   * - partition
     - ``fill_ready``
     - 560 ps
     - 266 ps
   * - partition
     - ring, each way
     - 4.5 ns
     - 5.475 ns

The partition's 380 ps outside cover the top's register, the wire across
the strip and over the upper partition, and the clock skew between the
levels. The longest case is a lower partition's far pin, about 370 um of
Manhattan distance from the middle of the strip.

.. list-table::
   :header-rows: 1

   * - part of the 380 ps
     - estimate
   * - top register, clock to output
     - about 60 ps
   * - up to 370 um of buffered M6 and M7 wire
     - about 200 ps
   * - clock skew between the levels, derates and margin
     - about 120 ps

For an output the same 380 ps cover the wire back and the setup of the
top's register. The 446 ps inside are ample, since every partition port
has its register within about 40 um of the pin.

``fill_ready`` is the exception. The top uses it at once to shift its
whole beat queue, after up to 250 um of wire over an upper partition, so
the top's side gets 560 ps and the partition keeps 266 ps from its
register to the pin.

The partition's inputs on ``clk`` have a minimum input delay of 20 ps. The
earliest that one can change is the fastest clock-to-output of a top
register at FF, about 30 ps, and we leave 10 ps of that to the balance of
the two levels' clocks. The top's timing on the partition's views, and flat
timing, hold the top to it. The scan inputs, and the top's AXI and stream
inputs, keep a minimum of 0.

The registers on port paths must agree within 5% of the period, 42.5 ps
of the mean. The early bank tap is about 30 ps off the nearest register at
SS and further off the mean, which is why every partition input is
registered before it reaches a bank.

Static IR drop
--------------

The limit is 2% of 0.63 V, 12.6 mV, on each rail. The drops of the two
levels add along the path from the top's straps to a partition's cells, so
we share the limit out between them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop
     - macro power
   * - partition
     - 1.2%
     - 7.6 mV
     - 16 banks x 1.5 mW = 24 mW
   * - top
     - 0.8%
     - 5.0 mV
     - 2 x 1.5 mW + 4 x 4 mW = 19 mW

The partition takes the larger share because its grid stops at M5 and must
reach the cells in the gaps between banks, which block M1 to M4. The top's
drop is taken on its wider M6 and M7 straps down to each partition's M5
supply pins. Those straps carry the current of all four partitions as well
as the top's own cells and memories. Cell power comes from the activity of
the sustained workload.

Late-change provisions
----------------------

A customer's internal-key format may need a second compare mode after
netlist freeze. In it the tie resolver compares keys without their last 8
bytes, a shorter key first, and then those 8 bytes in descending order, so
that the newer version of a key wins. Such keys are at least 16 bytes long,
so the cached prefix and the tree's compare stay as they are. We prepare
for it as follows:

- Bit 0 of ``CORE_CTRL`` is reserved for the mode.
- The change adds that register flop on a ``ring_clk`` leaf at the ring
  node, and two synchronizer flops and the job-start capture flop on
  ``clk`` leaves near the tie resolver.
- The resolver is one module whose decision is a single point in the
  replay, so a patch to its compare stays local.
- Placement keeps the resolver's region at a lower density, to leave spare
  room around it.
- New flops join existing clock leaves and the nearest chain of their own
  clock, and the scan scripts read chains from the database.

The change is expected to take up to 120 gates and four flops per
partition, within the 400 instances per partition that may be added or
moved. The clock tree, macros, outlines and pins stay frozen.

Estimates
---------

The bank and memory figures rest on the fakeram abstracts, whose LEF sizes
we take as given and whose Liberty has a single typical view (0.7 V,
25 C). The
early tap of about 30 ps, the bank's 218 ps read delay and 50 ps setup and
hold, and every timing figure that uses them are therefore estimates, and
sign-off derates such macros by 10%. The cell count, the mean cell area,
the outline, the wire delays and the band demand are estimates until the
trial netlist and its first global route replace them.
