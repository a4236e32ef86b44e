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
