Neuse-MRG interface
===================

Neuse-MRG merges up to 64 sorted runs of byte-packed key-value records,
fetched over an AXI4 read manager, into four merged runs sent on one
AXI4-Stream. This note gives what is seen at the ports and registers of
both levels, the top ``neuse_mrg`` and the partition ``merge_core``, in
enough detail to build a testbench and a reference model from. Sizes are
given for ``WAYS`` = 16 runs per core; every figure that depends on
``WAYS`` is written with it.

Records, runs and jobs
----------------------

A record is a key length byte ``K`` (1 to 255), a value length ``V`` of two
bytes, little-endian (0 to 65535), then ``K`` key bytes and ``V`` value
bytes. A record is ``3 + K + V`` bytes long. A run is a contiguous sequence
of records in memory. It starts on a 256-byte boundary and has a length in
bytes, which need not end on a record boundary.

Keys compare as unsigned bytes from the first byte on. A key that is a
proper prefix of another sorts first. Records with equal keys keep run
order, so the record from the lower run index is sent first.

A job holds up to ``4 * WAYS`` runs. Run ``r`` goes to core ``r / WAYS``,
way ``r % WAYS``. Each core merges its own runs into one output run in the
same record format: at every step it sends the smallest head record over
its live runs, ordering by key and then by run index. The four cores work
independently. The output of a core is the same whether or not its input
runs are sorted.

Run errors
~~~~~~~~~~

A run's data ends at its descriptor length, or at the first byte of the
first beat that came back with an AXI error response (``SLVERR`` or
``DECERR``), whichever comes first. The bytes from there on are missing.
Each record of the run is then handled as follows, in run order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the whole record is present
     - sent as it is
   * - key length byte is 0
     - not sent, run ends, error bit set
   * - header or key not whole
     - not sent, run ends, error bit set
   * - header and key whole, value cut short
     - sent with every missing value byte as 0x00, run ends after it, error bit set
   * - descriptor length ends the run exactly after a whole record
     - run ends, no error

The last row is for the descriptor length alone. An error response
always sets the run's error bit, also where its beat begins at a record
boundary. The rule for a cut value keeps the output stream parseable
when a long record is already being sent as its value arrives.

A run that ends early stops taking part in the merge, and the other runs
of its core go on. Data that arrives for a run after its end is
discarded. Beats of a run after its first error beat, of the same burst
or of a later burst already in flight, are read and dropped. They are
never written and never move the run's end.

A run whose descriptor is not valid, or whose length is 0, is absent. A
descriptor beyond run ``4 * WAYS - 1`` with its valid bit set and a
length other than 0 is ignored and sets ``DESC_ERROR`` in ``TOP_STATUS``
when its job starts.

Output format
~~~~~~~~~~~~~

A core's output run is the byte string of its merged records, packed into
256-bit beats from byte 0. Byte ``i`` of a beat is bits ``8*i+7`` to
``8*i`` of the data bus, both on AXI and on the stream. Every beat but the
last of a core's job is full. The last beat carries ``n`` bytes (1 to 32)
with keep bits ``n-1`` to 0 high. A core with no record to send sends one
beat with every keep bit low, which is also its last.

Top level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 851 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin; ARESETn of both AXI interfaces
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin

AXI4 read manager
~~~~~~~~~~~~~~~~~

Only the read channels exist. All signals are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_arvalid``
     - out
     - 1
     - address valid, gated by ``rst_n``
   * - ``m_axi_arready``
     - in
     - 1
     - address ready
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address, always a multiple of 256
   * - ``m_axi_arid``
     - out
     - 6
     - core (bits 5:4) and way (bits 3:0)
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, 0 to 7
   * - ``m_axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - read data ready
   * - ``m_axi_rdata``
     - in
     - 256
     - read data
   * - ``m_axi_rid``
     - in
     - 6
     - read ID
   * - ``m_axi_rresp``
     - in
     - 2
     - response; 2 (SLVERR) and 3 (DECERR) are errors
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of a burst

A burst never crosses a 256-byte boundary. Bursts of one ID are returned
in request order, as AXI requires. Bursts of different IDs may come back
in any order and interleaved beat by beat.

