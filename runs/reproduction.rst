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

Not run from the clean checkout: the sign-off command and the project's own checks. The sign-off runs
read the layouts above, which the clean build reproduced exactly, so their figures hold for it. The
commits after ``0c6c68d`` change tests, documents and the change's testbench patch, none of which the
layout stages read.
