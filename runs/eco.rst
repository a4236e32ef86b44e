Internal-key ECO on the routed partition
========================================

The internal-key change is added to a copy of the routed partition by the layout stage
``flow/eco.tcl`` (``make eco-core``). The stage writes the frozen netlist from
``build/merge_core/final/final.odb``, has ``scripts/eco_patch.py`` compute the patch against the
patched synthesis in ``build/eco/merge_core/synth``, applies it, routes the touched nets again,
runs the routed-timing repair of the repair stage and writes ``build/merge_core/eco/eco.odb``,
``eco.def`` and ``merge_core.v``. The base database is only read.

Patch
-----

Both netlists are simulated on 4,096 weighted random patterns, with register states, input ports
and macro outputs shared by name. An endpoint has changed when its signature differs or when it
depends on one of the four new registers. The first attempts went as follows:

- Copying each changed endpoint's cone from the patched netlist back to nets of equal signature
  took 595 gates. The patched synthesis folds the new lane clears into every masked key bit and
  builds the 64-bit compare anew, so nothing of the compare matched.
- Cutting at the base nets that the new logic first meets (the eight lane clears and their clones)
  kept the base compare and took 168 gates. Making a missing net from one gate of two or three
  nearby nets, where one exists, brought this to 105 to 116.
- The proof of that netlist against the patched sources ended undecided, with 924 registers without
  partner. An SMT miter of the 18 endpoints behind new logic against the patched netlist found 13 of
  them different: a few signature matches held on every pattern and were still wrong.

The generator therefore proves every endpoint behind new logic with the SMT solver and feeds each
counterexample back as a pattern, until no endpoint differs. On the first routed base that took
three rounds and 135 gates. On the rebuilt base it took four to eight rounds and 266 to 267
gates, because the repair of that base had restructured the decision's compare and 85 cells of that
cone had to be copied where 14 had served before.

Results
-------

The last run, on the rebuilt base with the revised partition constraints (log ``build/merge_core/eco/eco.log``,
about 12 minutes, 9 of them in the patch):

.. code-block:: text

   round 4: 18 endpoints behind new logic, 0 differ, 0 undecided
   Legalization: 271 new cells, furthest 4.2 um from its estimate
   Nets to route again: 685, 333 with wires removed
   Router violations: 0, wiring faults: 0
   ECO instances: 272 added, 79 removed, 64 resized, 30 moved against the base
   eco: 267 gates added (expected up to 120); setup WNS -106.3 ps below the base's -66.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS at SS (ps)
     - -66.9
     - -106.3
   * - setup TNS at SS (ps)
     - -364.7
     - -4,638.1
   * - hold WNS at FF (ps)
     - 0.0
     - 0.0
   * - gates and flops added
     - n/a
     - 267 and 4
   * - instances added or moved (limit 400)
     - n/a
     - 302
   * - router violations
     - 0
     - 0

The four new flops are ``SDFHx1`` cells on clock leaves of their own clocks, beside the nearest
register of that clock, and each joins the chain of its clock ahead of the nearest flop of that
clock. The clock tree, macros, outline and pins were compared before and after and did not change.

Two paths end at -106.3 ps. One runs from ``u_resolver.step[0]`` through the chunk limit, the new
user-lane clears, the 64-bit compare and the new decision logic to ``u_resolver.decision``. That
path had 2.2 ps of slack in the first base, and the mode logic adds three to four levels to it.
The other runs from ``u_reset_sync.reset`` to ``fill_ready``. In the base the register's output
drives 2 loads, and the patch hangs the new logic's resets on it, so it drives 16 and takes 139 ps
against 70. Reusing a leaf of the reset's buffer tree instead would mend the second path, not the
first. With the constraints before their revision the same base gave -31.1 ps and the ECO -93.4 ps, and
the first base with the unproven patch of 114 gates -47.4 ps.

Equivalence
-----------

``make equiv-eco-core`` proves the ECO netlist against the patched sources:

.. code-block:: text

   EQUIV PASS merge_core: 3074 points, 19 s, 2025 MB

``make test-equiv-eco`` runs the same proof on the base partition, which must fail because
``CORE_CTRL`` reads back the new bit. It did, as undecided after 129 s, which is how the checker
ends when the registers that differ keep it from pairing the others (924 to 928 registers without
partner, here and in the runs above).

Open
----

- The stage fails on 267 gates against the 120 expected, and on setup 39.4 ps worse than the base.
  Both can be listed in ``signoff/pending`` as ``merge_core_eco_gates`` and ``merge_core_eco_setup``.
- The GDS (``make eco-gds-core``) and the proof were run on the database of the failed stage, with
  make told to take ``build/merge_core/eco/done`` as made (``-o``).
- The ECO's sign-off configuration, its scan shift simulation and its early check were not run.

Commands
--------

.. code-block:: text

   make -o build/merge_core/repair/done -o build/eco/merge_core/synth/done \
       -o build/lef/fakeregfile_128x64.lef eco-core PNR_THREADS=4
   make -o build/merge_core/eco/done eco-gds-core
   make -o build/merge_core/eco/done -o build/eco/merge_core/synth/done \
       -o build/eco/designs/merge_core.json equiv-eco-core EQUIV_THREADS=4
   make -o build/merge_core/views/done -o build/eco/merge_core/synth/done \
       -o build/eco/designs/merge_core.json test-equiv-eco EQUIV_THREADS=4

