Neuse-MRG integration notes
===========================

Neuse-MRG is handed to chip integration as one hardened top, ``neuse_mrg``,
which holds four copies of the hardened partition ``merge_core``. These
notes list what the integrator receives and what the chip must provide.
Ports, registers, resets and error behaviour are specified in the
*Neuse-MRG interface* note, and the floorplan and clocking in the
*Neuse-MRG plan*.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition (``merge_core``)
     - top (``neuse_mrg``)
   * - GDS
     - ``build/merge_core/final/final.gds``
     - ``build/neuse_mrg/final/final.gds``, partitions included
   * - routed database and DEF
     - ``build/merge_core/final/final.odb``, ``final.def``
     - ``build/neuse_mrg/final/final.odb``, ``final.def``
   * - LEF abstract
     - ``build/merge_core/abstract/merge_core.lef``
     - not written
   * - Liberty, one a corner
     - ``build/merge_core/abstract/merge_core_{SS,TT,FF}.lib``
     - not written
   * - netlist
     - ``build/merge_core/views/merge_core.v``
     - ``build/neuse_mrg/views/neuse_mrg.v``
   * - constraints, one a mode
     - ``build/merge_core/views/merge_core.{func,shift}.sdc``
     - ``build/neuse_mrg/views/neuse_mrg.{func,shift}.sdc``
   * - parasitics, one a corner
     - ``build/merge_core/views/merge_core_{SS,TT,FF}.spef``
     - ``build/neuse_mrg/views/neuse_mrg_{SS,TT,FF}.spef``
   * - mean register latency, one a corner
     - ``build/merge_core/abstract/merge_core_{SS,TT,FF}.latency``
     - not written
   * - pin order of the north edge
     - placed by the flow inside the middle of the edge
     - ``flow/neuse_mrg/pin_order.txt``, west to east, committed with its
       generator (``make pin-order``)

Each Liberty view is written in a session with only its own corner
loaded, from constraints without port drivers, so that no view carries
another corner's delays or a driver cell in its arcs. On route-06 the
slowest output arc (``job_done`` from ``clk``, rising, at the smallest
load of its table) reads 581 ps in the SS view,
430 ps at TT and 342 ps at FF, and the fastest (``ring_out_data[3]``) 173,
126 and 100 ps, so the fast view keeps its own delays. The kit has one set
of extraction rules, so the three SPEF files of a level hold the same
extraction.

The ECO revision (the internal-key compare mode of the *Neuse-MRG
internal-key change* note) is built beside the base by the ECO targets and
handed over the same way from ``build/merge_core/eco/``; the top keeps its
base database and reads the ECO partition's views.

The memories are the kit's ``fakeram7_128x64``, ``fakeram7_256x256`` and
``fakeregfile_128x64`` abstracts. They have no layout in the kit, so they
are empty cells in both GDS files, and their timing is typical only. The
partition's layout reads a copy of the register-file abstract whose
supply stripes start at the edge of its own M4 obstruction; the reason is
in ``scripts/bank_lef.tcl``. The memories' own layout must replace the
empty cells before tape-out.

Outlines and layers
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - routing layers
     - supply pins
   * - ``merge_core``
     - 216.162 x 119.880
     - 214.002 x 117.720
     - M1 to M5
     - VDD and VSS on M5
   * - ``neuse_mrg``
     - 470.502 x 378.000
     - 468.342 x 375.840
     - M1 to M7
     - VDD and VSS on M7

Both outlines are fixed since RTL freeze. The top's supply straps run on
M5 to M7, and the chip's grid should join the M7 pins from M8 and M9 at a
pitch of at most 10.8 um, the pitch of the top's M7 straps. The static
drop is shared out as 1.2% inside each partition and 0.8% in the top, so
the chip's own grid must keep the drop at the top's pins within its
share of the chip's budget.

Pins
----

Both AXI interfaces are on the north edge of the top, in the order of
``pin_order.txt``: the read interface's address, ID and control pins at
the west end, then bytes of R data and TDATA in turn from byte 0, then
TKEEP and the stream's control pins at the east end. Clocks,
resets, the register ring and the scan ports are on the west edge, at 0.80
to 0.95 of its height. The north-edge pins are on M5 and the west-edge
pins on M4.

Partition clock pin
-------------------

The partition's ``clk`` pin is on the west edge, on M4. The top must clock
each partition so that its registers, at the pin's arrival plus the
partition's mean register latency, meet the mean latency of the top's own
registers. The figures of route-06 are:

.. list-table::
   :header-rows: 1

   * - corner
     - pin capacitance
     - earliest and latest clock tree path
     - mean register latency
   * - SS
     - 2.35 fF
     - 288 to 348 ps
     - 311.7 ps
   * - TT
     - 2.53 fF
     - 219 to 264 ps
     - 235.5 ps
   * - FF
     - 2.81 fF
     - 179 to 219 ps
     - 192.5 ps

The midpoint of the earliest and latest path is not the mean latency, and
a top balanced on it was 46 to 50 ps off in flat timing. Our top's clock
stage reads the ``.latency`` files. The top's own ``clk`` pin needs no such
figure, since the top is the chip's last hardened level.

Clocks and resets
-----------------

``clk`` (851 ps at SS) and ``ring_clk`` (10 ns) are unrelated, and the
top synchronizes every crossing between them. Both resets are
asynchronous at the pins and synchronized inside each level, and each
reset's minimum length is given in the interface note. ``rst_n`` is also
the ARESETn of both AXI interfaces, so the fabric bridge must be reset
with it.

``rst_n`` reaches ``m_axi_arvalid`` and ``m_axis_tvalid`` through a gate,
so both are low from the moment it falls. Everywhere else it ends at the
first stage of a synchronizer. The top's constraints bound the path from
the pin to these two ports by one ``clk`` period less the port's output
budget.

The port budgets at the top are 340 ps of input delay and 380 ps of
output delay on the AXI4 read interface, 400 ps on TDATA and the stream's
outputs, 340 ps on TREADY, and 4.5 ns each way on the ring, with a minimum
of 0 on every input and output. Between the levels, each ``clk`` port of
a partition gives the top 380 ps and the partition 446 ps, except
``fill_ready``, which gives the top 560 ps and the partition 266 ps. The
partition's figures are what remains after the 25 ps of setup
uncertainty. The partition's inputs have a minimum input delay of 20 ps.

A partition's current enters the top's grid at every via where the top's
M6 straps cross the partition's 45 M5 supply stripes of each net. The north-edge
port registers sit on one balanced branch of the top's tree, within 5% of
the period of its mean latency.

Scan
----

The top has nine chains, eight on ``clk`` and one on ``ring_clk``, and
each runs through cores 0 to 3, as the RTL joins them, and then through
the top's own segment to ``scan_out``. The chip
holds ``scan_en`` low in functional mode; in the ``shift`` mode both
clocks run at 10 ns. ASAP7's scan flop has only an inverted output, so a
chain inverts wherever it passes an odd number of flops. The chain order,
lengths and polarity are written by ``make scan-chains-top`` to
``build/scan/neuse_mrg/chains.txt``.

ECO revision
------------

The ECO revision adds bit 0 of ``CORE_CTRL`` (``INTERNAL_KEYS``) in each
partition, reset by ``ring_rst_n`` and captured on ``clk`` at every job
start. Software must write it before the job whose keys are internal keys,
as the interface note says. Nothing changes at the top's ports, and the
partition's pins, outline and clock pin are those of the base.

What is not closed
------------------

The README's status section lists every open item with its figure, and
``signoff/pending`` holds each miss of the sign-off command and of the
project's own checks.
