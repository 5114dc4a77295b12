tia_chip route 5: gates copied across u_ch1, 20 um TopMetal2 straps, filler rules checked in the fill
====================================================================================================

This run took route 3's channel and the chip flow of commit cda2474 from the power grid to the filled and sealed
GDS (``make chip-finish THREADS=8`` in a build folder of its own), and ran the full sign-off on it with
``--record`` from a checkout of commit da0060c, which adds only pending rows.

Changes against route 4
-----------------------

Each answers a finding of route 4's sign-off (route 4 record):

* Gates copied across u_ch1 (``split_zone_gates`` in ``flow/tia_chip/detours.tcl``). A combinational gate with 8
  or more loads on the far side of u_ch1 gets a copy there, at those loads' centre, which takes them over; the
  copy's inputs join the same nets. 73 gates were copied, among them the reset gate of the read-side
  synchronizers (``_15816_``, 78 loads in the spine and 48 in the south band), which sent the core reset around
  u_ch1 and back on route 4 (recovery -0.776 ns).
* TopMetal2 straps 20 um wide at the same 75.6 um pitch, for 12 um (``flow/tia_chip/pdn.tcl``).
* Fill (``flow/tia_chip/fill.py``): gap pieces that break the filler width or spacing rule, or have 45-degree
  edges, are dropped; the whole die's filler on Metal1 to Metal5 is then checked for width, spacing and rectilinear
  shapes, the gap pieces that still meet closer than 0.42 um are taken out (19 on Metal2, 2 on Metal4, 1 on
  Metal5), and a second fault would stop the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 5 (slow corner)
     - Route 4
   * - placement and repair
     - 73 gates copied; 376 chains of 1,146 sg13g2_buf_4; setup 0.00 ns, TNS 0.00 ns
     - 390 chains of 1,189; -0.06 ns, -0.27 ns
   * - global route
     - no overflow (10.7% of the resources); setup -0.62 ns before repair, -0.21 ns after, TNS -0.52 ns; hold
       +0.14 ns
     - no overflow (10.9%); -0.51 ns, -0.03 ns, TNS -0.03 ns; hold +0.14 ns
   * - detailed route
     - 770 chain nets released, 17 minutes; antenna nets 111, 14, 3, 1 over three repair rounds; 0 router markers
     - 799 nets; 116, 9, 1, 1; 0 markers
   * - finish
     - fill in 9 minutes: Activ 36.85%, GatPoly 15.46%, Metal1 39.14%, Metal2 41.36%, Metal3 49.73%,
       Metal4 56.31%, Metal5 52.81%, TopMetal1 40.18%, TopMetal2 51.30% of the die
     - Metal2 41.26%, TopMetal2 46.06%

Sign-off
--------

A run of the timing, clocks, electrical, antenna, power and IR checks alone on the routed database
(``signoff run --only slack,clocks,electrical,antenna,ir,power``), before the full run:

* slack: setup -0.770 ns func and bist (``u_packet_parser`` command address into the command unit's read mux,
  45 endpoints), -1.251 ns capture (the link registers at full rate, 79 endpoints); recovery, removal and hold met
  at every corner (route 4: recovery -0.776 ns, hold -0.083 ns);
* clocks and power pass;
* electrical: the result buffer's input slew is met; the root buffer of hl_gclk's south zone tree still drives 16
  loads against 8;
* antenna: one chain net (``detour_net_312``, Metal2 ratio 314 against 200);
* IR drop: 1.10% on VDD (13.2 mV, route 4: 1.11%) in the middle of the spine, VSS met. The wider straps barely
  moved the worst point. The solver's cell voltages (``ir/VDD.voltage.csv``) show why: the cells at the west end
  of the spine sit at 1.1874 to 1.1885 V and those in its middle at 1.1868 V, so the spine itself drops about
  1 mV, while the pads sit at 1.1999 to 1.2000 V and the cells in the side channels next to the ring already at
  1.188 to 1.199 V. Most of the drop lies between the supply pads and the core ring, which ``make ir-combined``
  also reports: no wire of the core grid reaches the ten core supply pads, and the ring is fed through the I/O
  cells' own rail. Straps from each supply pad to the core ring are the fix, not the spine's straps.

