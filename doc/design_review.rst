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
