# Neuse-MRG

Neuse-MRG is the sixteen-way SSTable merge engine of a key-value storage
offload chip. Four merge cores, each a hardened partition (`merge_core`),
take up to sixteen sorted runs of byte-packed records apiece and send them
in key order. A shared top (`neuse_mrg`) fetches the runs over an AXI4 read
manager with 256-bit data, stages the merged output and sends it on a
256-bit AXI4-Stream. Descriptors and control go over an 8-bit register
ring. The kit is ASAP7, and the core clock is 1.175 GHz (851 ps) at SS,
0.63 V and 100 C.

![Routed neuse_mrg top: four merge_core partitions under the strip with the staging memories](doc/images/neuse_mrg_final.png)

The partition `merge_core` is signed off: the sign-off command's whole
run on route-06 ends in SIGNOFF PASS, also with `--release`. The top
`neuse_mrg` is not: its whole run on top-close-06 ends in SIGNOFF OPEN,
and its release run fails on the same item alone. 28 checks pass, setup
at SS (+1.9 ps) and hold at FF (+9.9 ps) among them. The one open item is the static
drop, where the command draws each partition's whole current at one node
and reads 4.7%, while the project's own check, with the current spread
over the partition's supply pins, reads 0.698% (VDD) and 0.642% (VSS).
Every miss stands in `signoff/pending` with its figure and cause, and the
Status section below lists what is closed and what is open. The
internal-key ECO revision is built beside the base (see *ECO revision*).

## Targets and results

Layout figures come from the flow at commit `7615bb5` for the partition
(run route-06) and at commit `7d04199` for the top (top-route-06 and its
closing stage, run top-close-06; `runs/runs.csv`). Sign-off figures come
from whole runs of the sign-off command on those layouts
(`runs/signoff.csv`, excerpts in `runs/clock-slew.rst`,
`runs/final-layouts.rst` and `runs/top-close.rst`). They rest on the
kit's fakeram and fakeregfile abstracts, whose timing views are typical
only, so timing and power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, partition | 851 ps | sign-off: setup +12.9 ps, hold +4.9 ps (FF); the flow's own extraction meets both | sign-off of route-06 |
| core clock at SS, top | 851 ps | sign-off: setup +1.9 ps at SS, hold +9.9 ps at FF, shift mode met; the closing stage read +1.73 ps at SS and +9.96 ps at FF on the open router's extraction | sign-off of top-close-06 |
| flat timing across both levels | no negative slack | both modes pass at SS, TT and FF on the open router's extraction (setup +5.05 ps at SS, hold +4.95 ps at FF) | `make flat-timing` on top-close-06 |
| ring clock | 10 ns, asynchronous | crossings pass at both levels | sign-off |
| records per 1,000 cycles | 200 per core, 800 at top | 200.0 per core, 802 at top; the same in the ECO revision with the mode on | bench workload runs |
| instances | about 60,000 per core, 30,000 top | 64,446 per core at synthesis (WAYS = 16), 84,836 placed and routed; 18,855 top logic at synthesis, 44,035 routed | route-06, top-close-06 |
| SLVT share | at most 32% | 18.9% partition, 7.4% top, routed | `make check-targets` on route-06 and top-close-06 |
| partition utilization | 62% | outline at 62% of the frozen netlist; 65% placed, 70.0% routed, mostly from the clock tree and hold buffers on scan links (listed) | route-06 |
| partition outline | about twice as wide as tall | core 214.002 x 117.720 um (1.82 : 1), die 216.162 x 119.880 um | frozen |
| top outline | | core 468.342 x 375.840 um, die 470.502 x 378.000 um | frozen |
| channels between partitions | at most 12 um | 11.50 um between columns, 11.88 um between rows | `make check-targets` |
| pin sides and order | AXI on north, bytes alternating; ring, clocks, scan on west | all pins on their edges, 622 north pins in the committed file's order, 64 bytes alternating | `make check-targets` |
| layers | partitions M1 to M5, top M1 to M7 | sign-off routing check passes at both levels | sign-off |
| bank-channel global route | no overflow | 1,285 gcells in the band over the 25%-adjusted capacity, none over the real tracks; detailed routing closes with 0 violations (listed) | route-06, band-07 |
| router violations | none | 0 at both levels | route-06, top-close-06 |
| port-register skew | within 5% of the period | partition -12.2 to +26.5 ps, top -25.0 to -10.5 ps from each level's mean at SS | flat timing of top-close-06 |
| partition clock pins | balanced against the top's registers | -6.4 to +3.0 ps at SS and +5.3 to +12.3 ps at FF on the views' extracted wires, by each partition's mean register latency; -7.4 to +3.5 ps at SS in flat timing | `make check-targets`, `make flat-timing` on top-close-06 |
| clock slew at TT | at most 60 ps | partition 49.2 ps; the top passes | sign-off |
| static IR drop | 1.2% partition, 0.8% top | partition 0.75% (VDD) and 0.65% (VSS); top 0.698% (VDD) and 0.642% (VSS) with each partition's current over its supply pins; the command's one-node model reads 4.73% (listed, tool) | sign-off, `make top-ir` on top-close-06 |
| scan | eight clk chains and one ring_clk chain per partition, nine at top | all chains whole; every chain shifts a pattern through at both levels; the top's chains pass cores 0 to 3 and then the top's own flops | `make scan-sim-core`, `make scan-sim-top` |
| coverage | 90% of lines and branches | partition 100% of lines and 99.5% of branches; top 99.8% and 99.4% | sign-off of route-06; the top's function checks at `5319a2e` |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20, and 27/18 and 29/19 in the draws of seeds 2 and 3; top 27 of 30 and 18 of 20, and 27/19 and 28/18 in seeds 2 and 3 | sign-off, `runs/mutants.rst` |