Final base
----------

We ran the stage again on the final base partition, which meets setup and hold on its own extraction
(base WNS 0.0 ps at SS and FF). Two additions to the stage went in first. It now traces each new flop's
clock pin back to its port and fails on a clock gate on the way, and it traces every chain again from its
scan input and reports each new flop's chain and position. A new input on a base net with a buffer tree
also takes the copy whose driver lies nearest, so that the new resets stop loading ``u_reset_sync.reset``
directly. In this run that moved 19 loads, but not the resets. The reset's tree starts with an inverter,
which the search did not follow, so ``u_reset_sync.reset`` still drives 17 loads in the ECO (1 in the
base). The search now follows inverter pairs. On the ECO database it finds 325 copies of that net and
moves 57 loads, the reset register keeping one, but no stage has run with it yet.

The patch took six rounds of the solver and came out larger than on the earlier bases:

.. code-block:: text

   rebuilt \u_resolver.decision$_SDFFE_PP0P_: 257 new cells
   round 6: 18 endpoints behind new logic, 0 differ, 0 undecided
   Sweep: 139 cells without loads removed
   Loads moved to buffered copies: 19
   Legalization: 379 new cells, furthest 4.8 um from its estimate
   Nets to route again: 988, 468 with wires removed
   Router violations: 0, wiring faults: 0
   ECO instances: 382 added, 139 removed, 4 resized, 21 moved against the base
   ECO logic: 375 gates and 4 flops added, 0 tie cells, 139 cells swept
   Clock of u_regs.internal_keys$_SDFFE_PP0P_: 4 cells to 'ring_clk', clock gates: none
   Scan of u_regs.internal_keys$_SDFFE_PP0P_: chain 8 on ring_clk, position 116 of 264
   eco: 403 instances added or moved (limit 400); setup WNS -416.8 ps below the base's 0.0 ps

The repair of the final base restructured the resolver's compare once more, so the patch could reuse
none of the decision's cone and copied it whole (257 of the 375 gates). That cone is deep. The worst path
runs from ``u_resolver.step[0]`` through the base's chunk limit into the copied compare and the new
decision logic, 22 cell levels with one ``AO21x1`` driving 33 loads at 265 ps of slew, to
``u_resolver.step[5]``, and ends at -416.8 ps. The repair on extracted wires reached -22 ps in its own
rounds but kept none of it. Fourteen endpoints of the resolver fail, all behind the new logic.

The stage's message in this run leaves out the gate fault. The new clock path check had reused the name
of the gate count for the clock gates that it found. The two names are now apart, and the figure (375)
was printed in any case. The stage was not run again after that edit, because the sign-off runs were
already reading its database.

.. list-table::
   :header-rows: 1

   * - figure
     - final base
     - ECO
   * - setup WNS at SS (ps)
     - 0.0
     - -416.8
   * - setup TNS at SS (ps)
     - 0.0
     - -4,836.1
   * - hold WNS at FF (ps)
     - 0.0
     - 0.0
   * - gates and flops added
     - n/a
     - 375 and 4
   * - instances added or moved (limit 400)
     - n/a
     - 403 (382 and 21)
   * - cells removed, resized
     - n/a
     - 139, 4
   * - router violations
     - 0
     - 0

The four new flops sit on ungated leaves (``u_regs.internal_keys`` on ``clknet_leaf_1_ring_clk``, the
three ``clk`` flops 11 cells below ``clk``) and on chains 8, 2, 3 and 4. The shift simulation of the ECO
layout passed on all nine chains (chains 2, 3 and 4 at 2,030 flops, chain 8 at 264), and so did the base
top's on the changed partition. The proof of the ECO netlist against the patched sources passed
(``EQUIV PASS merge_core: 3074 points, 24 s``), and the base partition failed against them as it must
(undecided after 165 s).

The partition's sign-off (``signoff/merge_core_eco.toml``) ran twice. The first run was stopped by the
machine's memory limit after 34 minutes, with the checks up to ``ir`` done, and the second ran whole:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 307 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  crossings    7 of 7 items passed, 578 s
   FAIL  slack        34 of 36 items passed, 1024 s
           fail setup/func/SS: -0.38526 ns (at least 0), u_resolver.step[0]$_SDFFE_PP0P_/QN to
             u_resolver.step[5]$_SDFFE_PP0P_/D; 13 of 34411 endpoints miss, by 4.385 ns in all
           fail setup/func/TT: -0.029818 ns (at least 0), the same path; 7 of 34411 endpoints miss
   PASS  power        4 of 4 items passed, 2034 s
   PASS  bench        16 of 16 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2560 s
   FAIL  clocks       14 of 16 items passed, 2576 s
           fail slew/func/TT: 62.929 ps (at most 60), u_fill.g_slot[3].data[127]$_SDFF_PP0_/CLK; 3 of 16500 pins over
   PASS  drc          3 of 3 items passed, 3263 s
   PASS  gatesim      24 of 24 items passed, 3294 s
   PASS  mutants      2 of 2 items passed, 3500 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail eco_cells_added_or_moved: 403 (at most 400)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for merge_core_eco: run once with --record, and commit it
   SIGNOFF FAIL merge_core_eco (not signed off): 26 passed; failed: slack, clocks, goals, record

