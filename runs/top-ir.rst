Static drop at the top
======================

The whole sign-off run of the top (commit d369df2) read 4.74% on VDD and 4.57% on VSS against the top's
0.8% share, worst at (349.12, 75.06), inside ``u_core2``.

How the partitions' current enters the grid
-------------------------------------------

We ran the sign-off command's power and drop checks alone on the top of the first rebuild
(``signoff run signoff/neuse_mrg.toml --only power,ir``) and read its ``ir/VDD.voltage.csv`` and the
script that it runs (``ir/VDD.tcl``):

- The script gives every instance its power from the power check and lets the analysis attach it.
- ``VDD.voltage.csv`` holds a single terminal for each partition, on M1 at the middle of the
  instance: ``u_core2,VDD,M1,349.1200,75.0600``. The partition's whole current is drawn at that one
  node, and the worst point of the earlier run is exactly that node. The memories are taken the same
  way (``g_stage[0].u_stage.u_ram.u_mem`` at one node on M1).
- The partition's supply pins are 45 stripes a net on M5 across its whole width, which the top's M6
  straps cross with vias every 5.4 um. The current really enters the top's grid spread over those
  vias.

So the 4.74% is the command's model of a hardened block, not the top's grid. It stays listed under
``neuse_mrg:ir:drop/VDD`` and ``neuse_mrg:ir:drop/VSS`` with a 'tool:' reason.

Own check
---------

``make top-ir`` (``scripts/top_ir.tcl``) stands in. It runs the router's own power-grid analysis on the
top's final database with the kit's layer and via resistances, the cell powers of the top's sign-off
run (``power/instances.tsv``), each partition at the power of its own sign-off run, and sources along
the top's M7 supply pins. There the partition instance's M5 pins meet the top's straps at every via,
and the analysis spreads the partition's current over them. It holds both nets to 0.8% and fails on
the partitions at ten times their power (``make test-top-ir``).

On the same layout the check read 1.135% on VDD and 0.805% on VSS, worst at a clock buffer of the
north strip (``clkbuf_15_4__f_clk``, 227.4, 319.4). With the partitions at almost no power it read
the same figures, so the partitions add nothing measurable there and the drop is the top's own, in
its rails. The command itself read 0.815% at the same place with the partitions at no power; our
check is the more pessimistic of the two.

Fix
---

The top's cells sit between M5 straps 5.4 um apart, so a cell drew its current along up to 2.7 um of
0.018 um M1 and M2 rail before it reached a via stack, and the north strip's clock buffers are the
heaviest loads on those rails. The top's M5 straps now stand at 2.7 um, half the partition's pitch.
The M6 and M7 straps and the M7 pins are unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD, own check
     - VSS, own check
     - sign-off's figure
   * - M5 straps at 5.4 um (the first rebuild)
     - 1.135%
     - 0.805%
     - 0.815% with the partitions at no power
   * - M5 straps at 2.7 um (route-04)
     - 0.697%, at ``u_core0``
     - 0.642%, at ``u_core3``
     - 4.733% on VDD and 4.567% on VSS, at the middle of ``u_core2`` (listed, tool)

With the new straps the top's own cells no longer set the worst point: it moved to the partitions'
terminals. At ten times the partitions' power the check reads 6.97% and fails, as it must.

The command was run again on top-route-04 once it had reached version 1.6d
(``signoff run signoff/neuse_mrg.toml --only ir``). It gave the same figures, 4.733% on VDD and 4.567%
on VSS, and its ``ir/VDD.voltage.csv`` still holds one M1 node for each partition (``u_core2`` at
349.12, 75.06 um, 0.667 V). The two rows stay listed as a fault of the command.

A later run at the same version, on the closed layouts of both tops (``--only ir`` on top-close-06 and on
``eco_close``, 1,280 s and 1,638 s), gave 4.7323% and 4.727% on VDD and 4.5663% and 4.561% on VSS at the
same node of ``u_core2``.

ECO top
-------

The ECO top keeps the base top's grid. ``make top-ir-eco`` runs the same check on its closed layout
(``eco_close``), with the cell powers of its own sign-off run and the ECO partition's 137.8 mW::

    Drop on VDD: 0.697 % (4.88 mV) at u_core0/VDD, limit 0.8 %, 4 partitions at 137.8 mW each
    Drop on VSS: 0.641 % (4.49 mV) at u_core3/VSS, limit 0.8 %, 4 partitions at 137.8 mW each

The base top reads the same after the rule was rewritten to serve both (0.698 % and 0.642 %), and
``make test-top-ir`` still fails its tenfold case.
