Partition detailed route
========================

The partition of run band-02 was taken through the clock tree and global routing, and a detailed
route was tried on that global route although the band showed overflow against the adjusted
capacity. It stopped after four rounds with 2,266 violations and 42 wiring faults (run route-00).
The router's own note named the cause::

    [WARNING DRT-9910] 2266 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Cause
-----

Of the 2,224 markers in the report, 1,324 involve a supply net, and almost all lie on M4 within a
micron of a bank's pin edge (x of 40 to 49, 60 to 79, 150 to 169 and 180 to 189 um, in both tiers).
The most common kinds were M4 end-of-line spacing (470), M4 metal spacing (443), M4 end-of-line
keep-out (336) and M4 corner spacing (230).

The kit's register-file abstract puts its 210 signal pins at the left edge as 24 nm squares on a
144 nm pitch, and its M4 supply stripes (96 nm wide, so wide metal) start at x = 48 nm, 24 nm beside
the pins. 52 pins lie level with a stripe and 79 more within 50 nm of one. M4 needs 72 nm between a
minimum-width wire and wide metal, so a wire that ends on such a pin always breaks a rule. The
top's memories have the same stripes, but their pins fall between them, which is why the top routed
clean.

Fix
---

The layout reads a copy of the abstract, written by ``scripts/bank_lef.tcl`` at build time, in
which each supply stripe starts at the edge of the abstract's own M4 obstruction (x = 100 nm),
76 nm from the pins. Size, signal pins and obstructions are the kit's. The bank has no layout in
the kit, so the GDS does not change, and the sign-off configuration names the same copy for the
bank.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-00, kit abstract
     - route-01, abstract copy
   * - placed WNS at SS (ps)
     - -30.9
     - -3.6
   * - tracks over the 25%-adjusted capacity
     - 2,849 (841 gcells in the band)
     - 3,542 (1,216 gcells in the band)
   * - gcell edges over the real tracks
     - 0
     - 0
   * - detailed route
     - 2,266 violations after 4 rounds, 42 wiring faults
     - 0 violations, 0 wiring faults, 3.4 minutes
   * - setup at SS on extracted wires (ps)
     - not timed
     - WNS -39.8, TNS -353.7
   * - hold at FF (ps)
     - not timed
     - 0.0

The placement differs between the two runs only through the grid's vias on the shorter stripes,
which shows how much the partition's placement varies from small changes. The global route of
route-01 timed one bit of the south write bus at -288.9 ps (139.6 fF on a net that the global
route took around the crowded band), and the detailed route brought that net back to a normal
length.

Band overflow experiments
-------------------------

Two more changes were tried on the band before the cause above was found. Both were worse and were
reverted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - tracks over the adjusted capacity
     - WNS at global route (ps)
   * - band-05
     - output pins at 0.35 to 0.50 and fill, refill and job pins at 0.50 to 0.65 of the north edge, and
       routability-driven placement
     - -9.8
     - 15,818 on 7,230 gcells
     - -125.0
   * - band-06
     - routability-driven placement alone
     - -51.1
     - 5,350 on 2,533 gcells
     - -135.5

In band-05 the landing storage stayed over the east bank pairs and the middle of the band crowded
further. The target of no overflow in the bank channels at global route is therefore not met at the
kit's 25% layer adjustment, and is listed in ``signoff/pending`` with its figure. At no adjustment the
same route has no overflow at all, and the detailed route closes.
