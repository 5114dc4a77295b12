tia_chip route 6: supply pad straps, clock fanout split, gates settled across u_ch1
==================================================================================

This run took channel route 3's views and the chip flow of commit 583f281 (RTL of commit 80c3356, which answers
the shared-register reads one cycle later) from synthesis to the filled and sealed GDS (``make chip-finish
THREADS=8``), and ran the timing, clock, electrical, antenna, IR and power checks of sign-off on it
(``signoff run signoff/tia_chip.toml --only slack,clocks,electrical,antenna,ir,power``). The full sign-off was not
run on this build: route 8 superseded it.

Changes against route 5
-----------------------

* Power grid (``flow/tia_chip/pad_straps.tcl``): pdngen's pad connections put a strap of the other net over each
  supply pad, and on the north and south sides they stop 2 um short of the TopMetal2 ring. Over each of the ten
  core supply pads its straps are replaced by 30 um pieces of the pad's own net, 60 um in all for VDD and 35 to 41
  um for VSS, from the pad's core-side rail to its ring, with TopVia2 arrays. Applied to route 5's routed database
  alone, the sign-off IR check read 0.79% on VDD (route 5: 1.10%) and 0.82% on VSS.
* Clock fanout (``flow/tia_chip/cts.tcl``): a clock net with more than eight loads behind a buffer has its loads
  split over buffers of the driver's size before the zones are lined up. Here it split
  ``clknet_0_u_shared_hl_gclk_south`` (16 loads) over two buffers.
* Gates settled across the partitions (``settle_crossing_cells`` in ``flow/tia_chip/detours.tcl``): a
  combinational cell with at least two thirds of its connections across one partition moves there before the
  repeater chains; 5 cells moved.
* Antenna repair: up to five rounds after detailed routing, the later ones 30% under the limit.
* Fill: Metal1 fill is kept out of the standard cells only, the channels' own cells included.
* RTL: the command unit registers the shared read data where it is selected and answers one cycle later.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - placement and repair
     - 155 s; 399 chains of 1,212 buffers; setup -0.16 ns, TNS -1.72 ns (placement estimate)
   * - global route
     - no overflow (11.3% of the resources); -1.99 ns before repair, -1.41 ns after (TNS -11.62 ns)
   * - detailed route
     - 1,123 s; antenna nets 103, 7 over the first route, then 3 and 1 over two repair rounds, 0 at the end; 0
       router markers
   * - finish
     - 752 s; Metal1 filled with 3,180 gap pieces in 67 s

Sign-off checks run
-------------------

* slack: setup -1.804 ns in func and capture (``u_result_input1``'s read pointer through the result packer into
  the result buffer's A_DIN[19]; 83 and 148 endpoints), -0.765 ns in bist (the command address into the new
  ``shared_data_q``); hold met at every corner (+0.021 ns fast);
* electrical: the fanout item passes (worst 8); two pins of one net (``_14866_`` into ``wire3088``, the packer's
  data bit 19 on its way to the result buffer) reach 2.76 ns of slew against 2.507 ns;
* antenna: 0 nets; clocks and power pass;
* IR: 0.32% on VDD and 0.31% on VSS, but this run read 32.8 mW, without the channels' own power: the channel's
  sign-off folder was being rewritten by its own run at the time. Route 8's figures count the channels.

The result-buffer path and the shared read answer to the next RTL changes (routes 7 to 9).
