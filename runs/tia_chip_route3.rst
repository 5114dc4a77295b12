tia_chip route 3: repeater chains, zone clock trees, wider TopMetal2 straps
==========================================================================

This run built the chip at commit 7e80e83 from an empty build folder: the channel from synthesis to its views
(``make channel-abstract THREADS=8``, 37 minutes), then the chip from synthesis to the filled and sealed GDS
(``make chip-finish THREADS=8``, 34 minutes). It then ran the full sign-off of both levels
(``signoff run signoff/tia_channel.toml -j 6`` and ``signoff run signoff/tia_chip.toml -j 12``).
The channel came out as on its route 2, figure for figure.

Changes against route 2
-----------------------

* Repeater chains around the partitions (plan, Floorplan, "Nets around the partitions"): 454 chains of 1,348
  sg13g2_buf_4 in the side channels, built after global placement and kept out of timing repair until detailed
  routing. On route 2 the resizer had left 3 mm hops on single buffers.
* A clock tree for each zone (plan, Floorplan, "Clock trees"): every clock net with registers in both the spine and
  the south band gets a tree for each zone, joined around the partitions by chains of sg13g2_buf_16 and lined up
  with delay.
* TopMetal2 straps 12 um wide at a 75.6 um pitch (plan, Floorplan, "Power grid"), for the 4 um of route 2.
* Fill in four sizes with a 0.6 um spacing and a 45 um margin from the die edge.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - placement and repair
     - setup -0.53 ns, TNS -2.49 ns (placement parasitics, ideal clocks)
   * - clock trees
     - core_clk registers at 3.61 to 4.15 ns once the zones were lined up, mean 4.12 ns at the end of the stage;
       channel pins at 2.09 and 2.11 ns, 2.03 and 2.01 ns ahead of the mean (the view's insertion delay is 2.24 ns; route 2: 1.28);
       result buffer A_CLK 0.73 ns ahead of its wrapper's registers (0.8 asked); hl_gclk registers 1.68 ns after
       the core_clk mean
   * - global route
     - no overflow (11.5% of the resources), 386 antenna diodes at the channel edges; setup -1.27 ns before repair,
       -0.88 ns after, TNS -3.75 ns, hold -0.00 ns (route 2: -1.08 ns and -0.96 ns)
   * - detailed route
     - 894 chain nets released, 18 minutes; 153 antenna nets, then 8, then 0 after two repair rounds; 0 router
       markers
   * - finish
     - fill in 300 um tiles in 9 minutes: Activ 37.07%, GatPoly 15.54%, Metal1 39.12%, Metal2 36.59%,
       Metal3 46.00%, Metal4 52.33%, Metal5 48.88%, TopMetal1 40.42%, TopMetal2 46.31% of the die

Sign-off
--------

``signoff run signoff/tia_chip.toml --out build/signoff/tia_chip -j 12``, started at 07:25 on the routed database
(output order, seconds from the start)::

   PASS  lock, design, size, structure, antenna, placement, crossings, equiv, parasitics, corners, grid,
         constrained, bench, exceptions, sdc, gatesim, power, macros, coverage, rtl, mutants, lvs (1490 s)
   FAIL  electrical   only the pending row fails: nothing is over its limit any more
   FAIL  ir           only the pending row fails: static drop 0.45% on VDD (5.37 mV) and 0.42% on VSS (4.99 mV),
                      against 1.92% and 1.66% on route 2
   OPEN  routing      top_layer: the 48 signal pads' bond terminals on TopMetal2 (tool row)
   OPEN  slack        setup -1.690 ns func, bist and capture; recovery -0.290 ns; removal -0.055 ns fast;
                      hold -0.034 ns fast (one endpoint)
   FAIL  clocks       port_skew in shift mode: core_clk port registers spread 1.62 ns (at most 1.2)

The chip's LVS passed for the first time (24 of 24 items), and electrical and IR drop, open since route 1, now pass.

Slack
~~~~~

The worst setup paths in func mode all run from ``u_drop_sync1`` in the south band into the command unit's read
mux in the spine. The path goes around u_ch1 three times through the east channel (``detour_438`` to ``440``,
``454`` to ``455``, ``458`` to ``459``), each time for a wire of under 250 um:
global placement had left two of the mux gates (``_14699_`` and ``_14736_``) over u_ch1's edge rows, at 1385 and
1531 um; the chains were built from those positions, and legalization then put both gates in the spine.
65 cells stood over a partition so.
The recovery misses (64 endpoints) have the same shape: ``u_cap_reset_to_core`` in the spine, a gate in the south
band, and the reset back to ``u_drop_sync0`` in the spine.

Capture mode adds the link registers at full rate (``u_transmitter/index_q`` to ``u_response_queue``,
-1.43 ns). The tdo output, -0.237 ns on route 2, now has +0.80 ns.

Clocks
~~~~~~

In shift mode the link registers count as core_clk registers, and they came 1.68 ns after the core_clk mean:
their gate sat in the south band, where the earliest core_clk net (the trunk at the foot of the west channel, 2.1 ns
from the pad) was 1,643 um away, so its clock pin arrived at 2.85 ns for a target of 1.26 ns.

Fix for the next run
~~~~~~~~~~~~~~~~~~~~

Both causes are mended in the placement stages after this run: cells over a partition go to the side that holds most
of their connections and are legalized before the chains, and the link clock gate is placed at the spine end of the
west channel, beside the core_clk trunk. Judged at global route, see the runs table.
