tia_channel route 5: route 4's layout with setup sizing in the ECO
==================================================================

This run took route 4's routed database as it was and ran the channel ECO again with setup sizing added, then its
finish, extraction and views (``make channel-eco-parasitics``, ``make channel-abstract``, both at 8 threads), and
ran the full sign-off with ``--record`` (``signoff run signoff/tia_channel.toml --record --out
build/signoff/tia_channel -j 8``), beside the chip's build on the new views. Commit 69065f0.

Why
---

The first release attempt rebuilt the channel in a fresh checkout and its layout came out different from route 4's
(release record, Attempt 1). ``rst_n`` into the record bank's clock gate, which route 4 met by 0.007 ns, missed by
0.009 ns there. The path runs from the ``rst_n`` port through a tree of ``sg13g2_buf_1`` buffers with 0.3 to
0.4 ns slews into the gate's enable. Route 4's ECO sized only slew drivers.

Change against route 4
----------------------

The ECO (``flow/tia_channel/eco.tcl``) keeps its slew step and then sizes up the gates of each path below a setup
margin of 0.1 ns at the slow corner, with the chip ECO's sizing steps (``flow/common/eco_sizing.tcl``): one gate a
step on the worst open path, back to its startpoint and never into a clock tree. The session stops if the sizing
adds a cell or resizes a clock driver.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - slack run of the routed database (ECO parasitics)
     - setup +0.011 ns, hold +0.024 ns (SIGNOFF PARTIAL, slack passed)
   * - ECO
     - slew: ``u_prefix_ram`` ``A_DIN[22]`` 0.630 ns of 0.600 ns, its driver ``prefix_wdata[22]``
       ``sg13g2_sdfrbpq_1`` -> ``_2``; setup in the ECO's own session -0.110 -> +0.101 ns in 3 steps
       (``input12198`` and ``fanout12802`` ``sg13g2_buf_4`` -> ``_8``, ``fanout4494`` on ``rst_n`` ``sg13g2_buf_2`` ->
       ``_4``); 0 router markers; 0 slew misses after it
   * - views
     - slow, fast and typical Liberty and the LEF, one corner a session

The ECO's session reads the flow's constraints, which time the enable of the bank's clock gate more tightly than the
sign-off's port budget does, so its -0.110 ns is not the sign-off's figure.

Sign-off
--------

::

   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

* Slack 84 of 84: setup +0.074 ns at the slow corner in func, capture and bist (``u_loop``'s ``edge_low[20]`` into
  ``predicted[49]``; ``rst_n`` into the bank's clock gate no longer the worst), +0.902 ns typical, +1.288 ns fast;
  hold +0.023 ns at the fast corner (``u_bank``'s ``bank[1288]`` into ``u_control``'s ``lengths[19]``), +0.141 ns
  slow.
* IR 0.084% on VDD and 0.090% on VSS (limit 0.6%); power 53.94 mW; DRC 0 markers; LVS, routing, antenna,
  electrical, crossings 6 of 6, clocks, equivalence, gate-level simulation, bench 15 of 15 pass.
* Coverage 99.31% of lines and 98.02% of branches; mutants 28 of 30 and 19 of 20 caught, the same three survivors
  as route 4 (verification notes, Survivors left).
