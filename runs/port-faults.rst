Faults at the AXI ports and the layouts that take them (runs route-07 and top-close-08)
====================================================================================

Two faults at the top's AXI ports were found after release 1.0. Both were in RTL that is laid out, so
both levels of both revisions were built again from the mended RTL and signed off again.

Beats after an error beat
-------------------------

A write engine of the fill unit decides at a beat's first word whether the beat's way is closed. An
error beat closes the way through ``fill_closed``, which is loaded from the write stage's copy of the
error, so the way was still open in the cycle after the engine dropped the error beat. The way's next
beat in the tier's queue was then written at the error beat's place, with the word index that the
error beat had not advanced. When that beat was the run's final beat, its first word also moved the
way's end, in the fill unit and in the parser's own copy, past the error point, so a cut header or key
read as whole. AXI returns every beat of a burst after an error beat, so this is usual input.

The engine now also counts the write stage's error of the same way as closed. Every beat of a way goes
through its tier's engine in arrival order, and after a final beat's first word ``fill_closed`` is set
before the next beat's first word can start, so no later beat of the way reaches its bank or moves its
end. The same holds at ``WAYS`` = 8 and in the internal-key revision, whose patch does not touch the
fill unit or the parser.

Both benches have the two cases as jobs of ``run_errors``, with only the error beat failing and the
beats after it at one a cycle. On the old fill unit they fail, in both simulators and at ``WAYS`` = 8::

    BENCH FAIL at 29412000 ps: output differs from the model: core: 30 bytes taken, byte 29 was 0a, expected end at 29
    BENCH FAIL at 30051000 ps: output differs from the model: core: 223 bytes taken, byte 222 was 08, expected end at 222
    BENCH FAIL at 52732000 ps: stream differs from the model: core 1: 223 bytes taken, byte 222 was 1f, expected end at 222

The first two lines are the partition's bench, the last the top's. In the 78-byte case the second
record was sent whole with a key from the final beat and 32 bytes of zeros; in the 288-byte case the cut
header took its value length's high byte from run byte 256 (36,884 bytes). On the mended RTL both
benches pass.

ARVALID and TVALID in reset
---------------------------

``m_axi_arvalid`` and ``m_axis_tvalid`` were cleared only by the synchronized ``clk`` reset, three
edges after ``rst_n`` fell, where AXI4 (section A3.1.2) and AXI4-Stream (section 2.7.2) want them low
during reset. The pin now gates both outputs. The top's constraints bound the pin's path to the two
ports by the existing one-period maximum delay from ``rst_n``, less the ports' output budget. The
pin's rise reaches neither port, since the registers behind the gates are cleared by then.

The top's bench checks both outputs low at every ``clk`` edge while ``rst_n`` is low, from time 0, and
10 ps after each fall and rise of the pin, and ``core_reset`` now holds both valids high (ARREADY and
TREADY low) before ``rst_n`` falls between edges. On the old top::

    BENCH FAIL at 0 ps: valid just after rst_n fell: arvalid 1 tvalid 1
    BENCH FAIL at 46976000 ps: valid just after rst_n fell: arvalid 1 tvalid 1
    BENCH FAIL at 46977000 ps: valid at clk edge 1 with rst_n low: arvalid 1 tvalid 1

Partition budget of fill_ready
------------------------------

The partition's sign-off configurations gave ``fill_ready`` its own port entry, 560 ps on the top's
side, as the constraints do; every other port between the levels keeps 380 ps. That entry followed the
one for ``fill_*``, which binds first, so it took effect only once it was put ahead of it
(``runs/port-budgets.rst``).

The partition's detailed route
------------------------------

The mended netlist has 64,331 cells at synthesis (64,446 before). Its first detailed route, on the flow
of route-06, left 43 violations and one wiring fault, all "more nets than tracks" in the band over the
corner where bank 11's west pins meet it. The global route put that corner at 137% of what detailed
routing can fill, with 2,952 gcells in the band over the 25%-adjusted capacity (1,285 on route-06).
Every bank wire leaves the pin side and turns into the band at that corner, and the parsers of the inner
banks sit on the far side of their banks, so those wires wrap round it.