``m_axi_rready`` is low while the fill distributor's beat queue is full,
which happens while the core of the beat at its head has no free landing
slot, so a beat for another core waits too, and while the level is in
reset. Out of reset it is never low for more than 8 cycles in a row.

AXI4-Stream of merged records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid, gated by ``rst_n``
   * - ``m_axis_tready``
     - in
     - 1
     - beat ready
   * - ``m_axis_tdata``
     - out
     - 256
     - record bytes
   * - ``m_axis_tkeep``
     - out
     - 32
     - valid bytes
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``m_axis_tid``
     - out
     - 2
     - core that made the packet
   * - ``m_axis_tuser``
     - out
     - 1
     - high on the last beat of a core's output for the job, with ``m_axis_tlast``

The stream carries packets of 1 to 8 beats from one core. Packets of
different cores never interleave. A core's packets come in the order of
its output run, and concatenated they give that run. A core's packet is 8
beats long unless it ends with the core's last beat. Cores are served
round-robin among those with a packet ready. The signals keep AXI4-Stream
rules: once valid is high, the beat holds until it is taken.

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_valid``
     - in
     - 1
     - ring byte valid, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring byte

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs

In functional mode ``scan_en`` is low. The RTL ties ``scan_out`` low; the
chains are stitched in the layout.

Ring protocol
-------------

The ring is a chain of nodes on ``ring_clk``. At the top it runs from
``ring_in`` through the top's node, then cores 0, 1, 2 and 3, back to
``ring_out``. Each node passes every byte on with one cycle of delay, so a
byte takes 5 cycles from ``ring_in`` to ``ring_out``.

A frame is 18 bytes with valid high in 18 consecutive cycles. A cycle with
valid low ends any partial frame. A node passes the bytes of a partial
frame on as it would those of a whole frame, and acts on no register.
Frames may follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7
     - write (1) or read (0)
   * - 0
     - 6
     - acknowledge, set by the node that took the frame
   * - 0
     - 5:3
     - hop count
   * - 0
     - 2:0
     - reserved, passed on unchanged
   * - 1
     - 7:0
     - register address
   * - 2 to 17
     - 
     - data, 128 bits, byte 2 least significant

A node takes a frame whose acknowledge bit is clear and whose hop count is
0. It sets the acknowledge bit and passes the frame on. Any other frame
with the acknowledge bit clear leaves the node with its hop count one
lower; a frame with the acknowledge bit set passes unchanged. The top's
node is hop 0 and core ``c`` is hop ``c + 1``. A frame that comes back
with the acknowledge bit clear found no node.

On a read, the node replaces the 16 data bytes with the register's value.
On a write, it passes the data on unchanged and writes the register once
the frame's last byte has arrived. A register narrower than 128 bits reads
as zeros above its width, and ignores written bits above it. An address
that holds no register reads as zero and ignores writes; the frame is
still acknowledged.

A register access takes 18 ring cycles. Loading 64 descriptors takes 1,152
cycles, or 11.5 us.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00 to 0x3F
     - ``DESC[n]``
     - write
     - descriptor of run ``n``, written into the idle descriptor memory; reads as 0
   * - 0x40
     - ``TOP_CTRL``
     - write
     - bit 0 ``START``, bit 1 ``CLEAR``; reads as 0
   * - 0x41
     - ``TOP_STATUS``
     - read
     - job and error state
   * - 0x42
     - ``TOP_CONFIG``
     - read
     - bits 7:0 ``WAYS``, bits 10:8 the number of cores (4)

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - base address in bytes; bits 7:0 are ignored and taken as 0
   * - 63:40
     - reserved
   * - 95:64
     - length in bytes
   * - 126:96
     - reserved
   * - 127
     - valid

The valid bits of both descriptor memories are held in flops. All 128 are
cleared by ``rst_n``. The 64 bits of a memory are cleared when its job
ends. Writing ``DESC[n]`` sets or clears bit ``n`` of the idle memory with
bit 127. Runs that were never written since the last clear are absent.

