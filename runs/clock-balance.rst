Clock balance between the levels
================================

Flat timing of top-route-02 missed setup by 56.7 ps at SS on 175 endpoints, from the top's fill
distributor into the lower partitions' landing storage, and hold by 17.9 ps at FF on the read
address ports, while the top's own timing on the partition views met the same paths. The partitions'
registers were clocked 46 to 50 ps after the top's.

Cause
-----

The top's clock stage balanced each partition's clock pin by the midpoint of the earliest and
latest clock tree path of the partition's timing view, and added delay buffers at the pin until that
midpoint met the mean latency of the top's registers. That midpoint is not the mean latency of the
partition's 16,249 registers, which is what flat timing sees. In top-route-02 it fell about 40 ps
short of it. In route-04's partition it lies 10 ps above it (322 ps against 311.9 ps at SS), so the
gap moves with each layout of the partition and cannot be trimmed once.

Fix
---

- The abstract stage writes the partition's mean register latency, midway between early and late,
  beside each corner's timing view (192.7, 311.9 and 235.7 ps at FF, SS and TT in route-04).
- The top's clock stage takes that figure. A partition whose registers come late takes its clock pin
  from one level higher up the tree, and one that comes early takes delay buffers, until it lies
  within 12 ps of the mean of the top's registers at SS.
- The target check holds each partition's registers, at the pin's arrival on extracted wires plus the
  partition's mean latency, to 42.5 ps of the top's mean at SS and FF.
- The top's fill_ready budget is rebalanced (``runs/hold-buffers.rst``), since the top's placement
  swung by 100 ps on that path from one run to the next.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-02
     - top-route-04
   * - partitions against the top's mean at SS, clock stage
     - +2.1 to +6.5 ps by the view midpoint
     - -7.9 to +4.0 ps by the mean latency
   * - the same on extracted wires (``make check-targets``)
     - 46 to 50 ps late by flat timing
     - -22.7 to -6.1 ps at SS, -4.4 to +6.4 ps at FF
   * - mean latency of each level at SS in flat timing
     -
     - top 590.4 ps, cores 570.0 to 588.8 ps
   * - flat timing, func, setup at SS
     - -56.7 ps, 175 endpoints
     - +6.3 ps
   * - flat timing, func, hold at FF
     - -17.9 ps, 118 endpoints
     - +5.7 ps
   * - flat timing, shift, hold
     - -17.9 ps at FF
     - -1.48 ps at SS, -8.87 ps at TT (3 endpoints), -0.45 ps at FF (listed)

Every functional figure of flat timing passes at SS, TT and FF. Setup across the boundary has 6.3 ps
at SS. The misses left are the top's scan outputs in shift mode, whose budget counts from the mean
of all levels' registers, while the last flop of each chain is a top register of the west edge,
clocked about 60 ps before that mean. A repair of their hold in the clock stage, with the scan outputs'
false path lifted, found nothing to mend at FF against the top's own mean, so it was not kept. They
stay listed.
