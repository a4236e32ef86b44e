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

The partition `merge_core` is signed off: the sign-off command's release
runs on route-07 and on the internal-key revision's eco-07 end in SIGNOFF
PASS. The top `neuse_mrg` is not. Its whole runs on top-close-08 and on
the internal-key revision's eco-top-08, each with its partition's run in
place, end in SIGNOFF OPEN: every check passes but the static drop, which
the command reads as 4.72% at one node in the middle of a partition, where
it draws the partition's whole current (listed under `tool:`); the release
runs fail on that drop alone. The project's own drop check, with each
partition's current spread over its supply vias, reads 0.696% against the
0.8% limit. Every miss stands in `signoff/pending` with its figure and
cause, and the Status section below lists what is closed and what is open.
The internal-key ECO revision is built beside the base (see *ECO
revision*).

## Targets and results

Layout figures come from the flow at commit `5934587` for the partition
(run route-07) and at commit `5a32671` for the top (top-route-07 and its
closing stage, run top-close-08; `runs/runs.csv`). Sign-off figures come
from runs of the sign-off command on those layouts and on the ECO stages
on them, eco-07 and eco-top-08, with the RTL and benches as they stand
since commit `fc55d82`: the partition's runs at commit `de35359`, whose
configurations hold `fill_ready` to its own budget, and the top's with the
configurations of `fc55d82` (`runs/signoff.csv`, excerpts in
`runs/port-faults.rst` and `runs/port-budgets.rst`). They rest on the kit's fakeram and fakeregfile
abstracts, whose timing views are typical only, so timing and power are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, partition | 851 ps | sign-off: setup +3.0 ps, hold +5.2 ps (FF); the flow's own extraction meets both (+7.3 ps, +5.7 ps) | release run of route-07 |
| core clock at SS, top | 851 ps | sign-off: setup +5.0 ps at SS, hold +9.6 ps at FF; the closing stage read +4.71 ps and +9.64 ps on the open router's extraction | whole run of top-close-08 |
| flat timing across both levels | no negative slack | both modes pass at SS, TT and FF on the open router's extraction (setup +12.73 ps at SS, hold +5.31 ps at FF) | `make flat-timing` on top-close-08 |
| ring clock | 10 ns, asynchronous | crossings pass at both levels | sign-off |
| records per 1,000 cycles | 200 per core, 800 at top | 200.0 per core, 802 at top; the same in the ECO revision with the mode on | bench workload runs |
| instances | about 60,000 per core, 30,000 top | 64,315 per core at synthesis (WAYS = 16), 83,127 placed and routed; 18,855 top logic at synthesis, 45,046 routed | route-07, top-close-08 |
| SLVT share | at most 32% | 21.7% partition, 6.2% top, routed | `make check-targets` on route-07 and top-close-08 |
| partition utilization | 62% | outline at 62% of the frozen netlist; 64.9% placed, 69.4% routed, mostly from the clock tree and hold buffers on scan links (listed) | route-07 |
| partition outline | about twice as wide as tall | core 214.002 x 117.720 um (1.82 : 1), die 216.162 x 119.880 um | frozen |
| top outline | | core 468.342 x 375.840 um, die 470.502 x 378.000 um | frozen |
| channels between partitions | at most 12 um | 11.50 um between columns, 11.88 um between rows | `make check-targets` |
| pin sides and order | AXI on north, bytes alternating; ring, clocks, scan on west | all pins on their edges, 622 north pins in the committed file's order, 64 bytes alternating | `make check-targets` |
| layers | partitions M1 to M5, top M1 to M7 | sign-off routing check passes at both levels | sign-off |
| bank-channel global route | no overflow | 1,503 gcells in the band over the 25%-adjusted capacity at the first global route, none over the real tracks; detailed routing closes with 0 violations (listed) | route-07 |
| router violations | none | 0 at both levels | route-07, top-close-08 |
| port-register skew | within 5% of the period | partition -9.9 to +17.4 ps, top -27.5 to -3.5 ps from each level's mean at SS | flat timing of top-close-08 |
| partition clock pins | balanced against the top's registers | -11.1 to -1.9 ps at SS and +0.3 to +5.9 ps at FF on the views' extracted wires, by each partition's mean register latency | `make check-targets` on top-close-08 |
| clock slew at TT | at most 60 ps | partition 51.7 ps; top 30.8 ps | sign-off |
| static IR drop | 1.2% partition, 0.8% top | partition 0.76%; top 0.696% (VDD) and 0.639% (VSS) with each partition's current over its supply vias (`make top-ir` on top-close-08, with the cell powers of its whole run, 597.8 mW in all); the command, drawing each partition's whole current at one node, reads 4.72% (listed, tool) | sign-off, `make top-ir` |
| scan | eight clk chains and one ring_clk chain per partition, nine at top | all chains whole; every chain shifts a pattern through at both levels; the top's chains pass cores 0 to 3 and then the top's own flops | `make scan-sim-core`, `make scan-sim-top` |
| coverage | 90% of lines and branches | partition 100% of lines and 99.5% of branches; top 99.8% and 99.4% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20; top 27 of 30 and 18 of 20 (sign-off draws on the current benches; the draws of seeds 2 and 3 in `runs/mutants.rst` ran on the earlier benches) | sign-off |

