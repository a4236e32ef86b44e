Port budget entries of the partition's sign-off (route-07 and eco-07)
====================================================================

The sign-off command binds, for each key of a ``[[timing.port]]`` or ``[[timing.clock]]`` table, the
first entry that matches the port or clock. Both configurations of the partition gave ``fill_ready``
an entry of its own, ``output_ns = [0.0, 0.56]``, after the entry for ``fill_*``, which also matches
``fill_ready`` and has ``output_ns = [0.0, 0.38]``. The ``fill_ready`` entry was never reached, so the
command held the output delay of ``fill_ready`` in the partition's constraints to at least 380 ps, where
the constraints, the plan's timing budgets and the integration notes give the top's side 560 ps. The
constraints set 560 ps, so no verdict changed; the check was weaker than the configuration said.

The ``fill_ready`` entry now stands ahead of ``fill_*`` in ``signoff/merge_core.toml`` and
``signoff/merge_core_eco.toml`` (commit ``de35359``). No layout, constraint or RTL file changed.

Entries looked through
----------------------

Every ``[[timing.port]]`` and ``[[timing.clock]]`` table of the four configurations and the two locked
limits files they include was read in the order the command reads them, with each level's port names
from its RTL:

- Clocks, at both levels and in both revisions: ``clk`` and ``ring_clk`` in the functional mode and
  ``*`` in the shift mode. No two entries match one clock in one mode.
- Partition ports: ``*`` (driver and load only), ``fill_ready``, ``fill_*``, ``refill_*``, ``out_*``,
  ``job_*``, ``ring_in_*``, ``ring_out_*`` and ``scan_*`` once for each mode. Only ``fill_*`` and
  ``fill_ready`` matched one port with one key. A name matches from its first character, so
  ``fill_*`` does not match the ``refill_*`` ports and ``out_*``, which comes first, does not match the
  ``ring_out_*`` ports; the trial with the ring's outputs at 1 ns below shows the latter.
- Top ports: the locked ``m_axi_*``, ``m_axis_*``, ``ring_in_*`` and ``ring_out_*`` entries of the
  functional mode and ``*`` (driver and load only), then the configuration's entries of the same names
  for the shift mode and ``scan_*`` for each mode. ``m_axi_*`` does not match the ``m_axis_*`` ports.
  No two entries match one port with one key in one mode.

One weakness of another kind stands: the ``scan_*`` entry of the functional mode holds every scan port
to the ``clk`` interface's budget (380 ps at the partition, 340 and 380 ps at the top), the least of
the chains' budgets. Chain 8 shifts on ``ring_clk``, and its ports have 4.5 ns in the constraints, so
the command would pass a budget between those two figures for them. It is listed in the README and was
not changed here.

Trial runs of the constraint check
----------------------------------

Each of the first three trials read a copy of the partition's functional constraints with the output
delay of ``fill_ready`` set to 500 ps, and a copy of the configuration that names that file as the functional
mode's SDC, both under ``build/trial/``, and ran the command's constraint check alone::

    sed 's/-max 560 \[get_ports fill_ready\]/-max 500 [get_ports fill_ready]/' \
        constraints/merge_core.func.sdc > build/trial/merge_core.func.500.sdc
    sed 's#"constraints/merge_core.func.sdc"#"build/trial/merge_core.func.500.sdc"#' \
        signoff/merge_core.toml > build/trial/new500/merge_core.toml
    signoff run build/trial/new500/merge_core.toml --only sdc -j 2 --out build/signoff/trial_new500

The configuration before the change came from ``git show cd39557:signoff/merge_core.toml``, and the
ECO revision's from ``signoff/merge_core_eco.toml``. The first three ran side by side on route-07 and
eco-07, about 39 minutes each at ``-j`` 2. A fourth trial (37 minutes at ``-j`` 3), made in the same way, set the output delay
of ``ring_out_valid`` and ``ring_out_data`` to 1 ns in place of 4.5 ns, to see whether ``out_*``, which
stands ahead of ``ring_out_*`` with 380 ps, binds the ring's outputs.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``fill_ready`` output delay
     - verdict of ``--only sdc``
   * - ``merge_core`` before the change (``cd39557``)
     - 500 ps
     - SIGNOFF PARTIAL, sdc passes (21 of 21 items)
   * - ``merge_core`` with ``fill_ready`` first (``de35359``)
     - 500 ps
     - SIGNOFF FAIL, sdc fails (20 of 21 items)
   * - ``merge_core_eco`` with ``fill_ready`` first (``de35359``)
     - 500 ps
     - SIGNOFF FAIL, sdc fails (20 of 21 items)
   * - ``merge_core`` (``de35359``), ring outputs at 1 ns
     - 560 ps
     - SIGNOFF FAIL, sdc fails (20 of 21 items)

Both ``fill_ready`` trials that fail name the port and the bound::

    FAIL  sdc          20 of 21 items passed, 2364 s
            fail output_delay/func: fill_ready: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.56)

and the ring trial fails on the nine ring outputs against ``ring_out_*``'s bound, not ``out_*``'s::

            fail output_delay/func: ring_out_data[0], ring_out_data[1], ring_out_data[2] and 6 more: [0, 1] ns against the mean clock arrival at SS (min at most 0, max at least 4.5)

The trials' configurations name a functional SDC other than the design's, so each also notes
``the design's flow.sdc names constraints/merge_core.func.sdc, which the main [[mode]] does not list``.

Release runs on the committed constraints
-----------------------------------------

Both revisions of the partition ran again on the committed constraints and configurations of
``de35359``, with ``--release`` and whole, at ``-j`` 4, with the trials beside them, at most five runs
at a time. Nothing in their
layouts or RTL changed, and every figure is that of the earlier runs.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``merge_core`` on route-07, ``--release``
     - SIGNOFF PASS, 29 passed (record included)
     - setup +3.0 ps (SS), hold +5.2 ps (FF), 137.76 mW, drop 0.76 %, mutants 29/30 and 19/20, coverage
       100 % and 99.5 %; 57 min
   * - ``merge_core_eco`` on eco-07, ``--release``
     - SIGNOFF PASS, 30 passed (frozen base and record included)
     - setup +16.3 ps (SS), hold +5.1 ps (FF), 137.61 mW, 389 cells added or moved (limit 400); 85 min
   * - ``merge_core`` on route-07, whole, in its default folder
     - SIGNOFF PASS, 29 passed (record included)
     - the same figures; 62 min
   * - ``merge_core_eco`` on eco-07, whole, in its default folder
     - SIGNOFF PASS, 30 passed (frozen base and record included)
     - the same figures; 91 min

In each, the constraint check passes all 21 items with ``fill_ready`` held to 560 ps::

    PASS  sdc          21 of 21 items passed, 2372 s

The tops were not run again: their configurations did not change, and their levels checks need a
passing run of the partition on the same GDS and RTL, which these are.