## RTL freeze

The RTL is frozen at commit `a94f4ab`. The partition outline was derived
from that netlist at 62% utilization and is kept by the floorplan's
`frozen_outline` setting; the top's outline follows from it. Later RTL
changes need a reason from a report, a review or a failing test, and the
outlines do not move. Since the freeze only a comment of the top's RTL has
changed, to give the new chain order.

## ECO revision

The internal-key compare mode (bit 0 of `CORE_CTRL`) is a functional ECO
on the frozen base: `doc/eco.rst` plans it, the *Internal-key revision*
section of `doc/interface.rst` specifies it, and its design review is the
ECO section of `doc/design_review.rst`. The RTL and testbench changes are
the patches in `eco/`, which make applies to copies under `build/eco`; the
frozen RTL and scripts still rebuild the base. `make eco-core` adds the
change to the routed base partition as a scripted stage. The top takes the
base top's final layout with the ECO partition's views and GDS; its own
closing stage resized 2 cells there, since the ECO partition's
`fill_ready` is 3.9 ps later and a path from it missed by 3.5 ps
(`make eco-close-top`, `runs/eco.rst`).

On route-06 the stage adds 179 gates and 6 flops, against the 120 and 4
that the plan expects (listed), and 203 cells added and 72 moved, against
at most 400 together. Two of the flops hold the user-lane clears of the
next compare, since the compare path had no room for the mode's
chunk-limit tests (`runs/eco.rst`). The stage meets setup (+5.5 ps at SS)
and hold by its own extraction, the ECO netlist is proved equal to the
patched RTL, the shift simulation passes on all nine chains, the new flops
sit on existing leaves and chains, and the clock tree, macros, pins and
outline are unchanged. The ECO partition's whole sign-off run passes
(SIGNOFF PASS, setup +12.9 ps, hold +5.3 ps, 275 instances added or
moved), also with `--release`. The ECO top's whole run ends in SIGNOFF
OPEN with 29 checks passed (setup +5.5 ps at SS, hold +9.9 ps at FF, the
frozen base, DRC, mutants and levels among them) and only the drop open,
as at the base top; `make top-ir-eco` reads 0.697% and 0.641% there.
Its release run, whose benches hold the new tests of review rows E5 and
E8, fails on the drop alone with 30 checks passed. The workload
measures 200 records per 1,000 cycles per core and 802 at the top with
the mode on.

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- RTL of both levels, the reference model and both self-checking benches;
  the benches also run at `WAYS` = 8 (`make bench-ways8`, review R11).
