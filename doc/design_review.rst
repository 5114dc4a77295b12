Design review
=============

The plan was reviewed before design work, against the requirements and the plan alone.
Each finding below is a case that fails on the plan as first written, with the fix now in the plan and the test or run that shows it.
A second reading of the plan against the requirements gave the cases S1 to S6.
The last column names the covering test and says what it showed on the design, or that it has not run yet.
The bench runs that it names are runs of the sign-off's bench check, which passed all 17 on the final layout, chip route 19; the channel bench (``make bench-intervals``) passed on the same RTL in the CI run of commit be5b996.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A record of 35 or more words written through the single-port result buffer takes longer than a 28-cycle frame. With both channels closing a period on one edge, reading live registers mixes periods, and stalling the channel breaks 3N+4.
     - high
     - Record bank of registers per channel, loaded at the close and drained through ``res_`` while the next period runs.
     - Bench run ``workload``: both channels at full rate, 64-sample periods, every record against the model. Passes, with ``edge_cycles`` 22 at N = 6.
   * - R2
     - BIST started from the TAP during traffic switches ``A_BIST_EN`` in a busy cycle, channels read March data as tables, and the packer passes writes that the SRAM ignores.
     - high
     - Handshake stops channels at a frame and the packer at a record; wrappers guard ``A_MEN`` and ``A_BIST_MEN`` one cycle each side and assert it; tables invalid, buffer cleared, lock restarted.
     - Bench run ``bist`` at full edge rate with the wrapper assertions on, first packets after the run checked. Passes.
   * - R3
     - Leaving calibration (1,024 cycles of conversion against a 16-event FIFO), dropped events and ``cap_rst_n`` leave no mark, so the loop and the MTIE and TDEV windows run across the gap.
     - medium
     - Discontinuity flag on the next event after a drop, a calibration change, ``cap_rst_n``, BIST or loss of lock; record closed with a flag; events during conversion popped, counted and discarded.
     - Bench runs ``calib``, ``calexit``, ``caprst`` and ``overflow``. Pass.
   * - R4
     - After a reset or a gap, MTIE and TDEV read tree and prefix entries that were never written for up to 3m(k) samples.
     - medium
     - Valid-sample count; MTIE[k] from m(k) samples, TDEV[k] from 3m(k)+1; term counts in the record; tree levels combine a partner only once it exists.
     - Bench runs ``workload`` and ``calib``, first records against the model, pass; ``make bench-intervals`` from random start states passes. On chip route 19 and channel route 5, ``make gl-xcheck`` runs both final netlists in four states through calibration and twelve events a channel, and finds every bit of each channel's first two records known (2,736 of 2,736 each) and every data register that reads an SRAM known whenever its qualifier is set (plan, Resets).
   * - R5
     - The host link has no framing or flow control, so back-to-back table reads pile up responses, and a lost byte or a reset in mid-packet misaligns every later packet.
     - medium
     - Packets framed by ``hl_in_valid``, length checked, bad packets counted; reads outstanding limited to the 4-entry response queue; a packet cut by ``rst_n`` ignored.
     - Bench runs ``overflow`` (back-to-back reads while results stream) and ``rst`` (reset in mid-packet). Pass.
   * - R6
     - Registering ``hl_out_ready`` and ``res_ready`` before use lets one more byte or word through after the pause.
     - medium
     - ``hl_out_ready`` acts in the link cycle in which it is sampled; ``res_ready`` lowered two words early with a two-word skid buffer.
     - Bench runs ``overflow`` and ``backpressure``: single-cycle and random pulses of ``hl_out_ready`` during a result stream, bytes against the model. Pass.
   * - R7
     - At full rate the TIE ring is rewritten faster than the host can read it, and a 64-bit entry read as two words can be torn by an edge write.
     - medium
     - Freeze control, readable last index, one SRAM read per 64-bit entry with the upper word held.
     - Bench run ``config``: freeze at full rate, read all 512 entries, compare with the model's last 512 TIE values. Passes.
   * - R8
     - Releasing ``trst_n`` through a synchronizer makes the TAP ignore two TCK edges, so a standard sequence to Shift-IR ends in Run-Test/Idle.
     - medium
     - ``trst_n`` resets the TAP controller and instruction register directly.
     - Bench run ``tap``: Shift-IR entered on the first TCK edge after ``trst_n`` rises, IDCODE and BIST status read. Passes on RTL, and ``make gl-bist-tap`` passes it on the final netlists of chip route 19 and channel route 5 (5 of 5).
   * - R9
     - The SRAM Liberty has no arc from ``A_BIST_EN``, so bist mode by case analysis on it repeats func, and a BIST clock on its own branch would miss the early SRAM clock.
     - medium
     - ``A_BIST_CLK`` on the ``A_CLK`` net at all nine macros; bist-mode case analysis on pins whose checks it switches.
     - Bist mode holds ``A_MEN`` at 0 by case analysis, and the sign-off exceptions check finds that they match paths. ``make check-bist-clock`` on the routed databases of route 2, and again on chip route 4, finds ``A_BIST_CLK`` on the ``A_CLK`` net and ``A_DLY`` tied high at all nine SRAMs; so do chip routes 12 to 19, with channel route 4 and then route 5. Closed.
   * - R10
     - ``cap_rst_n`` clears the FIFO read side at any point of the core cycle while the channel samples ``ev_valid`` and ``ev_data``.
     - medium
     - Read-side and write-side registers facing their own domain cleared synchronously; see S1 for the pointers.
     - Bench runs ``caprst`` and ``rst``: resets at several offsets within the accept cycle. Pass.
   * - R11
     - Host link outputs launched on the edge that raises ``hl_clk`` miss hold against the 0 ns minimum output delay.
     - medium
     - Outputs launched on ``hl_ogclk``, one core cycle after ``hl_clk`` rises.
     - Chip route 2, flat timing of both final netlists in func mode: ``hl_out_*`` setup +0.36 ns at the slow corner and +1.72 ns at the fast one (``hl_out_valid``), hold +5.88 ns and +7.10 ns. Chip route 4, the same check: setup +0.028 ns at the slow corner (``hl_out_data[7]``) and +1.49 ns at the fast one, hold +7.08 ns and +7.60 ns. Chip route 12, the same check: setup +1.598 ns at the slow corner (``hl_out_data[4]``), hold +6.44 ns at the slow corner and +7.36 ns at the fast one. Chip route 13, sign-off in func mode: setup +0.834 ns at the slow corner (``hl_out_data[7]``), hold +6.40 ns at the slow corner and +7.38 ns at the fast one. Chip route 14, the same: setup +0.699 ns (``hl_out_data[7]``), hold +6.59 ns and +7.43 ns; chip route 15: setup +1.495 ns (``hl_out_valid``), hold +6.44 ns and +7.38 ns; chip route 17: setup +0.466 ns (``hl_out_data[4]``), hold +6.35 ns and +7.35 ns; chip route 18, the same; chip route 19: setup +0.218 ns (``hl_out_data[4]``), hold +6.19 ns and +7.31 ns. Closed.
   * - R12
     - March C- on all nine SRAMs at once draws about twice the functional SRAM power.
     - medium
     - Each channel tests its SRAMs one at a time while the top tests the result buffer.
     - Bench run ``bist`` prints 20,757 cycles for the run. ``make shift-power`` measures the BIST power of each level on the final netlists, and ``make ir-combined`` takes the larger of functional, shift and BIST power into the combined IR drop; see the verification notes for the figures of route 2 and the chip route 12 to 15 records for theirs. On route 15 the whole chip draws 129.76 mW in BIST against 139.24 mW on the functional workload, each channel 48.71 against 53.92 mW; the top's own cells draw 32.35 against 31.40 mW, since the result buffer runs March C- without a break, and the IR loads take that larger figure. On chip route 19 the whole chip draws 130.54 mW in BIST against 140.04 mW functional, the top's own cells 33.11 against 32.16 mW.
   * - R13
     - Capture-port hold at the slow corner fails when the capture registers sit on a deep cap_clk tree.
     - medium
     - Capture registers at the west pads on the first level of the cap_clk tree.
     - The capture registers now sit at the cap_clk register mean (sign-off holds port registers within 0.5 ns of it), and hold on the capture inputs is repaired with delay cells after the tree. Chip route 2, flat timing in func mode: capture-input hold +0.04 ns at the slow corner and +0.56 ns at the fast one. Chip route 4: +0.165 ns at the slow corner (``cap_data[12]``). Chip route 12, sign-off in func mode: +0.173 ns at the slow corner (``cap_data[13]``); chip route 13: +0.132 ns (``cap_data[13]``); chip route 14: +0.127 ns (``cap_data[13]``); chip route 15: +0.081 ns (``cap_data[13]``); chip route 18: +0.118 ns (``cap_data[8]``); chip route 19: +0.168 ns (``cap_data[8]``). Closed.
   * - R14
     - With N of 9 or 10 and doubling intervals, m reaches 256 and 512, beyond the 511-sample prefix history and the tree.
     - medium
     - m(k) at most 170 and seven tree levels for every N; a default table for each N; larger values refused.
     - Channel builds at INTERVALS 6 and 10 against the model (``make bench-intervals``) and bench run ``config`` with m = 171 refused. Pass.
   * - S1
     - An asynchronous pointer clear from the other domain makes the empty comparison pass briefly, so a running channel can take a false event; the full flag has the same fault.
     - high
     - The side reset from the other domain is reset synchronously by a synchronizer that carries assertion and release, and the incoming pointer has three stages, one more than the reset.
     - Bench run ``caprst`` passes. A zero-delay simulation cannot show the partial clear itself, so the structure rests on the sign-off's crossings check of the netlist, 17 of 17 on chip route 19.
   * - S2
     - A second record can close one frame after the first while the record bank still drains, and copying over it mixes two periods.
     - medium
     - The draining record is kept, the new one discarded whole and counted, and the next record flagged.
     - Bank phase of ``make bench-intervals``: a second record closing while the bank drains is lost, counted and flagged. Passes at N = 6 and 10.
   * - S3
     - Configuration writes that arrive while a table access waits for conversion or BIST have no storage and are lost uncounted.
     - medium
     - Table accesses refused at once while conversion or BIST owns the SRAM; a 16-byte receive buffer covers the one-frame wait; refused writes counted with their address.
     - Bench run ``bist``: table accesses refused at once during the run. Passes.
   * - S4
     - An interval length changed in mid-period mixes two lengths in one record.
     - medium
     - New m(k) held in ``M_NEXT`` and applied at the next record close; each record reports the lengths used.
     - Bench run ``config``: a length changed in mid-period appears only in the next record. Passes.
   * - S5
     - BIST can take the result buffer while the transmitter is still sending a record from it.
     - medium
     - The transmitter finishes the packet, or aborts it after 1,024 link cycles of ``hl_out_ready`` low with a trailer the host recognises.
     - Bench run ``bist``: a second run aborts a held packet with trailer ``0xFF``. Passes.
   * - S6
     - The effect of an invalid calibration table on an event is not defined, after BIST and after power-up.
     - medium
     - While the table is invalid the fraction is the fine code times 128, and records carry the uncalibrated flag.
     - Bench runs ``workload`` (uncalibrated records) and ``bist`` (flag after the run). Pass.