Each attempt was judged at global route or by the router's count:

.. list-table::
   :header-rows: 1

   * - attempt
     - band (gcells)
     - tracks over 115%
     - WNS at global route (ps)
     - detailed route
   * - flow of route-06
     - 2,952
     - 2,259
     - -90.8
     - 43 violations, then 31, 31 and about 50 in further calls
   * - padding 3 sites on the cells within 2 um of each marker, routing their nets again
     -
     -
     -
     - 478, then worse
   * - routing the markers' 48 nets again
     -
     -
     -
     - 31
   * - placement density 0.65 in place of 0.70
     - 2,684
     -
     - -197.7
     - not run
   * - density at most 60% over the west band
     - 2,921
     -
     -
     - not run
   * - inner banks facing the middle
     - 3,089
     - 3,709
     - -81.0
     - not run
   * - soft keep-out of 4 by 3 um at each bank's pin corner (kept)
     - 1,503
     - 696
     - -62.3
     - 0 violations, 0 wiring faults, one call

The keep-out is a soft placement blockage, since the rows there hold taps and end caps, from the pin
edge 4 um into the channel and 3 um into the band. The detailed route stage also makes up to two
further calls when the first leaves violations, as the router's message advises; it made none.

Results
-------

Both levels were built from an empty build folder (``make handoff``) at the commits of the README,
and the sign-off command ran on them at ``-j`` 5 to 8, up to three runs side by side.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``merge_core`` on route-07, ``--release``
     - SIGNOFF FAIL, 28 passed, failed: record
     - the record still held route-06's figures (wire 747,865 against 722,283 um)
   * - ``merge_core``, figure checks alone with ``--record``
     - no sign-off (7 checks, all pass)
     - 13 figures written to ``runs/signoff.csv``
   * - ``merge_core`` on route-07, ``--release``, again
     - SIGNOFF PASS, 29 passed
     - setup +3.0 ps (SS), hold +5.2 ps (FF), 137.76 mW, drop 0.76 %, mutants 29/30 and 19/20,
       coverage 100 % and 99.5 %
   * - ``merge_core_eco`` on eco-07, whole, ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +16.3 ps, hold +5.1 ps, 137.61 mW, 389 cells added or moved (limit 400)
   * - ``neuse_mrg`` on top-close-07, whole, ``--record``
     - SIGNOFF FAIL, 27 passed, failed: electrical, levels
     - setup +4.2 ps, hold +9.6 ps, coverage 99.8 % and 99.4 %, mutants 27/30 and 18/20
   * - ``neuse_mrg_eco`` on eco-top-07, whole
     - stopped after 5 minutes, once top-close-07 was known to need its closing stage again
     -
   * - ``neuse_mrg`` on top-close-08, ``--only slack,electrical,routing,lvs``
     - no sign-off (4 checks, all pass)
     - setup +5.0 ps (SS), hold +9.6 ps (FF), no pin over its slew limit
   * - ``neuse_mrg_eco`` on eco-top-08, ``--only slack,electrical,routing,lvs``
     - no sign-off (4 checks, all pass)
     - setup +11.8 ps (SS), hold +9.5 ps (FF)
   * - ``merge_core`` on route-07, whole, in its default folder
     - SIGNOFF PASS, 29 passed (record included)
     -

The top's electrical check failed on 49 pins at 357 ps against 320 ps at SS, 48 of them the scan enable
of ``u_output``'s flops behind one BUFx2 that a timing repair had placed on the scan-enable tree::

    fail slew/func/SS: 49 pins over; worst u_output.spare[111]$_DFF_P_/SE 0.3569 ns (at most 0.32)

The functional constraints hold ``scan_en`` at 0, so no repair read that slew. The closing stage now lifts
the case analysis, sizes each buffer that drives a pin over its slew limit to the level's scan buffer and
fails its check step if one is left; on the top it sized that one buffer (top-close-08, +4.71 ps at SS).

The top's levels check reads the partition's whole run from its default folder, where no run stood
yet, since the partition's runs had gone to folders of their own::

    fail merge_core: no run of its own has judged this GDS; see 'signoff help levels'

