Hold buffers and the bank clock tap
===================================

The partition took 9,336 hold buffers at the clock-tree stage and the top 10,397 (runs cts-03 and
cts-04). We counted them by the endpoint group that each buffer serves, with
``scripts/hold_buffers.tcl``. A buffer is followed forward through further hold buffers to the
register, macro pin or port that it ends at, and back to the register or port that launches it.
A group is the instance name without indices, cut to two levels.

Cause
-----

The run record had put most of them on input paths with a minimum input delay of 0. The count
says otherwise. In the partition, 7,445 of the 9,336 buffers drive a scan input (``SI``), and the
largest groups are links of the scan chains inside one kind of storage:

.. list-table::
   :header-rows: 1

   * - startpoint group to endpoint group (partition, stitched chains)
     - buffers
   * - ``u_fill.g_slot`` to ``u_fill.g_slot`` (landing storage)
     - 3,776
   * - ``g_way.u_parser`` to ``g_way.u_parser``
     - 2,198
   * - ``u_assembler.g_entry`` to ``u_assembler.g_entry``
     - 481
   * - ``u_tree.g_level`` to ``u_tree.g_level``
     - 317
   * - from any input port
     - 242
   * - into a bank's write data
     - 62 to 82

A scan link joins two flops that are neighbours on the die but often sit on different leaves or
behind different clock gates. The flow's timing showed such a link at about 9 ps of hold slack
without a buffer, against the stage's hold margin of 10 ps, so it took a buffer of about 13 ps.
The input ports that fan out into the landing storage account for only 242 buffers.

Changes
-------

- The partition's fill, refill, output and job inputs now have a minimum input delay of 20 ps, the
  fastest clock-to-output of a top register at FF (about 30 ps) less 10 ps for the balance of the
  two levels' clocks. The top's timing on the partition's views holds the top to it. The scan
  inputs and the top's AXI and stream inputs keep 0.
- The partition's hold margin is 5 ps in place of 10, the 4 to 6 ps by which hold inside a
  block reads worse in flat timing than alone. Sign-off holds every path to the uncertainty of
  8 ps on top of that.
- The banks' clock tap is three levels above the nearest register's leaf in place of four. The tap
  must cover the banks' 50 ps input hold at FF less the fastest path into a bank. Measured on the
  four-level tap, the worst bank input held 11 ps of slack and 4 of 1,296 pins were under 20 ps.
  One level less gives the bank inputs about 17 ps of setup at FF and 22 ps at SS, and the banks
  now sit about 16 ps before their nearest register at FF and 30 ps at SS, against 28 and 52
  before. It cost more hold buffers on the banks' write data than that count promised (366 against
  62 to 82), since the repair also meets the 5 ps margin there.
- The top uses ``fill_ready`` at once to shift its whole beat queue, after the wire from a lower
  partition over an upper one. With 380 ps on each side the top's placement read between 0 and
  -104.6 ps on that path from one run to the next. The partition now gets 266 ps for it, from its
  port register to the pin, and the top 560 ps; the top's placement then read -2.2 ps and its
  clock-tree stage 0.0 ps.

Reordering the chains by clock leaf
-----------------------------------

We tried four ways of stitching each chain again after the tree, so that flops of one leaf
follow each other. Each cut the hold buffers, but each raised the band's overflow at global route
and cost setup after routing, so none was kept.

.. list-table::
   :header-rows: 1

   * - chain order after the tree
     - link length (mm)
     - leaf changes
     - hold buffers
     - band gcells over
     - WNS at global route (ps)
   * - as stitched (20 ps input minimum, 10 ps margin)
     - 32.7
     - 11,266
     - 8,927
     - 1,230
     - -99.0
   * - nearest leaf, then nearest flop
     - 42.5
     - 1,674
     - 1,861
     - 2,099
     - -221.3
   * - leaves by their median place in the stitched order
     - 46.2
     - 1,674
     - 1,767
     - 1,895
     - -233.2
   * - regrouped in windows of 32 flops
     - 46.7
     - 5,079
     - 4,330
     - 1,393
     - -106.6
   * - next of 64 flops by distance plus 6 um for a leaf change
     - 33.4
     - 5,202
     - 4,700
     - 1,568
     - -289.4

The last of these kept the links as short as the stitched order and still went from -99 to -289 ps
at global route. Its worst path ran from the fill engine to a bank's write data through a net
detoured round the band (103 fF). Detailed routing then left -222 ps. Whatever the mechanism, a
layout whose setup fails by that much after routing is no trade for hold buffers, so the chains
stay as stitched.

Results
-------

.. list-table::
   :header-rows: 1

   * - partition, clock-tree stage
     - before (route-03)
     - after (route-04)
   * - hold buffers
     - 9,336
     - 8,871
   * - of them on a scan input
     - 7,445
     - 6,379
   * - of them on a register's data input
     - 759
     - 580
   * - of them on a bank's write data
     - 62 to 82
     - 366
   * - utilization at the clock-tree stage
     - 69%
     - 69%
   * - setup WNS after the routed repair, flow's extraction
     - -4.4 ps
     - 0.0 ps

The count moves by about 1,000 from one run to the next with the same settings (7,612 and 8,871
for two runs that differ only in the ``fill_ready`` budget), so only the split by endpoint is
firm. The buffers that remain are the scan links' own, and they hold the partition's utilization
over the 62% of the outline (the README's utilization row names the figure and its run).

The top took 11,817 hold buffers in route-04. Most serve the staging memories' write data
(2,919, the memories' 50 ps input hold on a tap one level above their nearest register), the read
data port into its port register (1,482, where the limits keep the minimum input delay at 0) and the
scan links of the stage buffers (1,384). The top has no utilization target, so no change was made
there.