Zoning of the shared logic
--------------------------

The plan's section on the zones of the shared logic went through the same kind of review before its layout work.
Its first form (units held in the spine and the south band by placement regions, targets at half of release 1.0's detours) gave Z1 to Z4, and the plan was rewritten on them.
The rewritten section was then reviewed apart from its writing, against the requirements and the plan only, by working concrete cases through it, which gave Z5 to Z16.
The last column says what the zoned trials of ``tia_chip_zones.rst`` showed, and what has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Z1
     - Route 13 held the event FIFOs and the command unit in placement regions: each region counted every blockage of the die as its own area, placement stopped with GPL-0305, and with cut rows in place of blockages it did not converge (overflow about 0.7 after 5,000 iterations).
     - high
     - Each side of ``u_ch1`` is placed in a pass of its own, with the other side's cells fixed where no bin counts them and the other side blocked, and then fixed; no region is used.
     - ``make chip-global`` with a zone map: both passes converge on every trial from the second form on; the third trial left 24 spine cells in the band, which the band's blockage during legalization removes from trial 4 on.
   * - Z2
     - The first map left 132 detour nets at the side channels and counted 169 spine-band nets from the ports, about 301 nets and 894 repeaters against a target of 224 and 665, and it assumed the host link outputs beside the band, although only ``hl_out_data[0]`` is.
     - high
     - The map comes from a committed crossing count by unit pair on the synthesized netlist with the pad positions (``make chip-crossings``), with the result path and result buffer in the spine's east end among the candidates; the targets are 250 nets and 750 repeaters.
     - The count's table is in the plan: 298 nets on release 1.0.1's placement, 57 for the chosen map. The detour stage of the trials built chains for 77 to 83 nets with 419 to 473 repeaters.
   * - Z3
     - Moving the result inputs to the band swaps 70 head nets for 70 record-word nets through the 111 um strip above the result buffer's pins, where route 13 overflowed.
     - high
     - The result path and the result buffer move into the spine's east end, so no strip lies above the buffer's pins; ``south_strip`` (the band at 332.64 um, a 141.3 um strip) was counted and left 279 nets around the partitions.
     - Global route of the zoned trials: no overflow on any edge (trials 1 to 6).
   * - Z4
     - ``head_valid`` leaves a result input in the spine, passes the packer's channel choice in the band and returns as ``pop``: two crossings in one cycle, the recurring worst func path.
     - medium
     - The result inputs and the packer share the result zone; ``make check-double-crossing`` fails on any func or bist path that runs through two chains.
     - On release 1.0.1's placement the check lists 110 chain pairs with a func path, among them the transmitter's; on trial 6, 16, all into the boundary-scan register (tck) or one capture-side reset, none on the result path. The sign-off slack run of trial 6's routed chip, before the ECO, reads +0.144 ns as the worst func path (``hl_out_data[4]``), so the result path meets +0.1 ns there. The check itself is not met yet.
   * - Z5
     - If the result buffer stood on ``u_ch0``'s result ports, at the top of the spine's east end, they could not be reached.
     - high
     - The plan now states the ports' span: every port of a partition lies on its spine edge between 517 and 1,504 um from the core's west edge, clear of the buffer (1,881.60 to 2,298.24 um).
     - Trial 6 routed with 0 router markers; LVS of trial 6 failed only on its empty channel cell (the channel's GDS was missing when its finish ran); not run again.
   * - Z6
     - The result buffer's clock must lead its registers by at least 0.75 ns at the slow corner and 0.36 ns at the fast one for the SRAM inputs' hold, and a move into the spine changes its branch.
     - high
     - Keep the lead that the clock stage sets and measure it at both corners on the zoned layout.
     - Not run yet on a zoned layout; release 1.0.1 meets hold at both corners.
   * - Z7
     - The hl_gclk and hl_ogclk gates stay at the spine end of the west channel while the transmitter moves 2 mm east, so each gated branch gains about 1 ns of repeaters; the first trial showed five repeaters on hl_gclk ahead of its tree.
     - high
     - Place the link clock gates by their registers' centre and line up the zones of core_clk, hl_gclk and hl_ogclk; derive the output timing again on the zoned layout.
     - Open. The trials kept the gate at the west channel; their output paths to ``hl_out_data`` had 0.4 ns or more of setup at placement.
   * - Z8
     - With the band at the keep-out's height, the west channel reaches the band through a slot of 3.26 um above the keep-out, about 6 tracks a layer.
     - high
     - Count the band's chains by channel and send them east where the slot cannot take them, or raise the band by three rows.
     - Global route of trials 1 to 6: no overflow; the slot's own usage has not been reported.
   * - Z9
     - The spine holds 98% of the shared logic and the result buffer with straps sized for about 55%, so its static drop may pass the top's 1.0% share.
     - high
     - Add TopMetal2 straps over the spine if the drop needs them, and state the load (1.25 times the larger of sustained and shift power).
     - Sign-off of trial 6: 0.73% on VDD and 0.76% on VSS at functional power, within the top's 1.0% share; ``make ir-combined`` not run on it.
   * - Z10
     - Nothing holds the boundary between the result zone and the rest of the spine within the spine's pass, and the side channels are not blocked in it.
     - medium
     - Accepted: both zones lie on one side of ``u_ch1``, so a drift between them adds no crossing; the count on the placed trials is taken by place, not by map.
     - ``CROSSINGS_MAP=placed`` on the trials' stitched databases (57 nets on the first).
   * - Z11
     - With the TAP in the band and boundary-scan cells in the spine, lining tck's zones up delays the TAP, and ``tdo``, launched on the falling edge, misses its output delay.
     - medium
     - tck's zones are not lined up with a zone map; the TAP takes only the band's west part beside the test pads.
     - Trials 2 to 5: ``tdo`` at -0.60 to -0.71 ns; with the side channels' sinks on trees of their own too (trial 6) every mode meets setup in the sign-off slack run (+0.144 ns).
   * - Z12
     - In test mode the cap_clk registers run on core_clk through their own tree, and a chain hop from a FIFO storage flop to ``ev_data`` gets no lockup latch.
     - medium
     - No change for the zones: the stitch puts a lockup latch at every change of clock source or edge along a chain, and the capture-mode hold repair covers these hops.
     - Sign-off of release 1.0.1 (shift and capture hold) passes; not yet run on a zoned layout.
   * - Z13
     - The 152.64 um of rows below the buffer take its pins, the east channel's opening, ``u_ch1``'s result ports and cells at 38.7%, the shape that ran short on route 13.
     - medium
     - Judge every trial at global route and add a partial blockage there if the usage needs it.
     - Global route of trials 1 to 6: no overflow (7.53% of the resources on trial 6).
   * - Z14
     - The zones' cell counts (18,766) do not match the size tables (16,119 cells without buffers and ties).
     - low
     - The count reads the floorplan's database, which holds the tie cells and the buffers that the RTL places by name; the table names its source.
     - Counted, not compared line by line.
   * - Z15
     - With scan flops at their scan twins' area the channel starts at 62.6%, above the flow's 62% stop.
     - low
     - No change here: the channel's own floorplan counts its placed cells and is signed off at release 1.0.1.
     - Channel sign-off of release 1.0.1.
   * - Z16
     - The map placed the buffer's east edge at 2,298.72 um while the partitions end at 2,298.24 um.
     - low
     - The map takes the partitions' place by the same expression as the macro stage.
     - Trial 5 and later.
