Closing the top's setup on the open router's extraction (run top-close-06)
========================================================================

The whole sign-off run of top-route-06 failed setup at SS by 2.5 ps on three endpoints
(``u_fill.g_entry[0].value[79]`` to ``u_core2/fill_data[65]``, the fill path to a lower partition over an
upper one), where the repair stage had read the same paths at +5.7 ps and stopped at its 5 ps margin.

Diagnosis
---------

The layout of top-route-06 was timed three ways in one session of the router, with the same libraries,
constraints and propagated clocks, only the parasitics changing (SS, the path into ``u_core2/fill_data[65]``):

=====================================================  ===========  ==========================
Parasitics                                             Slack (ps)   Note
=====================================================  ===========  ==========================
Router's own extraction (as the repair stage)          +12.67       50 ohm resistors
Router's own extraction, via resistances set           +12.67       no change
Router's own extraction, ``-max_res 2000``             +3.82
Router's own extraction of the DEF read back           +12.67       no change
Sign-off run's ``parasitics/SS.spef``                  -2.59        sign-off read -2.48
Open router's extraction from the DEF (flow/extract)   -2.59
=====================================================  ===========  ==========================

Net by net the two extractions agree on total capacitance and resistance within about 2%. They differ
in shape. The longest net on the path (``net4019``, about 120 um of M6/M7 from ``rebuffer4019`` to
``rebuffer4025``) is 37 resistors of under 50 ohm with its couplings spread along them in the router's
extraction. In the open router's extraction it is one 1,463 ohm resistor with 14 fF of coupling to a
neighbour at its far end. That wire alone reads 9.5 ps later, and the next buffer 11 ps slower from the
slower edge. The clock paths lose in the same way (launch 12.6 ps later, capture 6.5 ps later).
The sign-off command extracts in the open router, so its reading is the one to meet.

Fix
---

``flow/extract.tcl`` extracts a level in the open router from its DEF, with the platform's cut resistances.
``flow/close.tcl`` is a new stage after the top's repair stage. It times the repaired layout on that
extraction, repairs setup up to the level's 5 ps route margin, and legalizes the new and changed cells
with the others locked. It then routes again every net whose pins changed or moved and writes the final
database. The final layout is then extracted again and timed, and the stage stops on a miss that
``signoff/pending`` does not list. Flat timing (``make flat-timing``) now reads the open router's
extraction of both levels too.

A first run also repaired hold wherever the design was inside the 10 ps hold margin. It read the
worst hold slack from ``report_wns``, which gives 0 when hold is met. That run inserted 2,325 hold buffers
and resized 345 cells for two endpoints at 9.92 ps. It was not kept. The stage now repairs hold only where
hold misses.

Result (``make close-top``, flow commit of this record)
--------------------------------------------------------

=========================================  ===================  ===================
Open router's extraction                   Repaired (before)    Final (after)
=========================================  ===================  ===================
Setup at SS, worst                         -2.59 ps             +1.73 ps
Setup at SS, total negative                -4.90 ps             0
Hold at FF, worst                          +9.92 ps             +9.96 ps
Endpoints with setup under 5 ps            14                   2 (1.7, 4.8 ps)
=========================================  ===================  ===================

The repair inserted 200 buffers and resized 19 cells for the 14 endpoints. 478 cells were new or
changed, and 672 nets were routed again, 278 of which lost wires. The router reports 0 violations and
0 wiring faults. Registers on the north ports stay within -25.0 ps of the mean latency at SS (limit
42.5). A second run of the stage from the same input wrote the same DEF, byte for byte.

Sign-off
--------

The whole run of the top on the closed layout (``signoff run signoff/neuse_mrg.toml -j 4 --record``, flow
commit ``9b68dd9``, the setup row removed from ``signoff/pending`` before it started)::

    PASS  slack        36 of 36 items passed, 3472 s
    OPEN  ir           0 of 2 items passed, 4439 s
            fail drop/VDD: 4.7323 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.5663 % (at most 0.8), 32 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 5194 s
    PASS  mutants      2 of 2 items passed, 5668 s
    PASS  drc          3 of 3 items passed, 6468 s
    figures: ... setup_slack_ns=0.001924 hold_slack_ns=0.009949 ...
    SIGNOFF OPEN neuse_mrg (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +1.9 ps where the closing stage read +1.73 ps, and hold at FF is +9.9 ps. The only open
item is the command's drop, which draws each partition's whole current at one node (``runs/top-ir.rst``);
it read the same 4.73% and 4.57% as on top-route-06 with version 1.6d. Flat timing on the open router's
extraction passes both modes at every corner (setup +5.05 ps at SS, hold +4.95 ps at FF), and the top's
routed netlist is proved equal to its RTL, its nine chains shift, the four-state check and the target
checks pass on the same layout.

Release run
-----------

The release run on the same layout (``signoff run signoff/neuse_mrg.toml -j 4 --release``, 1 h 52 min,
beside the ECO top's runs) passes every check but the drop, which the release bars no longer allow as
open. It read the same figures again::

    PASS  slack        36 of 36 items passed, 3935 s
    FAIL  ir           0 of 2 items passed, 4918 s
            fail drop/VDD: 4.7323 % (at most 0.8), 33.1 mV at u_core2 (349.12, 75.06) [open: tool: ...]
            fail drop/VSS: 4.5663 % (at most 0.8), 32 mV at u_core2 (348.963, 75.06) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 6005 s
    PASS  drc          3 of 3 items passed, 6732 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL neuse_mrg (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's figures with the rows of the whole run in ``runs/signoff.csv`` and
passes.