Without that run the top's power and drop also left the partitions out (46.8 mW against 598.8 mW on
top-close-06, and a drop of 0.57 %), so that run's figures were not recorded and the drop rows stay in
``signoff/pending``.

The project's own checks pass on route-07 and top-close-08: floorplan (15 and 18 items), targets
(utilization 69.4 % and the band listed), pin order, scan shift simulation on all nine chains at both
levels and on eco-07, the four-state reset check, the routed equivalence proofs (3,074 and 3,114 points,
and the ECO against its patched RTL), flat timing in both modes at SS, TT and FF (setup +12.73 ps at SS,
hold +5.31 ps at FF), the ECO benches and their failing case, and both benches at ``WAYS`` = 8 with
theirs.

With the partition's whole run in its default folder, the top's levels check passes in a run of its
own (``--only levels``), and ``make top-ir`` reads 0.696 % on VDD and 0.639 % on VSS on top-close-08,
with the top's cell powers of the run on top-close-07 and 137.8 mW for each partition.

Whole and release runs with the partition runs in place
-------------------------------------------------------

With each partition's whole run in its default folder (route-07 for the base, eco-07 for the
internal-key revision), the tops ran whole with ``--record`` side by side (``-j`` 8 and 6), then the
release runs of the ECO partition and of both tops (``-j`` 4, 8 and 6), at most three runs at a time.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``neuse_mrg`` on top-close-08, whole, ``--record``
     - SIGNOFF OPEN, 28 passed, open: ir
     - setup +5.0 ps (SS), hold +9.6 ps (FF), 597.8 mW, coverage 99.8 % and 99.4 %, mutants 27/30 and
       18/20, 273,227 cells at both levels; 75 min
   * - ``neuse_mrg_eco`` on eco-top-08, whole, ``--record``
     - SIGNOFF OPEN, 29 passed (frozen base included), open: ir
     - setup +11.8 ps (SS), hold +9.5 ps (FF), 597.1 mW, 42 cells added or moved at the top, mutants
       27/30 and 18/20
   * - ``merge_core_eco`` on eco-07, ``--release``
     - SIGNOFF PASS, 30 passed (frozen base and record included)
     - setup +16.3 ps, hold +5.1 ps, 137.61 mW, 389 cells added or moved (limit 400)
   * - ``neuse_mrg`` on top-close-08, ``--release``
     - SIGNOFF FAIL, 29 passed (record included), failed: ir
     - the open drop rows fail under the release bars
   * - ``neuse_mrg_eco`` on eco-top-08, ``--release``
     - SIGNOFF FAIL, 30 passed (frozen base and record included), failed: ir
     - the open drop rows fail under the release bars

Both tops' levels checks now pass, and their power takes in the partitions' own runs. The drop is the
one check that does not pass. With the partitions' current in, the command still draws each
partition's whole current at one M1 node in its middle (``u_core2`` at 349.12, 75.06 in
``ir/VDD.voltage.csv``, one such node for each partition)::

    fail drop/VDD: 4.7241 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06)
    fail drop/VSS: 4.5583 % (at most 0.8), 31.9 mV at u_core2 (348.963, 75.06)

The ECO top reads 4.7189 % and 4.5533 % at the same node. ``make top-ir``, which spreads each
partition's current over the vias where its supply stripes meet the top's straps, with the cell
powers of these whole runs, reads::

    Drop on VDD: 0.696 % (4.87 mV) at u_core0/VDD, limit 0.8 %, 4 partitions at 137.8 mW each
    Drop on VSS: 0.639 % (4.47 mV) at u_core3/VSS, limit 0.8 %, 4 partitions at 137.8 mW each

and ``make top-ir-eco`` reads 0.695 % and 0.638 % with 137.6 mW for each ECO partition. The drop rows
of both tops stay in ``signoff/pending`` under ``tool:``, with this try added.

The top bench's twelve runs took 55.5 s in the command (53.9 s in the ECO revision), above the 40 s
that it asks for; the survivors are those of ``runs/mutants.rst``.

Not run on these layouts: ``make signoff`` from a clean checkout, which builds both levels and then
runs the four whole runs one after another in a single call.