The frozen check counts 382 cells added, 139 removed, 4 resized and 21 moved, as the stage did. The
clock slew miss is the base's own leaf in ``u_fill.g_slot[3]``, which the frozen clock tree keeps. Power
on the workload is 137.9 mW and the static drop 0.75%. Each miss stands in ``signoff/pending`` under the
ECO's keys.

The top's sign-off (``signoff/neuse_mrg_eco.toml``) runs the base top with the ECO partition's views and
stream. Its power and drop checks read the partition's run, which did not exist yet when they came up, so
both ended in an error and were run again alone (``--only power,ir,levels``) once the partition's run had
finished. Up to that point the top showed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 630 s
   PASS  lvs          7 of 7 items passed, 1449 s
   PASS  rtl          6 of 6 items passed, 1707 s
   PASS  gatesim      24 of 24 items passed, 4029 s
   FAIL  slack        33 of 36 items passed, 5013 s
           fail setup/func/SS: -0.028953 ns (at least 0), u_core1/fill_ready to
             u_fill.g_entry[0].value[4]$_DFF_P_/D; 2 of 15707 endpoints miss, by 0.03317 ns in all
           fail min_period/func/SS: -0.41676 ns (at least 0), u_core0/clk; 4 of 4 endpoints miss
           fail min_period/func/TT: -0.05018 ns (at least 0), u_core0/clk; 4 of 4 endpoints miss
   ERROR power        0 of 1 items passed, 5131 s
           error run: macro.report: there is no file build/signoff/merge_core_eco/report.json

The minimum period is the partition's own worst path carried in its slow and typical views. The setup
miss at the top comes from the partition's ``fill_ready`` output, which in the ECO leaves
``u_reset_sync.reset`` after 126 ps, since that register drives the new reset loads (17 loads, against a
single inverter in the base) (-22.8 ps at the partition's port in the stage's own report). The inverter-pair search above
is meant to take those loads off it.

In the run of those three checks alone the top's power passed with each partition at the 137.9 mW of its
own run (``PASS  power  4 of 4 items passed, 701 s``). The drop, the levels check and the rest of the whole
run (``build/signoff/neuse_mrg_eco`` and ``build/signoff/neuse_mrg_eco.power``) had not ended when this
record was written, so the top's verdict is not recorded here. The levels check cannot pass while the
partition's run fails.

Open
~~~~

- The stage fails on 403 instances added or moved against the limit of 400, which ``signoff/pending``
  cannot excuse, and on setup (-416.8 ps, listed as ``merge_core_eco_setup``). The gates are listed as
  ``merge_core_eco_gates``. A patch that reuses the base's compare instead of copying it would mend all
  three, and needs the generator to match the restructured cone, which was not tried.
- The views, GDS, proof and shift simulation were made from the database of the failed stage, with make
  told to take ``build/merge_core/eco/done`` as made.
- The search of buffered copies through inverter pairs was checked on the ECO database only. The stage has
  not run with it, so its effect on ``fill_ready`` and on the top's setup miss is not measured.
- The record check of both levels fails until ``runs/signoff.csv`` has a row for ``merge_core_eco`` and
  ``neuse_mrg_eco`` from a run with ``--record``.

Commands
~~~~~~~~

.. code-block:: text

   make -o build/lef/fakeregfile_128x64.lef -o build/merge_core/repair/done \
       -o build/eco/merge_core/synth/done eco-core PNR_THREADS=6
   make -o build/merge_core/eco/done eco-gds-core eco-abstract-core eco-views-core eco-gds-top
   make -o build/merge_core/eco/done -o build/eco/merge_core/synth/done equiv-eco-core test-equiv-eco
   make scan-sim-core scan-sim-top SCAN_DEF_merge_core=build/merge_core/eco/eco.def \
       scan_dir=build/merge_core/eco/scan
   make eco-designs
   signoff run signoff/merge_core_eco.toml -j 4 --out build/signoff/merge_core_eco
   signoff run signoff/neuse_mrg_eco.toml -j 4 --out build/signoff/neuse_mrg_eco

Cut points in the base and repair before routing
------------------------------------------------

We ran the stage again on the final base after two changes, one to the patch and one to the layout change.

Cause
~~~~~

The patch copied the decision's compare because the cut points missed three of the eight lane clears. The search
took the first tainted net of the patched netlist and kept a base net only where the loads of the two nets drove
nets of equal signature. The base's repair had built the lane clears from one another in an order of its own: the
clear of lane 1 is a NAND of lane 3's clear, lane 0 an AND3 with it, and each sits behind an inverter or a buffer
tree. Lanes 0 and 5 failed the load test, and two buffered copies of lane 2 (``_046853_`` and ``net5014``) were cut
as separate nets onto one new driver. The patched synthesis has no net at all for the new clear of lane 7. It
folds the clear into ``OR3x1`` gates next to the new-mode term (``_048790_ = OR3(_044314_, _044320_, _048789_)``).
With three lanes left on their old clear, no compare net of the base matched, and the decision's 257 cells were
copied.