The full run, ``signoff run signoff/tia_chip.toml --record -j 12`` from 10:56, 55 minutes (output order)::

   PASS  lock, design, size, structure, placement, crossings, equiv, parasitics, corners, grid, coverage, bench,
         clocks, constrained, sdc, exceptions, gatesim, power, macros, rtl, mutants, lvs, goals
   FAIL  drc          239 filler shapes off the 5 nm grid on Metal3 to Metal5 (81, 77, 81), all at the north-east
                      corner of the pad ring (2947, 2946 um); one Metal1 window under 25% (M1Fil.h, pending)
   OPEN  slack        setup -0.770 ns func and bist, -1.251 ns capture; hold met at every corner (+0.031 ns fast)
   OPEN  electrical   fanout 16 at the root buffer of hl_gclk's south zone tree
   OPEN  antenna      detour_net_312, Metal2 ratio 314 against 200
   OPEN  ir           1.10% on VDD
   OPEN  levels       the channel's own run says OPEN (electrical)
   OPEN  routing      top_layer: the 48 bond terminals on TopMetal2 (tool row)
   N/A   frozen, rebuilt, faults; record wrote the figures to runs/signoff.csv

SIGNOFF FAIL, on the deck alone: every other miss is on the pending list. Against route 4, crossings (the chains'
neighbours of the boundary-scan cells are the same as route 4's), IR on VSS, recovery, removal and hold now pass,
and the filler width and spacing rules hold; the filler width, spacing and grid markers fell from 8,610 to 239.
The remaining off-grid shapes are rectilinear gap pieces whose edges pass through points that an earlier pass cut
on the 45-degree edges at the pad ring's corner; the fill's own check tested width, spacing and rectilinearity,
not the grid.

Refilled, and signed off again
------------------------------

The finish stage of the same routed database was run again with the fill of commit 03443f1, which snaps the gap
pieces to the grid; the fill's own check found no filler fault after taking out 19, 2 and 1 pieces on Metal2,
Metal4 and Metal5. The full sign-off was run again with ``--record`` from a checkout of commit 30949a8 (pending
rows only), 12:00 to 12:58:

   SIGNOFF OPEN tia_chip: 23 passed; open: routing, antenna, ir, drc, slack, electrical, levels

Every miss is now on the pending list: the deck's only marker is the Metal1 density window at (1600, 800) um, and
the others are as in the run above. The chip is not signed off.

Own checks
----------

Run on route 5's final netlists, databases and sign-off parasitics (``make check-chains flat-timing
check-bist-clock gl-scan THREADS=4``):

* ``check-chains`` and ``check-bist-clock``: pass.
* ``flat-timing``: fails, with fewer and smaller misses than route 4. Slack in ns:

  ======== ================ ========== ======== ========= ========
  mode     corner           setup WNS  failing  hold WNS  failing
  ======== ================ ========== ======== ========= ========
  func     slow             -0.884     78       +0.014    0
  func     typical          +1.146     0        -0.002    1
  func     fast             +1.613     0        -0.012    15
  capture  slow             -1.418     113      +0.014    0
  bist     slow             -0.884     73       +0.014    0
  ======== ================ ========== ======== ========= ========

  Route 4 had 147 failing setup endpoints in func mode and a hold miss of -0.133 ns at the slow corner. The worst
  func path runs from ``u_result_input0``'s write pointer into the result packer's drop count; the reset from the
  chip's synchronizer into u_ch1's clock-gate enable misses by 0.456 ns (route 4: 0.373), which the chip's sign-off
  on the channel's view does not show. The fast-corner hold misses are the channels' own scan-input holds
  (-0.011 ns) and one link register's scan input (-0.012 ns). The channels' registers see core_clk 0.048 and
  0.062 ns after the top's register mean at the slow corner.

Causes found for the open items
-------------------------------

* Fanout 16 at ``clkbuf_0_u_shared_hl_gclk_south``: the tree builder's H-tree over the 69 sinks of hl_gclk's
  south zone, a region 445 x 117 um, put buffers only at its fourth level, since every segment above was shorter
  than the 200 um buffer distance, so the root drives the 16 fourth-level buffers directly. The clock stage needs a
  fanout split of clock nets after the tree, as the kit's limit of 8 binds clock nets too.
* Antenna: after three rounds of repair one repeater-chain net in a side channel keeps a Metal2 ratio of about 300
  (route 4 and route 5 each one, on different nets); the repair leaves it at the same ratio in rounds two and three.
  It has not been traced further.

