tia_channel route 4: Metal5 straps in the core grid
===================================================

This run rebuilt the channel from its floorplan with the Metal5 straps that the plan (Floorplan, Power grid) now
gives both levels, on a new machine with an empty build folder (``make channel-abstract THREADS=8``), repaired the
one slew miss of its first sign-off by an ECO on the routed database (``make channel-eco``), and ran the full
sign-off with ``--record`` (``signoff run signoff/tia_channel.toml --record --out build/signoff/tia_channel -j 8``).
Synthesis, the outline, the scan chains and the placement are route 3's.

Change against route 3
----------------------

* Core grid: 0.8 um Metal5 straps of each net along the middle of a row, VDD in the second row and VSS nine rows
  higher, every 75.6 um, joined to the TopMetal1 straps where they cross (``flow/tia_channel/pdn.tcl``). The chip's
  power grid record gives the three attempts and why the straps must stay between the rails.
* ECO on the routed database (``flow/tia_channel/eco.tcl``): it reads the sign-off's slow parasitics, moves the
  driver of every pin over its slew limit up one drive strength, legalizes it with every other cell locked and routes
  the touched nets again. ``make signoff`` runs it after a slack-only sign-off run that writes the parasitics
  (``make channel-eco-parasitics``); this run took them from the first full sign-off below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - power grid
     - 2 s
     - pdngen passes; 87 VDD and 90 VSS pin shapes on TopMetal1
   * - global placement, stitch, detailed placement
     - 103 s, 4 s, 52 s
     - as route 3: 189 port buffers, 1,284 repair buffers in 32 nets; setup -0.11 ns (placement estimate)
   * - clock tree
     - 62 s
     - -1.46 ns before repair, -0.15 ns after (TNS -3.28 ns), hold +0.05 ns
   * - global route
     - in route
     - no overflow (38.47% of the resources, route 3: 38.08%); Metal5 resources 370,894 after the straps and the
       reserve (route 3: 381,687); -0.58 ns before repair, +0.04 ns setup and +0.05 ns hold after
   * - detailed route
     - 955 s for the stage, with antenna repair
     - markers 10,734, 2,160, 1,485, 12, 2, 2, 0; after the antenna round 94, 4, 2, 0; 0 antenna nets
   * - ECO
     - 330 s
     - ``u_scheduler``'s ``prefix_wdata[22]`` flop from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``; 0 router
       markers; no pin over its slew limit on the sign-off parasitics
   * - finish, extraction, views
     - 13 s, 14 s, 28 + 19 + 18 s
     - GDS, DEF, netlists, SPEF, three Liberty views (one corner a session), LEF

Sign-off
--------

The first full run, on the routed database before the ECO, ended::

   SIGNOFF FAIL tia_channel (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt,
   levels, goals, faults, record

with one pin over its slew limit in every mode::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_prefix_ram.u_macro/A_DIN[22] 0.6273 ns (at most 0.5952)

The net runs from a scan flop in ``u_scheduler`` straight into the SRAM pin, with the next flop's scan input as its
only other load. Placement and global routing had estimated it below the limit with their 20% slew margin. The
other 27 checks passed, with setup, hold, DRC, LVS and IR met.

The full run on the database after the ECO, with ``--record``, took 28 minutes::

   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``record`` wrote the channel's figures to ``runs/signoff.csv``. From the report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - setup, slow corner (func, capture, bist)
     - +0.124 ns
     - +0.007 ns, ``rst_n`` into the record bank's clock-gate enable
   * - hold, fast corner
     - +0.021 ns
     - +0.022 ns (``u_bank`` into ``u_control``'s ``lengths[19]`` scan input)
   * - worst SRAM data-input slew, slow corner
     - 0.537 ns
     - 0.559 ns at ``u_prefix_ram`` A_DIN[19], against 0.595 ns
   * - IR drop, VDD and VSS
     - 0.090% and 0.083%
     - 0.090% and 0.085% (limit 0.6%)
   * - power on the workload, typical corner
     - 53.94 mW
     - 53.94 mW
   * - wire length
     - 2.913 m
     - 2.920 m

The drop in setup slack is on the input budget of ``rst_n``: the reset's route to the bank's clock gate grew with the
routes around the Metal5 straps. The chip drives ``rst_n`` from ``channel_reset_q`` beside the pins, and the chip's
flat timing covers the whole path.
DRC ran 862 KLayout rules with no marker (density not checked); LVS compared 107,649 instances, 44,656 nets and 194
ports with no fault; routing has 0 violations and 0 opens of 44,389 nets; no net breaks an antenna rule; no pin is
over a slew, capacitance or fanout limit; the port skew is 0.228 ns at the slow corner (limit 0.5 ns).
The bench now includes the channel testbench as an extra bench (verification notes, Mutants): coverage is 99.31% of
lines and 98.02% of branches (the design's own bench alone 99.0% and 97.8%), and mutants are caught 28 of 30 over
all modules and 19 of 20 in control logic (3 and 2 more proved equivalent).

The views of this run are the ones that chip route 16 reads.

.. image:: images/tia_channel_routed.png

What was not checked
--------------------

The ECO stage stops on a missing parasitics file (tried with a path that does not exist: "eco: no parasitics at
/nonexistent.spef") and on an unreadable line of the slew report, which was not tried on a bad input. ``make channel-eco-parasitics``, which
``make signoff`` runs ahead of the ECO, was not run in this session: the ECO read the first full sign-off's slow
parasitics.