Job control
~~~~~~~~~~~

Writing ``START`` asks for the loaded job to run.

- If no job runs and none is pending, the two descriptor memories swap at
  once: the loaded one becomes active and the old active one becomes idle
  and empty. The job starts.
- If a job runs and none is pending, the start is held as pending. The
  swap and the new job's start happen when the running job is done.
- If a start is already pending, the write is rejected and sets
  ``START_REJECTED``.

While a start is pending, the idle memory belongs to the next job: a
``DESC`` write is rejected and sets ``DESC_REJECTED``. A ``DESC`` write
while a job runs with no start pending is taken, since it goes to the idle
memory.

Every refill request that a core has made is read, also for a run that
has since ended, unless the run is fully fetched. The job is done within
8 ``clk`` cycles after every core has sent its last beat on the stream,
every such read has returned and every landing slot is empty. Only then
are the job's valid bits cleared and a pending start taken.

Writing ``CLEAR`` clears the sticky bits of ``TOP_STATUS``. A write with
both ``START`` and ``CLEAR`` set acts as ``CLEAR`` and then ``START``, so
a rejected start leaves ``START_REJECTED`` set.

A ring write of ``DESC``, ``START`` or ``CLEAR`` acts on the ``clk`` side
within 4 ring cycles after the frame's last byte reaches the top's node.

TOP_STATUS
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - description
   * - 0
     - ``BUSY``
     - a job runs
   * - 1
     - ``PENDING``
     - a start is held
   * - 2
     - ``DONE``
     - sticky: a job has ended since the last ``CLEAR``
   * - 3
     - ``START_REJECTED``
     - sticky
   * - 4
     - ``DESC_REJECTED``
     - sticky
   * - 5
     - ``DESC_ERROR``
     - sticky: a started job had a descriptor beyond run ``4 * WAYS - 1`` with its valid bit set and a length other than 0
   * - 6
     - ``DROPPED``
     - sticky: a ring write to ``DESC`` or ``START`` came while the ``clk`` side was in reset, and was discarded. ``CLEAR`` clears it at once, also while ``rst_n`` is low, and ``ring_rst_n`` clears it.
   * - 31:16
     - ``JOBS``
     - jobs ended since ``rst_n``, modulo 65536

Apart from ``DROPPED``, which is ring state, ``TOP_STATUS`` is a copy of
``clk`` state held on the ring side. It follows a change within 8 ring
cycles.

Core registers (hop 1 to 4)
---------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``CORE_CTRL``
     - read, write
     - control bits; all reserved in this revision, read as 0
   * - 0x01
     - ``CORE_STATUS``
     - read
     - bits ``WAYS-1`` to 0 run error bits, bit 16 ``BUSY``, bit 17 ``DONE``
   * - 0x02
     - ``CORE_RECORDS``
     - read
     - records sent in the current or last job, 32 bits
   * - 0x03
     - ``CORE_CONFIG``
     - read
     - bits 7:0 ``WAYS``

Bit 0 of ``CORE_CTRL`` is kept for a later compare mode. Control bits are
captured on ``clk`` when a job starts, so a write during a job acts from
the next job. The run error bits and ``CORE_RECORDS`` are cleared when a
job starts. ``DONE`` is set when the core has sent its last beat and is
cleared when a job starts. ``BUSY`` is set when a job starts and is
cleared when ``DONE`` is set. Like ``TOP_STATUS``, these are copies on the
ring side that follow within 8 ring cycles.

Partition ports
---------------

