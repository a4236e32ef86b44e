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

Not run in the clone: the sign-off command on the two tops, and ``top-ir`` and ``top-ir-eco``, which read
the tops' power reports. The tops' sign-off runs in this record read the layouts above, which the clean
build reproduced exactly.
