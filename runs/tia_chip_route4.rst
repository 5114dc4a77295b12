tia_chip route 4: cells settled off the partitions, link clock gate by the trunk, fill on the grid
=================================================================================================

This run took route 3's channel and the chip flow of commit 0fa2185 from global placement to the filled and
sealed GDS (``make chip-finish THREADS=8`` in a build folder of its own), and ran the full sign-off on it with
``--record`` (``signoff run signoff/tia_chip.toml --record -j 12``) from a checkout of commit c464442, which adds
only pending rows and the channel's recorded figures.
Before it, the channel's full sign-off was run again with ``--record`` on the same channel build: SIGNOFF OPEN,
27 checks passed, electrical open (``runs/signoff.csv`` holds its figures).

Changes against route 3
-----------------------

Each answers a finding of route 3's sign-off (route 3 record):

* Cells over a partition. Global placement left 65 cells over u_ch1's edge rows. The chains were built from those
  positions and legalization then took each cell to the nearest free row, which split the command unit's read mux
  and sent it around u_ch1 three times (setup -1.69 ns). The placement stage now moves each such cell to the side
  that holds most of its connections and legalizes before the chains are built (``settle_partition_cells`` in
  ``flow/tia_chip/detours.tcl``). With the gate move below, 27 cells stood over a partition: 23 went to the spine
  and 4 to the south band.
* Link clock gate. The hl_gclk gate is placed at the spine end of the west channel, beside the core_clk trunk
  (``flow/tia_chip/global_place.tcl``); its pin now hangs on the trunk 86 um away at 1.30 ns, and the hl_gclk
  registers come 0.009 ns after the core_clk register mean (route 3: +1.68 ns).
* Fill (``flow/tia_chip/fill.py``): lengths rounded to the 5 nm grid and fill placements rounded to it
  (route 3: 236,000 filler shapes off the grid), front-end fill 1.5 um clear of the seal ring (route 3: AFil.c1
  and GFil.d at two die corners), the polygons that took no fill cell passed on to the smaller cells, the gaps
  that no cell takes filled as they lie in pieces 1 to 5 um wide, and the keep-out left empty.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 4 (slow corner)
     - Route 3
   * - placement and repair
     - 390 chains of 1,189 sg13g2_buf_4; setup -0.06 ns, TNS -0.27 ns
     - 454 chains of 1,348; -0.53 ns, -2.49 ns
   * - clock trees
     - channel pins 1.89 and 1.84 ns ahead of the core_clk register mean; hl_gclk registers +0.009 ns;
       result buffer A_CLK 0.78 ns ahead of its wrapper's registers
     - 2.03 and 2.01 ns; +1.68 ns; 0.73 ns
   * - global route
     - no overflow (10.9% of the resources), 386 antenna diodes; setup -0.51 ns before repair, -0.03 ns after,
       TNS -0.03 ns; hold +0.14 ns
     - no overflow (11.5%); -1.27 ns, -0.88 ns, TNS -3.75 ns; hold -0.00 ns
   * - detailed route
     - 799 chain nets released, 19 minutes; antenna nets 116, 9, 1, 1 over three repair rounds; 0 router markers
     - 894 nets, 18 minutes; 153, 8, 0; 0 markers
   * - finish
     - fill in 10 minutes: Activ 36.84%, GatPoly 15.45%, Metal1 39.13%, Metal2 41.26%, Metal3 49.75%,
       Metal4 56.32%, Metal5 52.82%, TopMetal1 40.18%, TopMetal2 46.06% of the die
     - Metal2 36.59%, Metal3 46.00%

The fill's own map of the filled layout (400 um tiles summed into 800 um windows on a 400 um step, a script run
by hand, not part of the flow) gave lowest windows of 26.9% on Metal2, 26.2% on Metal3, 24.6% on Metal1 and over
27% on Metal5, against 16.1%, 18.3%, 24.6% and 23.7% on route 3. Its windows need not fall where the deck's do, so
the deck's figures below decide.

Sign-off
--------