## RTL freeze

The RTL is frozen at commit `a94f4ab`. The partition outline was derived
from that netlist at 62% utilization and is kept by the floorplan's
`frozen_outline` setting; the top's outline follows from it. Later RTL
changes need a reason from a report, a review or a failing test, and the
outlines do not move. Since the freeze, two faults at the AXI ports were
mended at `a758a93`, each with a bench test that fails before the mend:
a beat that followed an error beat of the same run was written in its
place (`fill_unit`), and ARVALID and TVALID stayed high for three edges
after `rst_n` fell (the top, where `rst_n` now gates both). Otherwise only
a comment of the top's RTL has changed, to give the new chain order.

## ECO revision

The internal-key compare mode (bit 0 of `CORE_CTRL`) is a functional ECO
on the frozen base: `doc/eco.rst` plans it, the *Internal-key revision*
section of `doc/interface.rst` specifies it, and its design review is the
ECO section of `doc/design_review.rst`. The RTL and testbench changes are
the patches in `eco/`, which make applies to copies under `build/eco`; the
frozen RTL and scripts still rebuild the base. `make eco-core` adds the
change to the routed base partition as a scripted stage. The top takes the
base top's final layout with the ECO partition's views and GDS; its own
closing stage repairs what the ECO partition's views move there
(`make eco-close-top`, `runs/eco.rst`). On top-close-08 the ECO
partition's views left +4.87 ps at SS, under the 5 ps margin, and the
stage changed 88 cells (+11.24 ps at SS and +9.55 ps at FF after
routing).

On route-07 the stage adds 284 gates and 6 flops, against the 120 and 4
that the plan expects (listed), and 303 cells added and 86 moved, against
at most 400 together. Two of the flops hold the user-lane clears of the
next compare, since the compare path had no room for the mode's chunk-
limit tests (`runs/eco.rst`). The stage meets setup and hold by its own
extraction, the ECO netlist is proved equal to the patched RTL (`make
equiv-eco-core`), the new flops sit on existing clock leaves and scan
chains, and the clock tree, macros, pins and outline are unchanged. The
shift simulation passes on all nine chains of the ECO layout (`make scan-
sim-core SCAN_DEF_merge_core=build/merge_core/eco/eco.def`). The ECO
partition's release run passes (SIGNOFF PASS, 30 checks with the frozen
base and the record, setup +16.3 ps, hold +5.1 ps, 389 instances added or
moved against 400). The ECO top's whole run on eco-top-08, with the ECO
partition's run in place, ends in SIGNOFF OPEN: 29 checks pass, frozen
base and levels included (setup +11.8 ps at SS, hold +9.5 ps at FF,
597.1 mW), and only the static drop is open, 4.72% in the command's
one-node model against 0.695% on VDD and 0.638% on VSS by `make
top-ir-eco` (listed, tool).
The workload measures 200 records per 1,000 cycles per core and 802 at the
top with the mode on.

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- RTL of both levels, the reference model and both self-checking benches;
  the benches also run at `WAYS` = 8 (`make bench-ways8`, review R11).
  Beats of a run after its error beat are dropped, and ARVALID and TVALID
  are low while `rst_n` is low; each has bench tests that fail on the
  earlier RTL (`runs/port-faults.rst`).
- Synthesis at full size, proved equal to the RTL; the routed netlist of
  each level proved equal to the RTL. The top's chains pass the cores
  before the top's own flops, so the command's equivalence checks pass at
  the top with only the scan outputs listed as inserted.
- Floorplan, pins, power grid, scan, placement, clock tree, global and
  detailed routing, repair on extracted wires and GDS at both levels, and
  the hand-off views of each mode and corner (`make handoff`), from an
  empty build folder. The partition keeps cells out of each bank's pin
  corner at the band, where the detailed route ran out of tracks
  (`runs/port-faults.rst`).
- The partition's sign-off in both revisions: SIGNOFF PASS on route-07
  (whole and with `--release`) and on eco-07 (whole and with
  `--release`), with each port between the levels held to its own
  budget, 560 ps for `fill_ready` (`runs/port-budgets.rst`).
- Every check of the command at the top but the static drop, in the
  whole runs of both revisions with the partition's run in place
  (top-close-08 and eco-top-08, SIGNOFF OPEN).
- The top's setup at SS, repaired and checked on the open router's
  extraction by the closing stage (`runs/top-close.rst`).
