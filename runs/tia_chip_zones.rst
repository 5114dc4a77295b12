tia_chip zone trials: the shared logic placed by zone
=====================================================

These trials place the shared logic by the zone map ``spine_east_bist`` (plan, Zones of the shared logic) and judge
each layout at placement and global route, as the plan asks before any detailed route. They ran in the working
build at 4 threads on the channel views of the release 1.0.1 run (trial 1 on views of the placed channel), with
``make chip-route-global CHIP_ZONE_MAP=spine_east_bist CHANNEL_VIEW_STAGE=detail``. The settings still name no
map, so ``make signoff`` builds release 1.0.1's layout until a zoned layout signs off.

Reference: release 1.0.1
------------------------

The release 1.0.1 run's own placement gives the figures that the zones must beat:

* ``CROSSINGS_MAP=placed`` on its stitched database: 298 nets around a partition, 398 chains;
* detour stage: 432 chains, 1,311 repeaters; ``make chip-detour-count`` on its placed database: 355 nets,
  1,311 repeaters (21 ``sg13g2_buf_16``), 31,380 um2;
* ``make check-double-crossing`` on its placed database: 110 chain pairs with a func path through both, among
  them ``u_transmitter``'s ``index_q[1]`` to ``offer_data_q`` through a gate copied to the spine;
* slack before the ECO (sign-off's parasitics of the routed chip): func -0.009 ns (``u_result_input0``'s
  ``head_valid`` into ``head_q[25]``), capture -0.666 ns (``u_transmitter``'s ``index_q[0]`` into
  ``offer_data_q[0]``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Nets around, repeaters (placed)
     - Func pairs across twice
     - Global route
     - Worst setup after the global route's repair (slow)
   * - 1
     - zones by pass, views of the placed channel
     - 77, 419
     - 18 (structural walk, before the check took the modes)
     - no overflow, 2.126 m
     - not judged: the placed channel's clock pin carries 10.7 pF, so every channel path is 3 ns late
   * - 2
     - channel views of the release run; boundary-scan muxes of the outputs in the east channel; units from loads
       first
     - 83, 473
     - 34
     - no overflow, 2.182 m
     - -1.73 ns; ``tdo`` -0.66 ns by placement estimate
   * - 3
     - test units in the band's west 900 um; glue gates to their neighbours' side; the band blocked while the spine
       is legalized
     - 82, 461
     - 15
     - no overflow, 2.136 m
     - -1.47 ns, ``tdo``
   * - 4
     - tck's zones not lined up; boundary-scan register with its pads; glue gates follow their loads only
     - 79, 456
     - 13, all into the boundary-scan register or a capture-side reset
     - no overflow, 2.129 m
     - -0.85 ns, ``tdo``; every other endpoint met
   * - 5
     - the band east of the test units blocked in the band's pass
     - 144 chains, 466
     - not run
     - no overflow, 2.129 m
     - -0.89 ns, ``tdo`` alone (TNS -0.89 ns)
   * - 6
     - the side channels' clock sinks on trees of their own; the boundary-scan cells' pad side found up to their
       first register
     - 82, 466
     - 16, all into the boundary-scan register or a capture-side reset
     - no overflow (7.53% of the resources), 2.088 m
     - +0.06 ns, hold +0.18 ns, TNS 0

Against release 1.0.1 the zones cut the nets around the partitions from 355 to 82 and their repeaters from 1,311 to
466, both well inside the targets (250 and 750), with no overflow on any global route. Trial 6 meets setup and hold
after the global route's repair (+0.06 ns and +0.18 ns, against +0.07 ns and +0.09 ns on release 1.0.1 at the same
stage) with a global-route wire length of 2.088 m. The result path no longer goes around ``u_ch1``.

What failed and why
-------------------

* Trial 1's first form parked every other zone's cells fixed inside their blocked boxes. Placement counts fixed
  cells that overlap one another or a blockage as overflow that it cannot remove, so the pass started at an overflow
  of 23 to 73 and stopped with GPL-0305. A single pass from the zones' grid with nothing blocked let 2,489 spine
  cells drift into the band. The passes by side of ``u_ch1`` (plan) converge.
* The stitch cut its westmost strip out of the capture front end's cap_clk flops only, and a chain must end on a
  rising core_clk flop (``a strip of 427 flops holds no rising core_clk flop``). Such a strip now swaps one flop with
  its neighbour.
* ``tdo`` leaves on tck's falling edge with half a period less 15 ns of output delay. In trials 2 to 5 its flop's
  clock arrived 4.8 ns after tck against 3.5 ns on release 1.0.1: the band's tck tree also took the boundary-scan
  cells in the east channel, and its leaf for the TAP's clock inverter stood in the east channel, 1 mm from the
  inverter, behind four repeaters. With the side channels' sinks on trees of their own (trial 6) it meets.
* The double crossings left after trial 4 run into the boundary-scan register (tck) from the host link input pads
  and the TAP's state, and one reset into ``u_event_fifo0``'s pointer synchronizer through a test-mode gate that sat
  in the band. They are timed in func mode, since tck is a func-mode clock.

Not run yet
-----------

Detailed route, the ECO, sign-off, IR drop of the zoned grid (design review Z9), the clock leads of the result
buffer (Z6) and the link clock gates' place (Z7). Trial 5's double-crossing check was not run.
