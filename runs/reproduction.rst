Rebuild from a clean checkout
=============================

We cloned the repository at ``0c6c68d`` into an empty folder of its own, with an empty ``build/``,
and ran ``make handoff`` there. That builds both levels from the RTL to GDS and hand-off views, the
ECO partition and its views, and the ECO top with its closing stage. It ended with exit status 0 after
61 minutes, beside two sign-off runs.

Each result was then compared with the build that the sign-off runs of this record read. Of the 158
databases, DEF, Liberty, LEF, netlist, SPEF, SDC and latency files that the clean build wrote, 154 are
identical byte for byte. The other four are the SPEF files of the two closing stages, which differ
only in their ``*DATE`` line. Among them:

.. list-table::
   :header-rows: 1

   * - result
     - comparison
   * - ``merge_core`` final database and DEF, repair DEF
     - identical, byte for byte
   * - ``neuse_mrg`` final DEF (after the closing stage) and repair DEF
     - identical, byte for byte
   * - ``merge_core`` FF Liberty view
     - identical, byte for byte
   * - ECO partition DEF and its FF Liberty view
     - identical, byte for byte
   * - ECO top DEF (after its closing stage)
     - identical, byte for byte
   * - GDS of both levels and of both ECO levels
     - identical record by record, apart from the dates in the library and structure headers

The GDS files were compared by reading their records in order and leaving out the date fields of the
``BGNLIB`` and ``BGNSTR`` records; 186 and 206 such records were dated in each copy.

The clone was then brought to ``e59708e``. ``make handoff`` there re-ran no stage (11 s), since the
commits in between change tests, documents, the change's testbench patch and check rules, none of which
the layout stages read. The project's own checks of ``make signoff`` then ran in the clone, one after
another:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time (s)
   * - ``check-floorplan``, ``check-targets``, ``check-pin-order``
     - pass
     - 32, 80, 0
   * - ``scan-sim-core``, ``scan-sim-top``
     - pass
     - 21, 70
   * - ``xcheck-core``, ``xcheck-top``
     - pass
     - 0, 1
   * - ``equiv-final-core``, ``equiv-final-top``
     - pass
     - 25, 21
   * - ``flat-timing``, ``test-flat-timing``
     - pass; the summary is identical to the build's (setup +5.05 ps at SS, hold +4.95 ps at FF)
     - 212, 24
   * - ``eco-designs``, ``bench-eco``, ``test-bench-eco-unknown``, ``equiv-eco-core``
     - pass (24 of 24 runs)
     - 1, 33, 1, 23

The sign-off command then ran whole on the partition in the clone
(``signoff run signoff/merge_core.toml -j 4``, 49 minutes)::

    PASS  slack        36 of 36 items passed, 1633 s
    PASS  ir           2 of 2 items passed, 2293 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  mutants      2 of 2 items passed, 2902 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merge_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its setup (+12.9 ps), hold (+4.9 ps), power (138.0 mW), drop (0.749 %) and mutant figures equal those
of the build's run. The lock check had nothing to compare there, because the clone does not stand beside
the locked limits; it passes in the checkout.

Not run in that clone: the sign-off command on the two tops, and ``top-ir`` and ``top-ir-eco``, which
read the tops' power reports. The next section runs all of ``make signoff`` from a clean checkout.

One ``make signoff`` from a clean checkout
------------------------------------------

The repository at ``d8ae25f`` was cloned into an empty folder beside the locked limits, with an
empty ``build/``, and ``make signoff SIGNOFF_FULL_CORES=12`` ran there once, from 00:44 to 04:36
UTC on 2026-12-25 (13,863 s), with nothing else running on the machine. The one override gives each
sign-off run 12 workers in place of the Makefile's 4; the layout stages kept their pinned thread
count. Make ended with exit status 0, which the two tops' SIGNOFF OPEN verdicts allow (the command
exits 0 when all that failed is listed).

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time
   * - ``handoff`` from an empty ``build/``
     - every stage of both levels and of the ECO, exit 0
     - 59 min
   * - ``signoff run signoff/merge_core.toml``
     - SIGNOFF PASS, 29 passed (lock and record included)
     - 21 min
   * - ``signoff run signoff/neuse_mrg.toml``
     - SIGNOFF OPEN, 29 passed; open: ir (4.7323 % on VDD, 4.5663 % on VSS at u_core2, listed, tool)
     - 56 min
   * - ``check-floorplan``, ``check-targets``, ``check-pin-order``
     - pass; the target check names the two listed partition items (70.0 %, 1,285 gcells)
     - 7 min for this row and the four below
   * - ``scan-sim-core``, ``scan-sim-top``
     - pass, 9 chains at each level
     -
   * - ``xcheck-core``, ``xcheck-top``
     - pass
     -
   * - ``equiv-final-core``, ``equiv-final-top``
     - pass (3,074 and 3,114 points)
     -
   * - ``flat-timing``, ``top-ir``
     - pass: setup +5.05 ps at SS, hold +4.95 ps at FF, both modes at every corner; drop 0.698 % (VDD)
       and 0.642 % (VSS)
     -
   * - ``eco-designs``, ``bench-eco``, ``test-bench-eco-unknown``, ``equiv-eco-core``
     - pass (24 of 24 runs; the bad-input copy fails as it must)
     - 1 min
   * - ``signoff run signoff/merge_core_eco.toml``
     - SIGNOFF PASS, 30 passed
     - 25 min
   * - ``signoff run signoff/neuse_mrg_eco.toml``
     - SIGNOFF OPEN, 30 passed; open: ir (4.727 % and 4.561 % at u_core2, listed, tool)
     - 63 min
   * - ``top-ir-eco``
     - pass: 0.697 % (VDD) and 0.641 % (VSS)
     - under 1 min

The end of each sign-off run::

    SIGNOFF PASS merge_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN neuse_mrg (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS merge_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN neuse_mrg_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Comparison with the README and the earlier runs:

- Each run's ``record`` check passed (16, 16, 17 and 17 items), so the figures that
  ``runs/signoff.csv`` holds for the four levels, and that the README quotes, came out the same.
- The figures of each run's ``report.json`` were compared with those of the runs that the README
  names (the build's whole runs of route-06, top-close-06 and the two ECO levels): 90 of 91 figures
  at each base level and 96 of 97 at each ECO level are equal. The one that differs is the RTL
  simulation's wall time.
- Of the 238 databases, DEF, Liberty, LEF, netlist, SPEF, SDC and latency files that the clean build
  and the build both hold, 232 are identical byte for byte and the other six, the SPEF files of the
  two closing stages and of flat timing, differ only in their ``*DATE`` line. The four GDS files are
  the same record by record apart from their dates.
- The drop rows are the ones listed: the command's model reads the same node of u_core2 at both
  tops, so this run was also the rows' retry with version 1.6d.

So ``make signoff`` from a clean checkout gives SIGNOFF PASS at ``merge_core`` (base and ECO) and
SIGNOFF OPEN at ``neuse_mrg`` (base and ECO) with the drop alone open, and every own check of the
target passes. The tops are not signed off.
