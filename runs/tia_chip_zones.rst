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

Trial 6 routed and judged
-------------------------

With no overflow and timing met at global route, trial 6 went on through detailed route (0 router markers), the
finish for the ECO's parasitics and the sign-off's slack run (``make chip-eco-parasitics``), the ECO and the final
database (``make chip-finish CHIP_FINISH_FROM=route_eco``), all at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Trial 6
   * - slack before the ECO, worst of every mode (sign-off, slow)
     - -0.666 ns (capture), -0.009 ns (func, ``head_valid``)
     - +0.144 ns (func and bist, ``hl_out_data[4]``); capture +0.659 ns
   * - hold before the ECO (fast)
     - +0.011 ns
     - +0.022 ns
   * - ECO
     - 6 gates sized, 8 delay cells
     - no gate sized, 42 delay cells for capture-mode hold
   * - nets around the partitions, repeaters (placed)
     - 355, 1,311
     - 82, 466
   * - global-route wire length
     - not kept
     - 2.088 m
   * - IR drop of the top (sign-off, functional power)
     - 0.648% VDD, 0.698% VSS
     - 0.73% VDD, 0.76% VSS

The result path's worst func path is not among the worst reported in any mode before the ECO, so it meets the
+0.1 ns target there by at least 0.044 ns; its exact figure was not taken.

A full sign-off of trial 6's final database (``signoff run signoff/tia_chip.toml --out build/signoff_zoned/tia_chip
-j 8``, with release 1.0.1's channel sign-off and final channel files copied into the working build) gave
``SIGNOFF FAIL tia_chip (not signed off): 26 passed; failed: crossings, drc, lvs, record; open: routing``. Slack,
hold, power, IR, clocks, electrical, exceptions and the rest passed: setup +0.140 ns, hold +0.061 ns, 142.82 mW at
the workload (release 1.0.1: 143.04 mW), routed wire length 1.602 m (2.217 m), top cell area 451,900 um2
(492,980 um2), IR 0.73% on VDD and 0.76% on VSS. The record check failed on those two figures and on 5,913
excepted endpoints against 5,905, since ``runs/signoff.csv`` holds release 1.0.1's layout; a zoned release takes
its own record. Three failures are not the layout's own:

* ``lvs``, gds/macros: the chip's GDS holds an empty ``tia_channel`` cell, because the channel's final GDS was
  copied into the working build only after the chip's finish stage had started, and that stage leaves the cell
  empty with a message when the file is missing. A rebuild of the finish stage was not run.
* ``drc``: 11 rules fail, all on density and fill (global Metal2 to Metal5 above 60% and GatPoly below 15%, the
  800 um windows above 75%, Metal4 and TopMetal1 fill too close to metal), because the fill stage, seeing an empty
  channel cell, filled over both partitions. It is expected to pass with the channel's layout in place; that was not
  run.
* ``crossings``: the boundary-scan register's crossing entries in ``signoff/tia_chip.toml`` name the registers
  that the chains put ahead of a boundary-scan cell, and those names change with the stitch (integration notes,
  Open items). The zoned layout needs its own names, which release 1.0.1's layout does not match.

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Trial 6
   * - nets around the partitions at most 250, repeaters at most 750
     - 82 and 466 at detailed placement: met
   * - no func or bist path around a partition twice in one cycle
     - 16 chain pairs with a func path (boundary-scan register and one capture-side reset): not met
   * - result path +0.1 ns at the slow corner before the ECO
     - every func path at +0.144 ns or more: met
   * - top wire length below 2.217 m, power at the workload below 143.03 mW
     - 1.602 m and 142.82 mW (sign-off): met
   * - everything else as released
     - not yet: sign-off FAIL on the trial's empty channel cell, the crossing names and the record (above)

Not run yet
-----------

The zoned layout's own channel files and a finish stage after them, a sign-off with the crossing entries for its
chains, the own checks, the clock leads of the result buffer (design review Z6) and the link clock gates' place
(Z7). Trial 5's double-crossing check was not run. The settings name no map yet.
