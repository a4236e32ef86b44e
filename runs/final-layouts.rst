Final layouts and first sign-off
================================

Both levels were taken from the floorplan to GDS in one flow, with the repair on extracted wires as
the last layout stage, and the sign-off command was run on the partition. Flat timing across both
levels then found what the partition's views had hidden.

Partition sign-off, first layout
--------------------------------

The first final partition (run route-02) passed 27 checks, slack among them, and failed two::

    FAIL  electrical   12 of 13 items passed, 587 s
            fail port_buffers: 184 ports meet logic with no buffer or pad between: fill_data[100], ...
    SIGNOFF FAIL merge_core (not signed off): 27 passed; failed: electrical, record

Placement now puts a buffer on every port. The ``record`` check wants ``runs/signoff.csv``, which is
written by a whole run with ``--record``. The new placement (route-03) differs by the port buffers,
and its repair stage left one endpoint at -4.4 ps by the flow's extraction::

    [INFO RCX-0911] Round 3 kept: setup slack -9.450, total -18.620, hold slack 10.005
    [INFO RCX-0972] New ways for late nets that went round (5): setup slack -4.399, total -4.399

The path runs from the assembler's issue pointer through the bank read arbitration (30 cells) to
the read enable of bank 1, whose clock is 112 ps ahead of the launching register so that the banks'
50 ps input hold at FF is met by skew. A repair at high effort with a 10 ps margin ended at -7.2 ps.
Sign-off's own extraction passes the same layout's slack in every mode and corner.

Partition views without wire delay
----------------------------------

The abstract step extracted the routed partition but did not hand the parasitics to the timer, so
its Liberty views gave every arc without wire delay. The top built on them (top-route-01) routed
with 0 violations and met its own timing, but flat timing found::

    func  SS  setup  -226.31  -84481.75  745
    func  SS  hold    -76.13   -9570.37  220

The partitions' registers were clocked 81 to 124 ps after the top's, and ``fill_ready`` left core 2
about 638 ps after its clock pin where the slow view said 310 ps. The views are now timed on the
extracted wires.

Top on the corrected views
--------------------------

The top's clock stage also adds delay buffers at each partition's clock pin while the slow view's
insertion delay puts the partition's registers more than 12 ps ahead of the top's mean (one or two
buffers on each core). The rebuilt top (top-route-02) routed with 0 violations and met setup and
hold on its own timing. Flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-01
     - top-route-02
   * - setup at SS (ps), endpoints
     - -226.3, 745
     - -56.7, 175
   * - hold at SS (ps), endpoints
     - -76.1, 220
     - -15.8, 25
   * - hold at FF (ps), endpoints
     - -56.5, 310
     - -17.9, 118
   * - partitions' registers after the top's mean at SS (ps)
     - 81 to 124
     - 46 to 50

The remaining setup misses run from the fill distributor's registers in the strip to the landing
storage of the lower partitions, through eight buffers over the upper partitions on M6 and M7 and a
two-cell input cone inside the partition. The hold misses are the top's read address ports, whose
output budget counts from the mean clock arrival over every level's registers when the partitions
are flat, so the partitions' later clock moves the reference. The clock stage measured the
partitions as early on its estimated wires, and they came out late on extracted ones, so its delay
buffers made the skew worse; the next round should balance the partition clock pins on extracted
wires. The misses are listed in ``signoff/pending``.

By the slow view's insertion delay (the midpoint of its earliest and latest clock tree path) the
partitions' registers lie 2.1 to 6.5 ps after the top's mean at SS on the top's extracted wires
(``make check-targets``), while flat timing puts their mean 46 to 50 ps after it. The midpoint of
the view's two paths therefore falls about 40 ps short of the partition's mean register latency,
and balancing by it leaves the partitions late.

Whole sign-off runs
-------------------

Both levels were run whole on the layouts of commit ``d369df2`` (partition route-03, top
top-route-02), the partition first, each with ``--record``, which wrote ``runs/signoff.csv``.

Partition::

    PASS  electrical   13 of 13 items passed, 520 s
    PASS  slack        36 of 36 items passed, 523 s
    PASS  ir           2 of 2 items passed, 1417 s
    SIGNOFF PASS merge_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own extraction gives setup +4.2 ps and hold +6.1 ps, where the flow's extraction left the bank
read enable at -4.4 ps. Power on the workload is 138.1 mW.

Top::

    FAIL  equiv        5 of 6 items passed, 352 s
            fail macros: 9 of 2460 macro inputs differ from the synthesised netlist: u_core0/scan_in[0], ...
    FAIL  slack        34 of 36 items passed, 3636 s
            fail setup/func/SS: -0.003363 ns (at least 0), u_fill.g_entry[0].value[99]$_DFF_P_/QN to u_core2/fill_data[85]
            fail min_period/func/SS: -0.004376 ns (at least 0), u_core0/clk; 4 of 4 endpoints miss
    FAIL  ir           0 of 2 items passed, 4228 s
            fail drop/VDD: 4.7371 % (at most 0.8), 33.2 mV at u_core2 (349.12, 75.06)
    PASS  drc          3 of 3 items passed, 5786 s
    SIGNOFF FAIL neuse_mrg (not signed off): 24 passed; failed: equiv, rtl, ir, slack, levels