- Synthesis at full size, proved equal to the RTL; the routed netlist of
  each level proved equal to the RTL. The top's chains pass the cores
  before the top's own flops, so the command's equivalence checks pass at
  the top with only the scan outputs listed as inserted.
- Floorplan, pins, power grid, scan, placement, clock tree, global and
  detailed routing, repair on extracted wires and GDS at both levels, and
  the hand-off views of each mode and corner (`make handoff`).
- The partition's sign-off (SIGNOFF PASS on route-06). The clock slew
  miss at TT came from a detoured leaf and a wide leaf routed on M2 and M3;
  the repair stage now routes detoured clock nets again and splits slow
  leaves (`runs/clock-slew.rst`).
- The top's setup at SS. The router's own extraction read the fill paths
  over the upper partitions 15 ps faster than the open router's, which
  the sign-off command uses; a closing stage now repairs and checks the
  top on the open router's extraction (`runs/top-close.rst`).
- Flat timing in both modes at every corner, on the open router's
  extraction, with each partition's clock pin balanced by its mean
  register latency (`runs/clock-balance.rst`) and the scan outputs timed
  in the repairs.
- One `make signoff` from a clean checkout, end to end: the verdicts and
  figures of this README (`runs/reproduction.rst`).
- The project's own checks, each seen to fail on its own bad input: the
  floorplan check, the target check, the scan shift simulation, the
  four-state reset check, flat timing, the routed equivalence proof, the
  top's drop check and the pin-order check.

Open (each with its figure in `signoff/pending`):

- The command's static drop at the top (4.73% on VDD, 4.57% on VSS) comes
  from its drawing each partition's current at one node, also in version
  1.6d; `make top-ir` stands in and passes (`runs/top-ir.rst`).
- The partition's band overflows at global route against the 25%-adjusted
  capacity, though detailed routing closes (1,285 gcells). Placement
  regions beside the bank pairs (band-07), pins over the middle,
  routability-driven placement and four chain orders by clock leaf each
  made it worse (`runs/band-07.rst`, `runs/merge_core_band.rst`).
- The partition's routed utilization is 70.0% against 62%, from the
  clock tree and the hold buffers, most of them on scan links
  (`runs/hold-buffers.rst`).
- The ECO adds 179 gates and 6 flops against the 120 and 4 expected.
- The ECO top's static drop in the command (4.73% and 4.56%), for the
  same reason as at the base top; `make top-ir-eco` stands in and passes.
- Mutants that survive without the command's proof: two at the partition
  and five at the top in the sign-off draw, and in the other draws five
  (seed 2) and two (seed 3) at the partition and eight at the top. Three
  of the top's, in the draws of seeds 2 and 3, could show at a port but no
  run catches them yet (`runs/mutants.rst`).
- The top bench reads each register and every address one bit away from
  it after a job, at every node, but not every address, which took 80 s of
  simulation. Its twelve runs take 42 to 46 s together, above the 40 s
  that the command asks for, so its gate-level and mutant checks run
  slower.

## Release 1.0

Release 1.0 is the last commit titled "Release 1.0" (2026-12-25). It hands over both
revisions from route-06 and top-close-06 (top-route-06 with the top's
closing stage) and the ECO stages on them. It replaces the earlier
commits of that title: `31f0e8a` and `3d0cb32` released layouts on which
the top still missed setup, and `02d14b7` the same layouts as this one
before the ECO top's verdict, the release runs and the tests of the
change's review rows E5 and E8, `d8ae25f` the same layouts and
verdicts before the run of `make signoff` from a clean checkout,
`3685c1e` the same before the partition bench's new jobs and its
register sweep, `c864231` the same before the register sweep, and
`1a1fc67` the same before the benches' jobs for the survivors of the
further mutant draws and the top bench's register sweep.

| level | base revision | ECO revision |
|---|---|---|
| `merge_core` | SIGNOFF PASS (29 checks, lock and record included); `--release`: SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, frozen base included); `--release`: SIGNOFF PASS (30 checks) |
| `neuse_mrg` | SIGNOFF OPEN (28 checks pass; drop open, tool); `--release`: SIGNOFF FAIL on the drop alone (29 checks pass) | SIGNOFF OPEN (29 checks pass; drop open, tool); `--release`: SIGNOFF FAIL on the drop alone (30 checks pass) |