``merge_core`` has the clock, reset, ring and scan ports of the top with
the same names and widths, and these. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - a landing slot is free
   * - ``fill_way``
     - in
     - 4
     - way of the beat
   * - ``fill_data``
     - in
     - 256
     - 32 bytes of the run, in run order
   * - ``fill_error``
     - in
     - 1
     - the beat came with an error response; its data is not used
   * - ``fill_final``
     - in
     - 1
     - the last beat of the run's data
   * - ``fill_bytes``
     - in
     - 6
     - valid bytes of a final beat, 1 to 32; 32 on other beats
   * - ``refill_valid``
     - out
     - 1
     - a quarter of ``refill_way`` is free
   * - ``refill_ready``
     - in
     - 1
     - the request is taken
   * - ``refill_way``
     - out
     - 4
     - way of the request
   * - ``out_valid``
     - out
     - 1
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - output beat ready
   * - ``out_data``
     - out
     - 256
     - output bytes
   * - ``out_keep``
     - out
     - 32
     - valid bytes
   * - ``out_last``
     - out
     - 1
     - the core's last beat of the job
   * - ``job_start``
     - in
     - 1
     - one-cycle pulse that starts a job
   * - ``job_ways``
     - in
     - ``WAYS``
     - live ways of the job, sampled with ``job_start``
   * - ``job_done``
     - out
     - 1
     - one-cycle pulse: the last beat was taken and the landing slots are empty

Fill and refill
~~~~~~~~~~~~~~~

Each refill request stands for one free quarter (256 bytes) of a way's
bank. At ``job_start`` every live way has four free quarters and requests
them in turn. Afterwards a way requests a quarter each time the assembler
has finished with one. A way makes no request once it has ended, or once
its final beat has been taken, except for one request that was decided in
the same cycle as that beat. Such a request is offered in the next cycle
and is dropped by the top like any request for a fully fetched run.

For a request the top reads the run's next 256 bytes, or what is left of
them, as one burst, and sends its beats to the core in run order. A
request for a run that is fully fetched is dropped. The beat that holds the
run's last byte has ``fill_final`` high and ``fill_bytes`` its count of
valid bytes. Beats of one way come in run order; beats of different ways
may interleave in any way. A beat is taken when ``fill_valid`` and
``fill_ready`` are both high. ``fill_ready`` does not depend on
``fill_way``. Beats for a way that has ended, or that arrive after the
core's ``job_done``, are taken and discarded.

Output
~~~~~~

A beat is taken when ``out_valid`` and ``out_ready`` are both high. The
core's beats form its output run as in the output format above, with
``out_last`` on the last one.

Conflicts
---------

Where two requests can meet on one address or resource, the outcome is
fixed as follows, or the order is free as stated.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank read and fill write
     - never on one word: a read targets only written words, and a quarter is refilled only after the assembler has finished with it
   * - tie resolver and assembler on one tier's read bus
     - the resolver is served first; the assembler's queue absorbs the delay, and output order is unchanged
   * - parser and assembler on one bank
     - the parser is served first
   * - staging memory write and read in one cycle
     - the write is served; the read waits a cycle behind the skid buffer, and output order is unchanged
   * - descriptor read-modify-write and a ``DESC`` write
     - never on one memory: the write goes to the idle one, and writes are rejected while a start is pending
   * - refill request and a fill beat of one way
     - independent; the request is queued, and the read it makes returns after the beats already in flight
   * - ring write of ``DESC`` or ``START`` while ``rst_n`` is low
     - discarded, ``DROPPED`` set. A write whose last byte reaches the
       top's node within 4 ring cycles after ``rst_n`` falls or rises may
       be taken or discarded with ``DROPPED``.
   * - ring access while ``ring_rst_n`` is low
     - From the fourth rising ``ring_clk`` edge after the pin falls,
       ring bytes are ignored and none leaves ``ring_out``. Until then
       its nodes forward and serve bytes as usual.
   * - ring write to a register whose crossing to ``clk`` is in flight when either reset falls
     - either applied whole or discarded, never in part; the order is free

Resets
------