- Flat timing in both modes at every corner, on the open router's
  extraction, with each partition's clock pin balanced by its mean
  register latency (`runs/clock-balance.rst`) and the scan outputs timed
  in the repairs.
- The project's own checks on route-07 and top-close-08: floorplan,
  targets (two listed items), pin order, scan shift simulation at both
  levels and on the ECO partition, four-state reset check, routed
  equivalence at both levels and of the ECO, flat timing, the top's
  drop with each partition's current over its supply vias in both
  revisions, the ECO benches and the benches at `WAYS` = 8. Each check
  was seen to fail on its own bad input when it was written.

Open (the misses of the sign-off command and of the targets stand with their figures in
`signoff/pending`):

- The top's verdict in both revisions. The command's static drop reads
  4.72% on VDD and 4.56% on VSS at the top, at one node in the middle of
  `u_core2`, where it draws the partition's whole current; the
  partition's 45 supply stripes meet the top's straps at every via, and
  `make top-ir`, with each partition's current spread over those vias,
  reads 0.696% and 0.639% (ECO top: 0.695% and 0.638%). The rows stand
  under `tool:` (`runs/top-ir.rst`), and the make target stands in.
- The partition's band overflows at global route against the 25%-adjusted
  capacity, though detailed routing closes (1,503 gcells). Placement
  regions beside the bank pairs (band-07), pins over the middle,
  routability-driven placement and four chain orders by clock leaf each
  made it worse (`runs/band-07.rst`, `runs/merge_core_band.rst`); the
  keep-outs at the pin corners halved it (`runs/port-faults.rst`).
- The partition's routed utilization is 69.4% against 62%, from the
  clock tree and the hold buffers, most of them on scan links
  (`runs/hold-buffers.rst`).
- The ECO adds 284 gates and 6 flops against the 120 and 4 expected.
- The tops' release runs (both revisions), which fail on the open drop
  rows alone, since the release bars allow no open item.
- Mutants that survive without the command's proof: two at the partition
  and five at the top in the sign-off draws. The draws of seeds 2 and 3
  in `runs/mutants.rst`, with three of the top's survivors that could show
  at a port and no run that catches them, ran on the earlier RTL and
  benches and were not repeated.
- The top bench reads each register and every address one bit away from
  it after a job, at every node, but not every address, which took 80 s of
  simulation. Its twelve runs take about 56 s together in the command on
  this machine, above the 40 s that it asks for, so its gate-level and
  mutant checks run slower.
- The sign-off configurations hold every scan port in the functional
  mode to the `clk` interface's budget (380 ps at the partition, 340 and
  380 ps at the top), though chain 8 shifts on `ring_clk` and its ports
  have 4.5 ns in the constraints, so the constraint check would pass a
  budget between those figures for them (`runs/port-budgets.rst`).
- No `make signoff` from a clean checkout has run on these layouts: the
  stages ran from an empty build folder, at the commits named above, one
  make target at a time, and each sign-off run by hand, up to three side
  by side (`runs/port-faults.rst`).

## Release 1.0

Release 1.0 is the last commit titled "Release 1.0" (2026-12-26). It
hands over both revisions from route-07 and top-close-08 (top-route-07
with the top's closing stage) and the ECO stages on them, eco-07 and
eco-top-08, built on the RTL with both AXI port faults mended. It
replaces the earlier commits of that title: `31f0e8a` and `3d0cb32`
released layouts on which the top still missed setup; `02d14b7`,
`d8ae25f`, `3685c1e`, `c864231`, `1a1fc67` and `90b8ce0` released
route-06 and top-close-06, built on the RTL with the two faults, at
successive stages of their sign-off runs and benches; `ed23680` released
these layouts before the whole and release runs of the tops and the ECO
partition's release run; `cd39557` released them while the partition's
sign-off configurations still held `fill_ready` to 380 ps in place of its
own 560 ps.

| level | base revision | ECO revision |
|---|---|---|
| `merge_core` | SIGNOFF PASS on route-07 at `de35359`: `--release` and whole (29 checks each, record included) | SIGNOFF PASS on eco-07 at `de35359`: `--release` and whole (30 checks each, frozen base and record included) |
| `neuse_mrg` | not signed off: the whole run on top-close-08 ends in SIGNOFF OPEN (28 checks pass, the drop open under `tool:`; setup +5.0 ps, hold +9.6 ps), and the `--release` run in SIGNOFF FAIL on the drop alone (29 checks pass) | not signed off: the whole run on eco-top-08 ends in SIGNOFF OPEN (29 checks pass, the drop open under `tool:`; setup +11.8 ps, hold +9.5 ps), and the `--release` run in SIGNOFF FAIL on the drop alone (30 checks pass) |

Every stage that the earlier layouts needed also runs on these: the
closing stages of both tops and the internal-key ECO, with no script or
patch of an ECO or metal change left over. One `make signoff` from a
clean checkout is still to run on these layouts.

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
