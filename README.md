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

The partition `merge_core` is signed off (SIGNOFF PASS); the top
`neuse_mrg` is not (SIGNOFF FAIL on equivalence at the scan entry of
`u_core0`, 3.4 ps of setup, 4.4 ps of minimum period and the static drop).
Both levels are routed to GDS with scan chains and clock trees, and the
RTL is frozen (see below). The open items are listed under Status and in
`signoff/pending`; `runs/final-layouts.rst` holds excerpts of both
sign-off reports.

## Targets and results

Layout figures come from the flow at commit `d369df2` (runs route-03 and
top-route-02 in `runs/runs.csv`, reproduced by a CI rehearsal on a clean
clone), sign-off figures from whole runs of the sign-off command on those
layouts (`runs/signoff.csv`). They rest on the kit's fakeram and fakeregfile abstracts,
whose timing views are typical only, so timing and power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, partition | 851 ps | sign-off: setup +4.2 ps, hold +6.1 ps; the flow's own extraction leaves one bank read enable at -4.4 ps (listed) | sign-off of route-03 |
| core clock at SS, top | 851 ps | sign-off: setup -3.4 ps on 2 endpoints, minimum period -4.4 ps at the partitions' clock pins, hold +8.7 ps (listed) | sign-off of top-route-02 |
| flat timing across both levels | no negative slack | setup -56.7 ps at SS (175 endpoints into the lower partitions' landing storage), hold -17.9 ps at FF on read address ports (listed) | `make flat-timing` on top-route-02 |
| ring clock | 10 ns, asynchronous | crossings pass at both levels | sign-off |
| records per 1,000 cycles | 200 per core, 800 at top | 200.0 per core, 802 at top | bench workload runs |
| instances | about 60,000 per core, 30,000 top | 64,471 per core at synthesis (WAYS = 16), 85,654 routed; 18,545 top logic at synthesis | synth-01, synth-04, route-02 |
| SLVT share | at most 32% | 17.2% partition, 6.3% top, routed | `make check-targets` |
| partition utilization | 62% | outline at 62% of the frozen netlist; 65.1% placed, 70.2% routed (listed) | route-03 |
| partition outline | about twice as wide as tall | core 214.002 x 117.720 um (1.82 : 1), die 216.162 x 119.880 um | frozen |
| top outline | | core 468.342 x 375.840 um, die 470.502 x 378.000 um | frozen |
| channels between partitions | at most 12 um | 11.50 um between columns, 11.88 um between rows | `make check-targets` |
| pin sides and order | AXI on north, bytes alternating; ring, clocks, scan on west | all pins on their edges, 622 north pins in file order, 64 bytes alternating | `make check-targets` |
| layers | partitions M1 to M5, top M1 to M7 | sign-off routing check passes at both levels | sign-off |
| bank-channel global route | no overflow | 1,202 gcells in the band over the 25%-adjusted capacity, none over the real tracks; detailed routing closes with 0 violations (listed) | route-03 |
| router violations | none | 0 at both levels | route-03, top-route-02 |
| port-register skew | within 5% of the period | partition -12.1 to +18.8 ps, top -23.5 to -3.6 ps at SS | flat timing, repair stage |
| partition clock pins | balanced by the views' insertion delay | +2.1 to +6.5 ps at SS by the views; 46 to 50 ps late by flat timing | `make check-targets`, `make flat-timing` |
| static IR drop | 1.2% partition, 0.8% top | partition passes; top 4.74% at u_core2's supply terminal (listed) | sign-off |
| scan | eight clk chains and one ring_clk chain per partition, nine at top | all chains whole; every chain shifts a pattern through at both levels | `make scan-sim-core`, `make scan-sim-top` |
| coverage | 90% of lines and branches | 100% and 99.5% partition, 99.8% and 99.4% top | sign-off, `runs/mutants.rst` |
| mutants | 85% of 30 | 27 of 30 at each level | `runs/mutants.rst` |

## RTL freeze

The RTL is frozen at commit `a94f4ab`. The partition outline was derived
from that netlist at 62% utilization and is kept by the floorplan's
`frozen_outline` setting; the top's outline follows from it. Later RTL
changes need a reason from a report, a review or a failing test, and the
outlines do not move.

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- RTL of both levels, the reference model and both self-checking benches.
- Synthesis at full size, proved equal to the RTL; the routed netlist of
  each level proved equal to the RTL.
- Floorplan, pins, power grid, scan, placement, clock tree, global and
  detailed routing, repair on extracted wires and GDS at both levels, and
  the hand-off views (`make handoff`).
- The project's own checks, each seen to fail on its own bad input: the
  floorplan check, the target check, the scan shift simulation, the
  four-state reset check, flat timing and the routed equivalence proof.

Open (each with its figure in `signoff/pending`):

- The top's static drop is 4.74% against 0.8%, worst at the supply
  terminal of `u_core2`, where the partition's 138.1 mW is drawn.
- The top misses setup by 3.4 ps on two fill data bits into core 2 and
  the minimum period by 4.4 ps at the partitions' clock pins, from the
  partition's own worst path.
- The sign-off command's equivalence checks count the top chains' entry
  into `u_core0` as changed block inputs, since its configuration can list
  only ports as rewired; the routed proof (`make equiv-final-top`) stands
  in.

- Flat timing across the hierarchy misses by 56.7 ps of setup at SS and
  17.9 ps of hold at FF, on paths that the top's own timing on the
  partition views meets; the views and the top's clock tree need another
  round.
- The partition's band overflows at global route against the 25%-adjusted
  capacity, though detailed routing closes.
- The partition's routed utilization is 70.2% against 62%, from the clock
  tree and about 9,000 hold buffers.
- The flow's own extraction leaves the partition 4.4 ps short on one bank
  read enable, which sign-off's extraction passes.
- Two partition mutants survive with no judgement (see `runs/mutants.rst`).
- The locked `cells` limits are twice the specification's estimates.
- No directed run for review finding R11, which needs `WAYS` = 8; see
  the review table.
- The ECO revision has not been started.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and the four tools named in `tools/README.rst`, which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels beside the flow at full size to the final layout of both levels, then every own check with its failing case and the early sign-off check on each placed DEF |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on each level, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make bench` | every bench run in both simulators |
| `make synth-core`, `make synth-top` | synthesis |
| `make <level>-<stage>` | one layout stage and those before it (floorplan, pins, grid, scan_swap, global, scan_stitch, place, cts, groute, droute, repair) |
| `make check-floorplan`, `make check-targets` | floorplan and target checks |
| `make scan-sim-core`, `make scan-sim-top`, `make xcheck-core`, `make xcheck-top` | scan shift simulation and four-state reset check |
| `make flat-timing` | flat timing across the hierarchy |
| `make equiv-final-core`, `make equiv-final-top` | routed netlists against the RTL |
| `make pictures` | layout pictures in `doc/images/` |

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