The cut nets themselves were made from nearby nets by signature, one gate of two or three nets at size x1. One
``AO21x1`` took the 33 loads of a lane clear. The repair on routed wires set the failing ends apart
(``RSZ-9934 A few ends lie far behind all others; they were set apart, so that the others could meet``). Its rows
reached -22 ps, while the final row and the extraction after it read -416.8 ps.

Fix
~~~

- ``scripts/eco_patch.py`` now chooses the cut points in the base. A candidate is a base net that equals a tainted
  net at rest and whose fan-out reaches changed endpoints only. Only the earliest candidates are cut, those with
  no other candidate in their fan-in, so a buffer or inverter copy follows its root.
- A gate that only ORs or only ANDs its inputs also gives a net for each pair of an old input and a new-mode input
  (0 or 1 at rest), as if the gate were split. This cuts lane 7 as ``(_044320_ | _048789_)`` at base ``_046479_``.
- A cut net is copied from the patched netlist, whose synthesis built it for the clock, and a cut that needs more
  than 16 cells of its own is left to the endpoints. With the new cut points but the cut nets still made by
  signature, the stage gave 144 gates and -452.2 ps: the new mode reached an ``AO21x1`` with 33 loads through ten
  levels, and the repair ended with ``RCX-0970 ... the clocks that miss are out of reach``.
- ``flow/eco.tcl`` runs ``repair_design`` and ``repair_timing -setup`` after legalization, on estimated wires for the
  changed nets. Every cell that then differs from the base is legalized with the others locked, and every net whose
  pins changed or moved is routed again. The stage also compares the setup slack of each output port with the
  base's and names each one that lost slack.
- The stage fixes Python's hash seed for the generator. Two runs before that, on the same base, gave patches of
  167 gates that differed, with setup at -94.2 ps and -89.9 ps after routing.

Results
~~~~~~~

.. code-block:: text

   cut points: 10, base nets cut: 10
     cut (_044320_ | _048789_) at base _046479_
   base nets cut: 10, base pins moved: 59, new cells: 97
   endpoints rebuilt: 13, new gates: 167, tie cells: 0, new flops: 4
   round 6: 18 endpoints behind new logic, 0 differ, 0 undecided
   Sweep: 67 cells without loads removed
   Loads moved to buffered copies: 41
   Legalization: 171 new cells, furthest 3.9 um from its estimate
   Timing repair before routing: 234 cells new or changed against the base
   Nets to route again: 577, 337 with wires removed
   [INFO RCX-0910] Routed: setup slack -99.978, total -904.196, hold slack -12.530, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack -89.909, total -776.607, hold slack 5.705, pins at or over limits 0.
   Router violations: 0, wiring faults: 0
   WARNING: output fill_ready setup slack 23.9 ps, base 24.3 ps
   ECO instances: 174 added, 67 removed, 72 resized, 21 moved against the base
   ECO logic: 167 gates and 4 flops added, 0 tie cells, 67 cells swept

The repair before routing took the worst slack on estimated wires from -235.3 ps to -89.3 ps, with 86 cells
resized and no buffer. The decision's cone now takes 16 new cells. ``u_reset_sync.reset`` drives a single load,
as in the base. The four new flops stay on the leaves and chains of the earlier run, except that
``u_resolver.internal_keys`` now sits on ``clknet_leaf_69_clk`` at position 1,548 of chain 2.

.. list-table::
   :header-rows: 1

   * - figure
     - final base
     - ECO before
     - ECO now
   * - gates and flops added (expected 120 and 4)
     - n/a
     - 375 and 4
     - 167 and 4
   * - instances added, removed, resized, moved
     - n/a
     - 382, 139, 4, 21
     - 174, 67, 72, 21
   * - instances added or moved (limit 400)
     - n/a
     - 403
     - 195
   * - setup WNS and TNS at SS (ps)
     - 0.0 and 0.0
     - -416.8 and -4,836.1
     - -89.9 and -776.7
   * - hold WNS at FF (ps)
     - 0.0
     - 0.0
     - 0.0
   * - loads of ``u_reset_sync.reset``
     - 1
     - 17
     - 1
   * - setup slack of ``fill_ready`` (ps)
     - 24.3
     - not recorded
     - 23.9
   * - router violations
     - 0
     - 0
     - 0

The proof of the ECO netlist passed (``EQUIV PASS merge_core: 3074 points, 23 s, 1908 MB``), and so did the shift
simulation of the ECO layout on all nine chains (``SCAN PASS: 9 chains``).

The partition's sign-off on the checks ``slack``, ``frozen`` and ``goals`` alone gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 170 s
   FAIL  slack        35 of 37 items passed, 598 s
           fail pending/setup/func/TT: nothing fails under the pending row merge_core_eco:slack:setup/func/TT: remove the row
           fail setup/func/SS: -0.07599 ns (at least 0), u_resolver.step[1]$_SDFFE_PP0P_/QN to
             u_resolver.decision$_SDFFE_PP0P_/D; 12 of 34411 endpoints miss, by 0.5575 ns in all
   ERROR goals        1 of 3 items passed, 0 s
   figures: period_ns=0.851 setup_slack_ns=-0.07599 hold_slack_ns=0.003981 eco_cells_added_or_moved=195