``signoff run signoff/tia_chip.toml --record -j 12``, started at 09:32, 66 minutes (output order)::

   PASS  lock, design, size, structure, placement, parasitics, corners, grid, equiv, bench, clocks, constrained,
         sdc, exceptions, gatesim, power, macros, coverage, rtl, mutants, lvs, goals
   FAIL  crossings    the boundary-scan entry named route 3's chain neighbours of the boundary-scan cells
   FAIL  ir           drop 1.11% on VDD (13.3 mV) and 1.08% on VSS, in the middle of the spine (1460, 1650 um)
   FAIL  drc          filler under 1 um wide (M1Fil.a1 to M5Fil.a1: 4, 698, 932, 687, 639) or closer than
                      0.42 um (M1Fil.b to M5Fil.b: 6, 327, 109, 66, 31), Metal3 to Metal5 filler off the grid at
                      the north-east seal ring corner (1,709, 1,693 and 1,709), and one 800 um window of Metal1 under
                      25% at (1600, 800) um (M1Fil.h, pending)
   OPEN  slack        setup -0.608 ns func and bist, -1.469 ns capture; recovery -0.776 ns; hold -0.083 ns slow
   OPEN  electrical   slew 0.610 ns at the result buffer's A_DIN[0]; fanout 16 at the root of hl_gclk's south tree
   OPEN  antenna      detour_net_534, Metal2 ratio 301 against 200
   OPEN  levels       the channel's own run says OPEN (electrical)
   OPEN  routing      top_layer: the 48 bond terminals on TopMetal2 (tool row)
   N/A   frozen, rebuilt, faults; record wrote 17 figures to runs/signoff.csv

Against route 3: the shift-mode port skew passes, setup improved from -1.690 to -0.608 ns, and of the 32 density
windows under their limit one remains, on Metal1. Clocks, LVS and equivalence pass again.

* Crossings. The boundary-scan entry names the core registers that the placement-ordered chains put ahead of a
  boundary-scan cell, and route 4's chains put three others there. With the entry renamed,
  ``signoff run --only crossings`` on route 4 passes 18 of 18 items. The names change with every
  stitch, which is a weakness of the entry.
* IR drop. The power check now counts each channel copy's own power (54 mW from the channel's run, which says OPEN
  on route 4; route 3's run said FAIL and the channels counted nothing), so the chip draws 140.5 mW against
  32.7 mW, and the drop in the middle of the spine rose from 0.45% to 1.11%. Route 3's figure left the channels
  out.
* DRC. The density windows pass on Metal2 to Metal5, but the gap fill broke the filler width and spacing rules at corners and notches
  of its pieces, and took diagonal edges at the seal ring's corners off the grid. The fill now drops such pieces
  and checks the filler rules itself before the GDS is written.
* Recovery. The core reset into the read-side synchronizers still goes around u_ch1 and back (78 endpoints), now
  by 0.78 ns: its gate (``_15816_``, an o21ai) drives 78 loads in the spine and 48 in the south band, and sits in
  the south band.
* Electrical and antenna: two new items, whose causes have not been traced yet.

Own checks
----------

Run on the final netlists, databases and sign-off parasitics of route 4 (``make check-chains check-bist-clock
flat-timing gl shift-power ir-combined THREADS=4``):

* ``check-chains``: pass, eight chains of 2,173 to 2,174 flops (0.05%).
* ``check-bist-clock``: pass at all nine SRAMs.
* ``flat-timing``: fails. Slack in ns, both channel copies flat with their own SPEF:

  ======== ================ ========== ======== =========
  mode     corner           setup WNS  failing  hold WNS
  ======== ================ ========== ======== =========
  func     slow             -0.836     147      +0.026
  func     fast             +1.493     0        -0.011
  shift    slow             +0.765     0        -0.133
  capture  slow             -1.635     153      -0.133
  bist     slow             -0.836     139      +0.026
  ======== ================ ========== ======== =========

  The channels' registers now see core_clk within 0.013 ns of the top's register mean at the slow corner (route 2:
  0.90 ns late), and their SRAMs 1.65 ns ahead of it. The worst func path is the recovery path above; inside each
  channel copy the worst setup is -0.090 ns and the worst hold -0.011 ns at the fast corner (scan inputs).
  The reset from the chip's synchronizer into u_ch1's clock-gate enable misses by 0.373 ns, which the chip's
  sign-off on the channel's view does not show.
* ``gl``: ``gl-scan`` 58 of 58 and ``gl-bist-tap`` 5 of 5 pass; ``gl-xcheck`` fails on its register probes
  (695 of 10,958 registers unknown after idle, 577 after traffic; every output known), as listed in the
  verification notes.
* ``shift-power``: fails, because the top's own cells draw 30.48 mW in BIST against 29.56 mW in the functional
  workload (typical corner); each channel copy draws 53.99 mW functional, 32.6 mW in shift and 48.71 mW in BIST.
* ``ir-combined``: fails: at 1.25 times the larger of functional, shift and BIST power, the top alone drops
  1.565% on VDD and 1.593% on VSS, and 1.44% in u_ch0 with its own 0.125% added. It also finds, as on route 2, that
  no wire of the core grid reaches the ten core supply pads.