Both resets are asynchronous at the pins and are synchronized inside each
level by two flops, so every register resets synchronously. A level
enters a reset on the third rising edge of the reset's own clock after
the pin falls, and comes out of it on the third rising edge after the pin
rises. Its registers take their reset values on the next edge, so
``ring_out_valid``, ``out_valid`` and ``refill_valid`` can still be high in
the cycle after the third edge. In between, no port takes a transfer
from the logic in reset.
Under ``rst_n``, ``fill_ready``, ``out_valid``, ``refill_valid``,
``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` stay low. Under
``ring_rst_n``, ring bytes are ignored and none leaves ``ring_out``. A
transfer in the first cycle after the level comes out of reset is taken
normally.

The AXI valid outputs are the exception at the fall. ``m_axi_arvalid``
and ``m_axis_tvalid`` are low whenever ``rst_n`` is low, from the moment
it falls, as AXI requires (AXI4, section A3.1.2, and AXI4-Stream, section
2.7.2), because ``rst_n`` gates both outputs directly. Every other output
follows the synchronized reset, three ``clk`` edges after the pin.

``rst_n`` alone resets every ``clk`` register: the job in progress is
abandoned, every landing slot, staging buffer and queue is emptied, all
descriptor valid bits are cleared, and the AXI and stream interfaces
return to idle. Because ``rst_n`` is also the ARESETn of both AXI
interfaces, the far side drops its outstanding bursts and its stream
state, so nothing of the old job arrives after the reset. Descriptor
memory contents other than the valid bits are kept. The ring side keeps
its registers, shows ``CORE_STATUS``, ``CORE_RECORDS`` and every bit of
``TOP_STATUS`` but ``DROPPED`` as after reset, and discards writes to
``DESC`` and ``START`` while it sees the reset.

``ring_rst_n`` alone resets the ring nodes and every ``ring_clk`` register.
Frames in flight are lost. It clears ``DROPPED`` and the ring-side copies
of ``TOP_STATUS``, ``CORE_STATUS`` and ``CORE_RECORDS``, which read 0
until at most 12 ring cycles after its release. A job in progress runs on
unchanged, because its control bits were captured at its start.

After ``ring_rst_n`` rises, a frame may start only once ``ring_in_valid``
has been low in a cycle at or after the third ``ring_clk`` edge. Bytes
that continue a frame begun earlier, and frames that follow them with no
idle cycle, are ignored.

Every crossing between the two clocks is reset from both sides: each
side's registers of a handshake are cleared by its own domain's reset and
by the other domain's reset seen through a synchronizer. A reset of either
clock therefore clears every handshake in flight.

Minimum lengths. A reset must be held low long enough for its own domain
to see it (3 cycles of its clock), for the other domain to see it through
its synchronizer (3 cycles of the other clock), and for the other side's
synchronizer stages to settle to their reset values (2 more cycles of the
other clock). With ``ring_clk`` at 10 ns the ring side sets the bound for
both resets:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (80 ns, 95 ``clk`` cycles)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)

Both clocks must run during a reset. Either clock may run slower than its
nominal period, as long as ``ring_clk`` stays the slower clock. The
minimum lengths then count cycles of the actual ``ring_clk``.

Throughput figure
-----------------

``records_per_kcycle`` counts merged records per 1,000 ``clk`` cycles in
steady state. The workload has records of up to 24 bytes with distinct
8-byte prefixes, the stream always ready, and a read latency of 96 cycles
from the address handshake to the first beat, with bursts returned in
request order at one beat a cycle. The testbench prints it as ``FIGURE
records_per_kcycle N``. A core must reach 200 and the top 800.

Internal-key revision
---------------------

The ECO revision of the core adds a compare mode for internal keys, which
end in an 8-byte sequence trailer. The base revision does not have it:
there, bit 0 of ``CORE_CTRL`` stays reserved, reads as 0 and ignores
writes, and this section does not apply. Everything else in this note
holds for both revisions.

CORE_CTRL in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - reset
     - description
   * - 0
     - ``INTERNAL_KEYS``
     - 0
     - 1 selects the internal-key order for the next job, 0 the raw order
   * - 127:1
     - reserved
     - 0
     - read as 0, writes ignored

A read returns the value last written. ``ring_rst_n`` clears the bit, and
``rst_n`` alone leaves it as it was. A write while ``rst_n`` is low is
taken.

The core takes the bit when a job starts and keeps it to the end of that
job, so every job runs wholly in one mode. A write during a job therefore
acts from the next job, and a ``ring_rst_n`` during a job leaves that job
in its mode. At the top, a job started by a ``START`` frame sent after
the ``CORE_CTRL`` write uses the new value, unless ``ring_rst_n`` is
asserted between the write and the start of that job. A pending start
(see Job control) takes the bit when the running job ends. At the
partition, the register takes a write on the rising ``ring_clk`` edge
that takes the frame's last byte. A ``job_start`` sampled on the fourth
rising ``clk`` edge after that edge, or later, uses the new value.

The bit reaches ``clk`` through a two-flop synchronizer without a reset,
which is an exception to the rule that every crossing is reset from both
sides. It follows the register within 3 ``clk`` cycles, also while
either reset is low. ``rst_n`` alone does not clear the register, so
after power-up ``ring_rst_n`` must be applied before the first job.
Otherwise that job's compare mode is unknown.

A write and a job start meet on the bit as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``CORE_CTRL`` write and ``job_start`` at one core
     - a ``job_start`` sampled on the first to third rising ``clk`` edge
       after the write's ``ring_clk`` edge takes the old or the new
       value; the order is free, and the job keeps that value throughout
   * - ``CORE_CTRL`` write completed while a start is pending at the top
     - the pending job takes the value that the bit holds when the running
       job ends. Because that end is not seen at the ports, a write near
       it reaches the pending job or the next one.

Internal-key order
~~~~~~~~~~~~~~~~~~

With ``INTERNAL_KEYS`` at 1, two keys of 16 bytes or more are ordered as
follows. The user part of a key is all its bytes but the last 8, and the
trailer is the last 8.

1. User parts compare as unsigned bytes from the first byte on, and a
   user part that is a proper prefix of the other sorts first.
2. If the user parts are equal, the trailers compare as unsigned bytes
   from the first byte on, and the larger trailer sorts first.
3. If the keys are equal, the record from the lower run index sorts
   first.

Two keys of which either is shorter than 16 bytes are ordered as in the
base revision, in both modes. With ``INTERNAL_KEYS`` at 0 every key is
ordered as in the base revision.

.. list-table::
   :header-rows: 1

   * - key of run 0
     - key of run 1
     - first with the bit at 0
     - first with the bit at 1
   * - ``"acct:00042" 00 00 00 00 00 00 00 05``
     - ``"acct:00042" 00 00 00 00 00 00 00 09``
     - run 0
     - run 1
   * - ``"acct:0004" 7F 00 00 00 00 00 00 01``
     - ``"acct:00042" 00 00 00 00 00 00 00 01``
     - run 1
     - run 0
   * - ``"acct:00042" 00 00 00 00 00 00 00 05``
     - ``"acct:00042" 00 00 00 00 00 00 00 05``
     - run 0
     - run 0
   * - ``"acct:00042" 00 00 00 00 00 00 00 05``
     - ``"acct:00043" FF FF FF FF FF FF FF FF``
     - run 0
     - run 0
   * - ``"acct:00042" 09`` (11 bytes)
     - ``"acct:00042" 05`` (11 bytes)
     - run 1
     - run 1

In the second row the user part of run 0 (9 bytes) is a proper prefix of
that of run 1 (10 bytes). In the last row both keys are shorter than 16
bytes.

Short keys in a job with the bit at 1 can make this order cyclic. That
happens when a key shorter than 16 bytes begins with the whole user part
of a key of 16 bytes or more and is longer than that user part. For
example, with ``U`` the 8 bytes ``"acct:004"``, the key ``U 05`` sorts
after ``U 01 00 00 00 00 00 00 00`` and before
``U 09 00 00 00 00 00 00 00``, while the last sorts before the second. A
core's output for a job that holds such a pair among the runs of that
core is not specified beyond this: every record is sent exactly once,
and the records of each run in run order. In any other job the rules
above give a total order.

Resets in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - ``INTERNAL_KEYS``
     - job in progress
   * - ``rst_n`` alone
     - kept
     - abandoned, as in the base revision
   * - ``ring_rst_n`` alone
     - cleared
     - runs on in its mode
   * - ``ring_rst_n`` alone with a start pending
     - cleared
     - runs on in its mode, and the pending job runs in the raw order
       unless the bit is written again
   * - both
     - cleared
     - abandoned

The minimum reset lengths are those of the base revision.