The goal ``eco_cells_added_or_moved`` passes (195, at most 400), and the frozen check counts the same cells as the
stage. The goals check ends in an error for the two figures that a partial run does not measure
(``bench_records_per_kcycle`` and ``die_area_um2``). Setup at TT now passes, so the sign-off row for it no longer
matches a miss.

All 12 failing endpoints are in the resolver, and every path starts at ``u_resolver.step[1]``. The worst runs
through the chunk limit, the new clear of lane 7 (the new-mode term ``limit <= 15`` and ``user_only`` in five
levels, then the ``OR2x6`` ahead of the base's lane-7 inverter), the base's compare and three new cells to
``u_resolver.decision``. In the base ``state[0]`` had 16.5 ps of slack and ``decision`` 45.0 ps. The new mode
needs about four levels beyond the base's lane clears, because ``trailer`` waits for ``chunk_limit <= 8`` and
``user_only`` then gates ``chunk_limit <= k + 8`` for every lane. Sizing is spent. In trials on the database before
routing, with the patch of the first round, ``repair_timing`` ended at -91.9 ps with
``set_opt_config -area_per_period 30`` as without it. At high effort it reached -56.1 ps, but with 970 new buffers
and 3,038 resized cells, far over the limit of 400.

``fill_ready`` lost 0.4 ps. Its path is the base's, from ``u_fill.landing_count[2]``. The launch clock arrives
0.7 ps later and the reference register's 0.3 ps later, because the net of ``clkbuf_2_0_0_clk`` reads 14.8 fF
against 14.4 fF in the base. Exact extraction of both databases gives the same figures. The reset loads behind
the top's miss of 29 ps are gone, but the top was not timed again. The stage flags one more output,
``ring_out_data[3]``, whose slack of 5,352.0 ps differs from the base's by less than 0.1 ps.

Open
~~~~

- Setup at SS misses by 89.9 ps on 12 endpoints of the resolver (``merge_core_eco_setup``). Closing it needs the
  new-mode logic rebuilt for its arrival times, which neither the generator nor the repair does.
- 167 gates against the 120 expected (``merge_core_eco_gates``). The cuts take 97 cells and the 13 rebuilt
  endpoints 70.
- ``fill_ready`` is 0.4 ps short of the base, as above.
- The stage has not run on another base.
- The GDS was streamed again, but the views, the abstract, the top's stream and the whole sign-off runs of both
  levels were not run on this database.

Commands
~~~~~~~~

.. code-block:: text

   make -o build/lef/fakeregfile_128x64.lef -o build/merge_core/repair/done \
       -o build/eco/merge_core/synth/done eco-core PNR_THREADS=4
   make -o build/merge_core/eco/done -o build/eco/merge_core/synth/done \
       -o build/eco/designs/merge_core.json equiv-eco-core EQUIV_THREADS=4
   make -o build/merge_core/eco/done eco-gds-core
   make scan-sim-core SCAN_DEF_merge_core=build/merge_core/eco/eco.def scan_dir=build/merge_core/eco/scan
   signoff run signoff/merge_core_eco.toml --only slack,frozen,goals -j 4 --out build/signoff/merge_core_eco_try

User-lane clears a cycle ahead
------------------------------

We ran the stage again on the final base after a change to the RTL patch, which registers the new mode's user-lane
clears in the cycle before the compare that uses them.

Cause
~~~~~

In the database of the run above every failing path reaches the base's compare through a lane clear whose new-mode
term starts late. The worst one, from the stage's report:

.. code-block:: text

        2    2.2   58.5   30.5  580.4 v _078029_/CON (FAx1_ASAP7_75t_SL)
        2    2.0   18.5   37.7  618.2 v eco_cell_7/Y (MAJx2_ASAP7_75t_SL)
        3    4.4   35.7   49.4  667.6 v eco_cell_8/Y (OA332x2_ASAP7_75t_SL)
        4    2.7   28.6   39.3  706.9 v eco_cell_52/Y (OR3x1_ASAP7_75t_SL)
        1    1.8   15.3   26.7  733.5 v eco_cell_53/Y (OR2x2_ASAP7_75t_SL)
        1    1.2    9.6    7.3  740.9 ^ eco_cell_54/Y (INVx3_ASAP7_75t_SL)
        1    4.7   15.6   21.8  762.7 ^ eco_cell_55/Y (OR2x6_ASAP7_75t_SL)
       20   17.2   23.8   10.9  773.6 v rebuffer4040/Y (INVx8_ASAP7_75t_SL)
      ...
                                -89.9   slack (VIOLATED)

Two new signals arrive late, and both come in ahead of the base's compare:

- The chunk-limit tests of the new mode (``chunk_limit <= k + 8``, and ``chunk_limit <= 8`` inside ``user_only``).
  The patched synthesis builds them by carrying on the base's subtract, so ``eco_cell_7`` takes the last carry of
  ``chunk_limit`` at 580.4 ps, and six new levels (182 ps) lie between that carry and the base's compare, the
  last of them the OR that joins lane 7's old clear. Ten of the 12 endpoints fail on this path.
- ``same_length`` inside ``user_only``. Its 16 register bits pass six levels (to 601.3 ps) and five more to the
  output of the same OR (726.5 ps), which fails ``u_resolver.step[1]`` and ``step[0]`` by up to 62.8 ps.

The old clear already sits in the last gate of each cut (``eco_cell_55`` is the OR of the base's clear and the new
term). In a timing session on the base database, with ideal clocks, that clear arrives 51 ps after the subtract's
last carry and keeps 55 ps of slack, so a new term built from the same carries would have about 80 ps, three levels,
for the limit tests and the mode, length and phase terms. The generator copies the patched synthesis's cells and has no
mapper that rebuilds a cone for arrival times, so we did not take the rebuild in the generator further.

Fix
~~~

``eco/rtl.patch`` now registers the user-lane clears. The compare only uses them in phases 4 and 5, and ``step``,
``common``, both key lengths and the capture flop hold from phase 0 of a chunk to its compare, so two flops loaded
on every ``clk`` edge from the current chunk limit give the same clears one cycle later:

- ``u_resolver.user_clear_all``: the mode is on, the lengths differ and ``chunk_limit <= 8``, so every lane is cleared.
- ``u_resolver.user_clear_upper``: the mode is on and ``chunk_limit`` is 9 to 15, so lanes ``common[2:0]`` and up are
  cleared. The limit steps by 8 from ``common``, so its low three bits are those of ``common``.

Both are gated off in phase 5, which compares every lane below the limit. The trailer inversion and the phase 5
branch keep their tests, which join the compare's result at its end. The cycle behaviour at the ports is unchanged,
and the change costs two flops over the four expected. The benches of the change pass, and copies of the patched
sources that clear from lane ``common[2:0] + 1`` or leave out the phase 5 gate fail both ``internal_order`` and
``internal_control``. The generator is unchanged. The stage now counts flops over four as a miss under
``merge_core_eco_gates``, as it does gates over 120, instead of failing on them.

Results
~~~~~~~

.. code-block:: text

   base nets cut: 29, base pins moved: 190, new cells: 92
   endpoints rebuilt: 13, new gates: 179, tie cells: 0, new flops: 6
   round 5: 20 endpoints behind new logic, 0 differ, 0 undecided
   Sweep: 78 cells without loads removed
   Loads moved to buffered copies: 63
   Legalization: 185 new cells, furthest 3.2 um from its estimate
   Timing repair before routing: 253 cells new or changed against the base
   Nets to route again: 670, 405 with wires removed
   [INFO RCX-0910] Routed: setup slack -45.795, total -354.142, hold slack -15.331, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 6.570, total 0.000, hold slack 5.699, pins at or over limits 0.
   Router violations: 0, wiring faults: 0
   WARNING: output fill_ready setup slack 20.3 ps, base 24.3 ps
   ECO instances: 209 added, 78 removed, 99 resized, 46 moved against the base
   ECO logic: 179 gates and 6 flops added, 0 tie cells, 78 cells swept
   ECO setup_wns: base 0.0 ps, ECO 0.0 ps
   ECO hold_wns: base 0.0 ps, ECO 0.0 ps
   WARNING: 179 gates and 6 flops added (expected up to 120 and 4), listed in signoff/pending

On the worst path the lane clear now takes one new gate, an AND of the base's clear with a term that the two flops
drive. The
repair before routing started at -135.4 ps on estimated wires (-235.3 ps before) and ended at -40.1 ps. The worst
path after routing runs from ``u_resolver.step[0]`` through the base's lane clear and that AND to
``u_resolver.phase[0]``, with 6.6 ps of slack at SS. The worst hold slack at FF is 5.7 ps, and setup at FF also
meets. The two new flops sit on ``clknet_leaf_125_clk`` and ``clknet_leaf_69_clk``, with no clock gate above them,
at positions 556 and 513 of chain 3, which now holds 2,033 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - final base
     - ECO before
     - ECO now
   * - gates and flops added (expected 120 and 4)
     - n/a
     - 167 and 4
     - 179 and 6
   * - instances added, removed, resized, moved
     - n/a
     - 174, 67, 72, 21
     - 209, 78, 99, 46
   * - instances added or moved (limit 400)
     - n/a
     - 195
     - 255
   * - setup WNS and TNS at SS (ps)
     - 0.0 and 0.0
     - -89.9 and -776.7
     - 0.0 and 0.0
   * - hold WNS at FF (ps)
     - 0.0
     - 0.0
     - 0.0
   * - setup slack of ``fill_ready`` (ps)
     - 24.3
     - 23.9
     - 20.3
   * - router violations
     - 0
     - 0
     - 0

The patched synthesis has 64,424 cells and 16,502 flops. The proof of the ECO netlist passed
(``EQUIV PASS merge_core: 3074 points, 23 s, 1894 MB``), all 24 runs of the change's benches passed, and the shift
simulation of the ECO layout passed on all nine chains (``SCAN PASS: 9 chains``).

The partition's sign-off on the checks ``slack``, ``frozen`` and ``goals`` alone gave:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 188 s
           fail clock_tree: 2 changes: u_resolver.user_clear_all$_SDFF_PP0_ (added), u_resolver.user_clear_upper$_SDFF_PP0_ (added)
           note: clock_tree: frozen.except allows 4 changes
   FAIL  slack        36 of 38 items passed, 573 s
           fail pending/setup/func/SS: nothing fails under the pending row merge_core_eco:slack:setup/func/SS: remove the row
           fail pending/setup/func/TT: nothing fails under the pending row merge_core_eco:slack:setup/func/TT: remove the row
   ERROR goals        1 of 3 items passed, 0 s
   figures: period_ns=0.851 setup_slack_ns=0.013039 hold_slack_ns=0.00533 eco_cells_added_or_moved=255

Every timing item passes in both modes at SS, TT and FF. The worst setup path by sign-off's extraction (13.0 ps)
is a base path in ``g_way[14].u_parser``, and ``fill_ready`` keeps 47.2 ps at SS against its port budget. The slack
check fails only on its two pending rows, which no longer match a miss. The frozen check fails because its
``[frozen]`` table allows the four flops of the earlier patch alone. The goals check errs, as before, on the two
figures that a partial run does not measure, and ``eco_cells_added_or_moved`` passes (255).

The GDS was streamed again from the new database, and the base partition still fails the proof against the patched
sources, as it must (``EQUIV FAIL merge_core: undecided, 0 points, 182 s``).

Open
~~~~

- 179 gates and 6 flops against the 120 and 4 expected (``merge_core_eco_gates``). The row ``merge_core_eco_setup``
  is gone.
- ``signoff/merge_core_eco.toml`` must list the two new flops under ``[frozen] except``, and the pending rows
  ``merge_core_eco:slack:setup/func/SS`` and ``.../TT`` must go, before the partition's sign-off can pass those checks.
- ``fill_ready`` leaves the stage 4.0 ps short of the base (20.3 ps against 24.3 ps). The top was not timed again,
  and its earlier miss on that port (-29.0 ps) came from the reset loads that the run above took away.
- The rebuild of the new-mode term in the generator for arrival times was not written. The stage has not run on
  another base.
- The views, the abstract, the top's stream and the whole sign-off runs of both levels were not run on this
  database.

Commands
~~~~~~~~

.. code-block:: text

   make synth-eco
   make -o build/lef/fakeregfile_128x64.lef -o build/merge_core/repair/done \
       -o build/eco/merge_core/synth/done eco-core PNR_THREADS=4
   make -o build/merge_core/eco/done -o build/eco/merge_core/synth/done \
       -o build/eco/designs/merge_core.json equiv-eco-core EQUIV_THREADS=4
   make bench-eco
   make scan-sim-core SCAN_DEF_merge_core=build/merge_core/eco/eco.def scan_dir=build/merge_core/eco/scan
   make eco-designs
   signoff run signoff/merge_core_eco.toml --only slack,frozen,goals -j 4 --out build/signoff/merge_core_eco_try
   make -o build/merge_core/eco/done eco-gds-core
   make -o build/merge_core/views/done -o build/eco/merge_core/synth/done \
       -o build/eco/designs/merge_core.json test-equiv-eco EQUIV_THREADS=4

On the signed-off base
----------------------

The stage ran on route-06, the base whose partition passes sign-off, with the patch of the section above
(``make eco-core``, then the ECO's stream, views, top stream, proof and scan simulation). The base differs
from route-04 only in the repair stage's clock changes, and the generator found its cut points in it unaided:

.. code-block:: text

   round 5: 20 endpoints behind new logic, 0 differ, 0 undecided
   Sweep: 78 cells without loads removed
   Loads moved to buffered copies: 63
   Legalization: 185 new cells, furthest 3.2 um from its estimate
   Timing repair before routing: 253 cells new or changed against the base
   Nets to route again: 669, 404 with wires removed
   [INFO RCX-0911] Round 3 kept: setup slack 5.477, total 0.000, hold slack 5.701, pins at or over limits 0.
   Router violations: 0, wiring faults: 0
   WARNING: output fill_ready setup slack 20.5 ps, base 24.4 ps
   ECO instances: 203 added, 78 removed, 108 resized, 72 moved against the base
   ECO logic: 179 gates and 6 flops added, 0 tie cells, 78 cells swept

The six flops sit on ungated leaves of their own clocks (``u_regs.internal_keys`` on ``ring_clk``, chain 8;
the five ``clk`` flops 11 cells below ``clk``, on chains 3 and 4). The proof of the ECO netlist passed
(``EQUIV PASS merge_core: 3074 points, 19 s``), and so did the shift simulation of the ECO layout on all
nine chains.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04, last section
     - route-06
   * - gates and flops added (expected 120 and 4)
     - 179 and 6
     - 179 and 6
   * - instances added or moved (limit 400)
     - 255
     - 275 (203 and 72)
   * - setup WNS at SS, hold WNS at FF, stage's extraction (ps)
     - 0.0, 0.0
     - 0.0, 0.0
   * - ``fill_ready`` setup slack (ps)
     - 20.3, base 24.3
     - 20.5, base 24.4

The partition's whole sign-off run of the ECO revision on route-06 passes
(``signoff run signoff/merge_core_eco.toml -j 3 --record``)::

    PASS  frozen       5 of 5 items passed, 194 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS merge_core_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +12.9 ps at SS and hold +5.3 ps at FF, power on the workload 137.8 mW, and the goal counts 275
instances added or moved. ``runs/signoff.csv`` holds the run's figures.

The top of the change (run eco-top-06)
--------------------------------------

The top keeps the base top's layout (top-close-06, ``runs/top-close.rst``) and reads the changed partition's
views. The changed partition's ``fill_ready`` leaves it 3.9 ps later at SS. On the open router's extraction
the base top then missed setup by 3.54 ps at SS on one endpoint, from ``u_core2/fill_ready`` through four
buffers and five gates to ``u_fill.g_entry[2].u_entry_gate.u_icg/ENA``; hold stays at +9.96 ps at FF. The
top's closing stage (``make eco-close-top``) repairs that layout on the changed partition's views under the
partition's rules::

    Repaired layout on the open router's extraction: setup -3.54 ps at SS (total -3.54), hold 9.96 ps at FF
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    Closing repair: 2 cells new or changed, 0 removed, 7 nets to route again (5 had wires)
    Router violations: 0, wiring faults: 0
    Final layout on the open router's extraction: setup 5.44 ps at SS (total 0.00), hold 9.96 ps at FF

``signoff/neuse_mrg_eco.toml`` now takes that layout (``build/neuse_mrg/eco_close/eco.def``). Its
``[frozen]`` table keeps the clock tree, pins, pin order and outline of the base top. Its netlist and
placement may change, and its goal bounds the cells added or moved at 400, as in the partition.

The ECO top's whole run (``signoff run signoff/neuse_mrg_eco.toml -j 2 --record``) ran beside the base top's
and was stopped unfinished after 136 minutes, for lack of time, with 74 of its 365 DRC windows done. It has
no verdict and wrote no row to ``runs/signoff.csv``. What had ended::

    PASS  frozen       4 of 4 items passed, 798 s
    PASS  slack        36 of 36 items passed, 4565 s
    PASS  lvs          7 of 7 items passed, 4880 s
    OPEN  ir           0 of 2 items passed, 6049 s
            fail drop/VDD: 4.727 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.561 % (at most 0.8), 31.9 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 6745 s

25 checks passed in all (lock, size, structure, design, equiv, rtl, frozen, bench, crossings, coverage,
placement, grid, gatesim, parasitics, electrical, slack, corners, lvs, macros, clocks, constrained,
exceptions, sdc, power, routing). Setup is +5.5 ps at SS and hold +9.9 ps at FF in its reports. Mutants,
DRC and the goal on cells added or moved had not ended.

ECO top's whole run and the release run of the ECO partition
-------------------------------------------------------------

The ECO top's whole run was made again on the same layout, alone at first and then beside the base
top's release run (``signoff run signoff/neuse_mrg_eco.toml -j 4 --record``, 2 h 12 min). It ends
open on the drop alone, which reads as at the base top::

    PASS  frozen       4 of 4 items passed, 267 s
    PASS  slack        36 of 36 items passed, 4640 s
    OPEN  ir           0 of 2 items passed, 6091 s
            fail drop/VDD: 4.727 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.561 % (at most 0.8), 31.9 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 6996 s
    PASS  drc          3 of 3 items passed, 7918 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN neuse_mrg_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup is +5.5 ps at SS (``u_fill.g_entry[0].value[258]`` to ``u_core1/fill_data[244]``) and hold +9.9 ps
at FF. The frozen clock tree, pins, pin order and outline show no change, and the goal counts 0 cells
added or moved, since the top's closing stage only resized 2. Mutants catch 27 of 30 and 18 of 20 in
control, with the base top's survivors (7, 12, 26 and 99, and the descriptor store's load word, drawn
as 103 here). ``levels`` reads the ECO partition's PASS. The run's figures are in ``runs/signoff.csv``
under ``neuse_mrg_eco``. It ran the change's benches as they stood before
``+test=internal_pending_reset`` and ``+test=first_job_known`` were added.

The ECO partition's release run (``signoff run signoff/merge_core_eco.toml -j 4 --release``, 63 min,
beside the ECO top's run) passes every bar, with the same benches as that run::

    PASS  slack        36 of 36 items passed, 877 s
    PASS  ir           2 of 2 items passed, 2739 s
    PASS  gatesim      24 of 24 items passed, 3504 s
    PASS  drc          3 of 3 items passed, 3538 s
    PASS  mutants      2 of 2 items passed, 3754 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the two tests of review rows E5 and E8 in the change's benches, the ECO partition's benches were
run again in the sign-off command (``signoff run signoff/merge_core_eco.toml --only bench,gatesim -j 3``)::

    PASS  bench        16 of 16 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 1573 s
    SIGNOFF PARTIAL merge_core_eco (not signed off): 2 passed; ...

The ECO top's release run below runs the new benches in full.

The ECO top's release run (``signoff run signoff/neuse_mrg_eco.toml -j 4 --release``, 2 h 30 min) ran
the change's benches with both new tests, in the RTL, gate-level and mutant checks. It passes every check
but the drop, which the release bars do not allow as open::

    PASS  frozen       4 of 4 items passed, 288 s
    PASS  bench        16 of 16 items passed, 4386 s
    PASS  gatesim      24 of 24 items passed, 4698 s
    PASS  slack        36 of 36 items passed, 6156 s
    PASS  mutants      2 of 2 items passed, 6271 s
    FAIL  ir           0 of 2 items passed, 6973 s
            fail drop/VDD: 4.727 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.561 % (at most 0.8), 31.9 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 9000 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neuse_mrg_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
