tia_chip route 16: the 52% outline with scan flops counted, Metal5 straps in the core grid
=========================================================================================

This run laid the chip again from synthesis on channel route 4's views, on a new machine with an empty build folder
(``make chip-route THREADS=8``, ``make chip-eco-parasitics``, ``make chip-finish CHIP_FINISH_FROM=route_eco
THREADS=8``), and started the full sign-off with ``--record`` alone, after the channel's PASS (``signoff run
signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``). The run was stopped before its DRC had finished,
once it had found the IR miss below, and route 17 lays the chip again with the fix.

Changes against route 15
------------------------

* Outline. The floorplan counts each of the 3,427 top flops that the scan stage replaces at its scan twin's area
  (+49,744 um2; the 125 flops on tck stay plain), so the top's cells count 329,930 um2 in place of 280,186 um2. The
  core side becomes 79 steps of 30.24 um, 2,388.96 um at 52.0%, and the die 3,175.20 um (10.08 mm2; route 15:
  2,358.72 and 3,144.96 um). The partitions keep their outline; the routing channels beside them grow from 75.36 to
  90.48 um and the spine from 264.60 to 294.84 um. Pads, keep-out and pin sides are as before. The scan twins are a
  flow setting that the floorplan and the scan stage share (``flow/tia_chip/settings.tcl``).
* Power grid. 0.8 um Metal5 straps of each net run along the middle of a row, VDD in the second row and VSS nine
  rows higher, every 75.6 um, and join TopMetal1 where they cross it (chip power grid record, third attempt).
* Fill. Two Metal2 filler markers where two gap pieces touched at a corner survived the filler check's repair pass,
  because such a marker has no area; each marker now counts by its box. The first finish of this layout stopped
  there without a GDS while the stage reported success, so the finish stage now deletes the GDS first and fails when
  the fill writes none.
* Placed IR estimate. ``make chip-placed-ir`` solves the grid on the placed database before routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - synthesis
     - 16,119 cells without buffers and ties, 3,552 flops and latches (as route 15)
   * - floorplan
     - core 2,388.96 um at 52.0%, die 3,175.20 um; ``make check-chip`` on the placed design: starting
       utilization 52.3% (route 15: 53.7%), all 45 checks pass
   * - power grid
     - pdngen passes, with one PDN-0110 warning where a VSS TopMetal1 strap crosses the result buffer grid's own
       Metal5 strap at its halo; placed IR estimate 0.699% on VDD and 0.830% on VSS against the top's share of 1.259%
   * - global placement and placement
     - 12 cones settled on one side (9 registers and 18 gates moved), then 4 again (65 gates); 61 gates copied to the
       far side of u_ch1; 423 chains of 1,288 ``sg13g2_buf_8``; setup +0.05 ns (func), +0.08 ns (capture)
   * - global route
     - no overflow (10.50% of the resources; route 15: 10.9%), Metal5 1,154,276 of 1,231,164 after the straps and
       the 0.05 reserve; -0.37 ns before repair, +0.06 ns after, hold +0.11 ns
   * - detailed route
     - 547 s; 13 antenna nets after the first route, then 0; 0 router markers
   * - sign-off slack of the routed database (``make chip-eco-parasitics``)
     - setup -0.164 ns in func and bist (``u_event_fifo1``'s ``read_binary_q[0]`` into ``ev_data[36]``, 4
       endpoints), -0.375 ns in capture (``u_transmitter``'s ``index_q[1]`` into ``offer_data_q[7]``, 11
       endpoints); hold +0.007 ns
   * - ECO
     - func -0.164 -> +0.132 ns (13 gates), capture -0.375 -> +0.106 ns (5 gates); 19 capture-mode hold paths
       below 0.06 ns with 16 first loads: 16 delay cells, hold +0.061 ns before routing; 0 router markers

Sign-off
--------

By the time it was stopped, after 25 minutes, the run had passed lock, design, size, structure, equivalence,
placement, antenna, grid, bench (17 of 17), parasitics, electrical (37 of 37), slack (78 of 78: setup and hold met
in every mode and corner after the ECO), corners, power, coverage, macros, gate-level simulation, RTL, LVS (25 of
25) and mutants, and had failed two checks::

   FAIL  crossings    15 of 17 items passed
           fail unlisted/capture: 4 crossings with no [[crossing]] entry: u_shared.u_bist_control.ch0_result_q[1] (core_clk) to u_shared.u_tap.u_boundary_scan.shift_q[33] (tck), ...
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.7606 % (at most 1), 21.1 mV at clkbuf_4_0__f_core_clk_core_south (1826.64, 691.232)

``crossings`` failed as the verification notes predict for every new stitch: the boundary-scan entry names the core
registers that the chains put ahead of a boundary-scan cell, and this stitch put others there.

The IR miss lies on one rail. All 446 nodes with more than 10 mV of drop on VDD sit on the south band's top rail,
y = 691.74 um, between x = 1,300 and 2,100 um, just below u_ch1 (at y = 695.52 um); the worst node anywhere else
reads 7.9 mV (0.66%), and VSS reads at most 8.4 mV (0.70%). The core's TopMetal1 straps stop at y = 689.61 and
690.24 um, about 5 um short of the partition, so that rail has no stack to TopMetal1 across the partition's
2,208 um and is fed only along its own 0.44 um of Metal1 from the side channels. The placed estimate (``make
chip-placed-ir``) did not see it: it reads 0.699% on VDD, and the verification notes list that its solver does not
follow the upper grid.

Fix (route 17): the rows take a halo of one row above and below each macro (``cut_rows -halo_width_y 4.0`` in
``flow/tia_chip/macros.tcl``, 2.0 before), so no cell sits on a rail that the grid cannot reach beside a partition.
This removes one row along each long edge of the two partitions and of the result buffer.