``levels`` failed only because the partition's run was still going; a run of ``--only levels``
after the partition passed gives ``PASS  levels  1 of 1 items passed``. The top's power on the
workload is 598.9 mW. Each miss stands in ``signoff/pending`` with its figure: the scan entry into
``u_core0`` against the equivalence checks as a limit of the configuration (the routed proof stands
in), and the slack and drop as open work. The top's run took 97 minutes at ``-j 4``.

Closure layouts
---------------

The partition of route-04 (its bank tap, input minimum and hold margin in ``runs/hold-buffers.rst``)
and the top of top-route-04 (its clock balance in ``runs/clock-balance.rst``, its grid in
``runs/top-ir.rst``) were taken to GDS from one checkout. The partition's whole run::

    PASS  slack        36 of 36 items passed, 626 s
    FAIL  clocks       14 of 16 items passed, 1675 s
            fail slew/func/TT: 62.929 ps (at most 60), u_fill.g_slot[3].data[127]$_SDFF_PP0_/CLK; 3 of 16496 pins over
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  mutants      2 of 2 items passed, 2364 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 7.4797e+05, recorded as 7.2935e+05 (within 1.46e+04)
    SIGNOFF FAIL merge_core (not signed off): 27 passed; failed: clocks, record; ...

Setup is +13.0 ps at SS and hold +5.3 ps at FF, power 138.0 mW, drop 0.75% against 1.2%. The three
clock pins hang on one leaf of six sinks in the band, whose BUFx12f sits away from them; the flow
checks clock slew at SS and FF, not at TT. ``runs/signoff.csv`` now holds this run's figures.

The top's power and drop, in a run of their own once the partition's run had ended::

    PASS  power        4 of 4 items passed, 532 s
            note: each merge_core counts with the 138 mW of its own run
    OPEN  ir           0 of 2 items passed, 1203 s
            fail drop/VDD: 4.733 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.5669 % (at most 0.8), 32 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    FAIL  levels       0 of 1 items passed, 0 s
            fail merge_core: build/signoff/merge_core/report.json says FAIL
    figures: power_mw=599.1

``make top-ir`` on the same layout and powers reads 0.697% on VDD and 0.642% on VSS.

The top's own run of every other check ended at its DRC step when the machine's processes were
stopped; every check that had finished passed::

    PASS  equiv        6 of 6 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 617 s
    PASS  slack        36 of 36 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2934 s
    PASS  clocks       16 of 16 items passed, 3236 s
    PASS  lvs          7 of 7 items passed, 3440 s

Its timing reports give setup +3.9 ps at SS and hold +9.4 ps at FF in both modes. The equivalence
checks pass with only the scan outputs listed as inserted, now that the chains pass the cores first.
The routing, DRC and goal checks were run again in a run of their own (below).

The partition's run with ``--release`` gave the same verdict, with the listed clock slew counted as
open and so failing the release bars::

    FAIL  clocks       14 of 16 items passed, 3131 s
            fail slew/func/TT: 62.929 ps (at most 60), ... [open: ...]
    SIGNOFF FAIL merge_core (not signed off): 27 passed; failed: clocks, record; ...

The top's routing, DRC and goals in a run of their own::

    PASS  routing      6 of 6 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 3171 s
    ERROR goals        0 of 2 items passed, 0 s
            error bench_records_per_kcycle: this run measured no figure bench_records_per_kcycle; ...

The goals need figures that the bench and size checks measure, which this run left out, so they
were not judged here; the bench measured 802 records per 1,000 cycles and the outline is frozen.

Closure layouts route-06 and top-route-06
-----------------------------------------

The partition was rebuilt with the repair stage's clock steps (``runs/clock-slew.rst``) and the top with
its scan outputs timed in the repairs. The partition's whole run passes::

    SIGNOFF PASS merge_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run (``signoff run signoff/neuse_mrg.toml -j 4 --record``) passes every check but the
slack at SS and the listed drop::

    FAIL  slack        35 of 36 items passed, 2938 s
            fail setup/func/SS: -0.002478 ns (at least 0), u_fill.g_entry[0].value[79]$_DFF_P_/QN to
              u_core2/fill_data[65]; 3 of 15707 endpoints miss, by 0.004624 ns in all
    OPEN  ir           0 of 2 items passed, 4168 s
            fail drop/VDD: 4.7323 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5922 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL neuse_mrg (not signed off): 27 passed; failed: slack; open: ir; ...

The three failing paths run from the fill distributor's first entry over ``u_core3`` to the fill pins of
``u_core2`` through seven buffers on M6 and M7. The repair stage read them at +5.7 ps with the flow's
extraction and kept its 5 ps margin, and sign-off's extraction reads them 8 ps worse. Hold is +9.9 ps
at FF, and shift mode meets setup and hold at every corner. The miss was listed in ``signoff/pending``
while the run went on, after its slack check had ended, so the run counts it as failed rather than
open. A repair of the routed top against sign-off's parasitics, and another whole run, were not made
in that round (``runs/top-close.rst`` takes them up).

Flat timing on the same layouts passes both modes at every corner (functional setup +5.7 ps at SS,
hold +5.0 ps at FF), the partitions' registers lie -5.7 to +3.7 ps at SS from the top's mean latency,
and ``make top-ir`` reads 0.698% on VDD and 0.642% on VSS.