The tops cannot pass the release bars, which allow nothing open, while
the command's drop model stays open (`runs/top-close.rst`,
`runs/eco.rst`). One `make signoff` from a clean checkout of `d8ae25f`
(`make signoff SIGNOFF_FULL_CORES=12`, 3 h 51 min) rebuilt every
layout and view of both revisions, byte for byte apart from dates, and
gave the whole runs' verdicts of the table above: SIGNOFF PASS at both partitions
and SIGNOFF OPEN at both tops on the drop alone (29, 29, 30 and 30
checks passed, the record check included), each run's figures equal to
those of the runs the table names, and every own check of the target
passing (`runs/reproduction.rst`).

Since `d8ae25f` only the benches, the run records and the documents
have changed. The partitions' runs of the table were repeated on the
latest partition bench (whole and release runs of both revisions, at
`8e1bfdb` and `5319a2e`), on the same layouts: all four end in SIGNOFF
PASS with the figures of the table of targets. The tops read nothing
else that changed, so on the new top bench their function checks
(design, bench, coverage, gatesim and mutants) were repeated at `5319a2e`
and pass at both revisions (`runs/mutants.rst`). A release run takes
every check, so the ECO top's was repeated whole at `5319a2e` (1 h 8 min
at `-j 12`): SIGNOFF FAIL on the drop alone with 30 checks passed, as in
the table, with setup +5.5 ps, hold +9.9 ps and 4.727% in the command's
drop model. The base top's release run was not repeated. The four drop rows were tried
again at both tops with the command's version 1.6d and gave the same
figures (`runs/top-ir.rst`).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, z3 (the ECO patch's proofs) and the four tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels beside the flow at full size to the final layout of both levels, then every own check with its failing case and the early sign-off check on each placed DEF |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on each level, then the own checks; `SIGNOFF_FULL_CORES` (4 unless set) gives each sign-off run its workers |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make bench` | every bench run in both simulators |
| `make synth-core`, `make synth-top` | synthesis |
| `make <level>-<stage>` | one layout stage and those before it (floorplan, pins, grid, scan_swap, global, scan_stitch, place, cts, groute, droute, repair; `close` at the top) |
| `make check-floorplan`, `make check-targets` | floorplan and target checks |
| `make scan-sim-core`, `make scan-sim-top`, `make xcheck-core`, `make xcheck-top` | scan shift simulation and four-state reset check |
| `make flat-timing` | flat timing across the hierarchy |
| `make equiv-final-core`, `make equiv-final-top` | routed netlists against the RTL |
| `make pictures` | layout pictures in `doc/images/` |
| `make top-ir`, `make top-ir-eco`, `make test-top-ir` | the static drop of the top and of the ECO top with each partition's current spread over its supply pins, and its failing case |
| `make check-pin-order`, `make pin-order` | compare or write the committed pin order of the top's north edge |
| `make bench-ways8`, `make test-bench-ways8` | both benches at `WAYS` = 8, and the check's failing case |
| `make synth-eco`, `make bench-eco` | the ECO's patched sources: synthesis and benches |
| `make eco-core`, `make equiv-eco-core`, `make test-equiv-eco` | the ECO on the routed partition, its proof against the patched sources, and the proof's failing case |
| `make eco-close-top`, `make eco-gds-top` | the top's repair on the ECO partition's views, and its GDS with the ECO partition |

CI runs `.ci/run`, which calls `make ci`. Build results go under `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | RTL: `common/` (package, wrappers, ring node, crossing), `core/`, `top/` |
| `sim/` | models of the memory macros and the clock gate cell, scan and reset-check benches |
| `tb/` | reference model and benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and each level's settings |
| `scripts/` | pin order, bank abstract, floorplan and target checks, scan chains, flat timing, GDS stream |
| `mk/` | make rules of the own checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, integration notes, pictures |
| `tests/cases/` | inputs of the project's own check tests |
