Verification
============

The design is checked against a bit-accurate reference model written from the plan and the interface document, not from the RTL.
The model (``model/tia_model.py``) computes every record word, register value and packet, and ``model/gen_cases.py`` turns it into the cases under ``tests/cases/``, which the benches read.
The model has no notion of time, so outcomes that depend on timing (drops, lost records, events discarded during a conversion, BIST, aborted packets) are judged by the benches' own rules from the interface document.

Top-level bench
---------------

``tb/tia_tb.sv`` drives ``tia_chip`` at its pads: capture words on ``cap_clk``, host packets on the link, and the TAP.
It collects every packet from ``hl_out_*``, compares each record word with the expected records in order, and checks read responses.
Sign-off runs it under Verilator with twelve runs, the most that sign-off accepts:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - both channels at full rate, records against the model; then the throughput burst, which prints ``FIGURE edge_cycles`` and ``FIGURE intervals``; the power activity
   * - ``config``
     - reset values, writes and read-backs, refusals, unmapped addresses, bad packets (one of 23 bytes), the first refused address kept in ``REFUSED_ADDR``, TIE ring freeze and read-back, a length change in mid-period
   * - ``calib``
     - calibration, conversion, table read-back, calibrated and uncalibrated records side by side
   * - ``rst``
     - ``rst_n`` at ten points of host and capture traffic, a packet cut by the reset, an access in the first link cycle allowed
   * - ``caprst``
     - ``cap_rst_n`` at six points, an event in the first cycle after the release, the flagged record and relock
   * - ``tap``
     - IDCODE, ``trst_n`` in mid-shift then Shift-IR on the next edge, BYPASS, shifts through Pause-IR and Pause-DR, Capture-IR and Capture-DR left with ``tms`` high, SAMPLE/PRELOAD, EXTEST on the output pads, BIST status
   * - ``overflow``
     - FIFO overflow, result buffer overflow under back-pressure, single-cycle ``hl_out_ready`` pulses, back-to-back reads while results stream
   * - ``bist``
     - BIST through the TAP at full rate, refusals during the run, ``trst_n`` during the run, state after it, an aborted packet
   * - ``bistfail``
     - a stuck bit injected through the SRAM model clears exactly its pass bit
   * - ``calexit``
     - calibration entered and left at full rate
   * - ``backpressure``
     - the workload under random ``hl_out_ready``, another seed and capture clock phase
   * - ``totals``
     - TDEV sums driven to 2^64 - 1 and then given small terms, with every sum and term count against the plan's arithmetic; a calibration of 65,536 hits and eight more, with ``CAL_COUNT`` before and after the conversion, ``STATUS``, ``DISCARD_COUNT`` and all 512 converted entries

The bench also starts from all-ones and random register states (Verilator's ``+verilator+rand+reset``), with the same result.

The ``totals`` run is long because a calibration of 65,536 hits needs 65,536 frames of 3N+4 cycles, about 1.5 million core cycles.
In ``signoff run signoff/tia_channel.toml --only bench`` the twelve runs took 44 s in all, 33 s of them in ``totals``.
That is over the 40 s that sign-off aims at, and it notes that gate-level simulation and the mutants, which repeat every run, become slow.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it covers
   * - channel bench
     - ``make bench-intervals``
     - ``tia_channel`` alone at INTERVALS 6 and 10 (the sign-off bench cannot override parameters), every record word against the model, three ``res_ready`` patterns including a random start, BIST, reset in traffic, refusals, and the record bank while it drains
   * - reset check
     - ``make xcheck-reset``
     - four-state Icarus run of ``tia_chip``: no control output, and no register behind one, is unknown after the resets
   * - placement check
     - ``make check-channel``, ``make check-chip``
     - utilization, keep-out, pin sides, macro orientation, chains and lockups, routing layers
   * - model self-tests
     - ``python3 -m unittest discover -s model``
     - hand-computed loop, statistics, MTIE, TDEV and calibration examples, the tree against direct windows

   * - flat timing
     - ``make flat-timing``
     - the chip flat, both final netlists with the chip SPEF and each channel copy's SPEF, every mode at the slow, typical and fast corners (sign-off times the chip on the channel's Liberty view only); it also reports the core_clk arrival at the top's registers, the channels' registers and the SRAM clock pins
   * - SRAM BIST clock
     - ``make check-bist-clock``
     - at all nine SRAMs of the final databases, ``A_BIST_CLK`` on the ``A_CLK`` net and ``A_DLY`` tied high (design review R9)
   * - chains
     - ``make check-chains``
     - every chain of both chain files traced through the final netlists, lockups at segment ends and clock changes, no chain end on a synchronizer's first stage, balance
   * - view annotation
     - ``make channel-abstract``
     - the channel's timing views are written only when every net of the routed partition has parasitics (dummy clock loads aside)

Each of these was seen to fail on a bad input: a flipped expected word, an RTL copy with a reset removed, a wrong setting, an edited chain file.
The later checks were seen to fail as follows.
``flat-timing`` stopped on a channel SPEF with one net removed (six unannotated nets instead of four), on a channel netlist with one flop's clock wire cut (two unclocked pins), on an SDC with a misspelt pin (two constraint messages), on a missing SPEF, and on a result line with one extra word.
``check-chains`` failed on a netlist with a scan wire cut, on a chain file without one lockup line, and on a missing chain file.
``check-bist-clock`` failed on a database in which one SRAM's ``A_BIST_CLK`` was moved to a net of its own and another's ``A_DLY`` was tied low.
The view annotation check stopped on a SPEF with one net removed.
The chip ECO (``make chip-eco``) stops in the same way: fed route 14's slow parasitics with the net of ``wire3542`` removed, its first session stopped with "nets without parasitics: wire3542/X".
Up to chip route 13, ``flat-timing`` read the kit's standard-cell Liberty under ``libs.ref``, a later revision (0.1.4) than the copy in the flow's platform (0.1.3) that the flow and the sign-off read, with pin capacitances and delays a few percent higher; that alone made the channel's calibration path 0.33 ns slower flat than in the channel's sign-off (-0.207 against +0.143 ns). It now reads the flow's copy (``FLAT_STDCELL_LIB_DIR``), and on route 13 with its ECO it reads that path at +0.143 ns, as the channel's sign-off does.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it covers
   * - gate-level scan shift
     - ``make gl-scan``
     - both chain files read, every chain traced in the final netlists, walking and random patterns shifted through the eight channel chains and the eight chip chains (Verilator from random and all-ones starts, Icarus four-state for the chip)
   * - gate-level BIST and TAP
     - ``make gl-bist-tap``
     - the bench's ``bist``, ``bistfail`` and ``tap`` runs on the chip netlist with both channels as their final netlists (sign-off's gate-level check simulates the channel as RTL at the chip level)
   * - gate-level reset check
     - ``make gl-xcheck``
     - the four-state reset check of ``make xcheck-reset`` on the final netlists
   * - shift power and combined IR
     - ``make shift-power``, ``make ir-combined``
     - scan-shift and BIST power of both levels from gate-level activity, BIST power below functional power on each supply grid (each channel, and the whole chip on the top's grid), and the IR drop of both levels added at 1.25 times the larger of functional, shift and BIST power: the sum against the 2% rail limit, each level against its share (1.0% top, 0.6% channel) scaled from the functional power to its load

``gl-scan`` failed on a chain file short of one flop, on two swapped flops, and on a netlist with one scan wire cut; ``gl-bist-tap`` failed on a netlist with one SRAM data bit tied; ``gl-xcheck`` failed on a netlist with an output flop's input left open.
``shift-power`` and ``ir-combined`` failed on a limit set too low, on removed supply pins, on disconnected pads, on a missing database, on an unreadable report line, on a solver warning, and on a shift window shorter than the chains.
Up to route 12, ``ir-combined`` judged each level and the sum at 1.25 times the largest power against the level's share, which the specification sets at the functional workload's power, and the sum against the top's 1.0% instead of the 2% rail limit; and its pad test read only wires on the pad pin's own layer, so that it reported the west and east VSS pads, whose straps join the pads' TopMetal1 rail through TopVia2 arrays, as not reached.
Both are corrected: the pad test now also takes a via array whose bottom layer is the pin's layer, and on route 12's database it reads all five VSS pads as joined; with the four shapes over ``u_pad_vss_0``'s pins removed, it reads that pad as not joined and the check fails.
Without the functional power figures, the corrected judgement stops and fails.
``shift-power`` judged BIST power below functional power at each level alone, where the top's own cells draw 32.48 mW in BIST against 31.56 mW functional on route 12 (the result buffer runs March C- without a break); the specification asks it of the chip, and each grid carries the whole chip's current at the top, so the check now judges each channel and the whole chip (route 12: 129.89 mW in BIST against 139.40 mW functional) and prints the top's own cells as a note. With the top's BIST table doubled, the whole-chip rule fails (162.37 mW against 139.40 mW).

On chip route 2, ``make gl-scan`` passes 58 of 58 checks: the eight channel chains shift in 886 cycles and the eight chip chains in 2,173 or 2,174, with no unknown bit in the four-state run, and every chain's order matches its chain file.
``make check-chains`` and ``make check-bist-clock`` pass on the final netlists and databases.
``make flat-timing`` failed on chip routes 2, 4, 5, 12, 13 and 14 (tables in their records) and passes on route 15 (its record). On routes 5 and 12 to 15, ``make gl-scan`` again passes 58 of 58 checks (routes 12 to 15: chip chains of 2,200 or 2,201 flops; routes 13 to 15 with lockup latches at the link clocks), and on routes 12 to 15 ``make gl-bist-tap`` passes 5 of 5.

Coverage
--------

Coverage is judged by the sign-off command's coverage check, which CI runs at both levels (``signoff run --only ...,coverage``).
All bench runs together must reach 90% of the RTL's lines and of its branches (both arms of each ``if`` and ``?:``, each ``case`` item), with the instances of a module counted once.
No point is excluded: the check leaves out the six points of the constant function ``default_lengths`` in ``tia_channel`` by itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - tia_channel
     - 1,143 of 1,154 (99.0%)
     - 494 of 505 (97.8%)
   * - tia_chip
     - 1,825 of 1,845 (98.9%)
     - 861 of 899 (95.8%)

These figures come from ``signoff run --only coverage`` at each level with the twelve runs listed above.
The chip level counts the channel RTL too, since the channel is simulated as RTL there.

The points that no run reaches, by cause:

* Scan test mode. With ``test_mode`` high the reset synchronizers and the crossing resets take the ``rst_n`` pad, and the chains drive ``hl_out_data`` (``tia_reset_sync`` and three assignments in ``tia_shared``). The bench keeps ``test_mode`` low.
* Counters at their top. ``REFUSED_COUNT``, ``BAD_PACKETS``, ``RECORDS_DROPPED`` (also its sum with the records that BIST clears) and ``PACKET_ABORTS`` never reach 0xFFFF, and the TDEV term count never reaches 2^32 - 1.
* Arithmetic limits. The period Pf is never clamped at 0 or at 2^40 - 1, and the mean never saturates (it cannot, see the survivors below).
* A record that closes while the record bank still drains. No chip run closes records faster than the bank drains. Only the channel bench (``make bench-intervals``) reaches it, and the sign-off coverage does not include that bench.
* A mismatch in the result buffer's BIST, because ``bistfail`` injects its faults into channel SRAMs only.
* A host table access that is refused as busy while it waits for its SRAM slot, the ``default`` of the channel BIST state machine and the ``default`` of the register write decode.

The ``tap`` and ``config`` runs were extended for this measurement.
``tap`` now loads instructions and reads IDCODE through Pause-IR and Pause-DR, and leaves Capture-IR and Capture-DR with ``tms`` high.
``config`` now sends a request of 23 bytes, which overflows the receive buffer and must count as one bad packet with no effect, and it checks that a refused shared write is the first address that ``REFUSED_ADDR`` keeps.
Before these additions tia_chip stood at 665 of 674 lines and 367 of 394 branches (93.1%).

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic, and runs the bench on each.
Survivors get better tests; the design and the draw are not changed to remove one.
With the tests that the first survivors called for (long interval lengths, cross reads of the 64-bit tables, saturating values, loss of lock, background table reads during traffic, calibration bit toggles, a BIST fault that only the descending elements find), the draw of the current RTL gives:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - tia_channel
     - 27 of 30
     - 19 of 20
   * - tia_chip
     - 28 of 30
     - 17 of 20

After the channel's long arithmetic was pipelined (see the run record on pipelining), the channel's draw gave 26 of 30 and 18 of 20.
Two of its survivors were new.
One is the all-ones constant that a saturated TDEV sum feeds back into its next add (bit 51 inverted).
The saturating case of the ``overflow`` run does not catch it, because its terms stay at their top and the sum saturates again at once.
The other is bit 16 of ``CAL_COUNT`` at the end of a conversion, which needs a calibration of at least 65,536 hits.

The ``totals`` run was written for both.
Its TDEV case saturates the sums of m = 1 and m = 8 and then gives them terms below 2^51 before the record closes, and it compares every sum and term count with the arithmetic of the plan (section TDEV).
Its calibration collects 65,536 hits and reads ``CAL_COUNT`` back after the conversion.
Each mutant was applied by hand to a copy of the RTL outside the repository, and the run failed on it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - What the ``totals`` run reported
   * - TDEV sum, bit 51 of the all-ones constant
     - ``sum_over_q ? 64'hFFF7_FFFF_FFFF_FFFF : sum_q`` in ``sum_words`` of ``tia_tdev``
     - intervals 0 and 3: sums 0xfff8000000001327 and 0xfff800003cc92670, expected 0xffffffffffffffff
   * - ``CAL_COUNT`` bit 16
     - ``cal_count[16] <= 1'b0`` in every conversion step of ``tia_calibration``
     - ``CAL_COUNT`` after the conversion 0x00000000, expected 0x00010000

The same run passes on the unchanged RTL.
The sums of its TDEV case were also compared once with those of the reference model fed the same events, and they agree.
The channel's sign-off on route 2, with ``totals`` in the bench, drew 27 of 30 and 19 of 20 caught (three more in each set proved equivalent). The chip's sign-off on route 4 caught 28 of 30 mutants over all modules and 17 of 21 in control logic, where one more proved equivalent; its five survivors are among those listed below.

The survivors that no test supported by the specification can reach:

* ``u_mtie.pipe_valid`` and ``u_square.valid_q`` without reset: both are fed only by registers held at 0 in reset, and a reset of five core edges flushes them.
* ``cal_pending`` inverted: the mode is then loaded from ``CTRL[1]`` at extra null frames, where it already holds that value, except in the one cycle in which a change meets the start of a null frame, while events are held off.
* the saturation of the mean: each step lies between the old mean and the new sample, so the 48-bit sum cannot overflow and the logic never acts.
* ``period_load`` stuck: the extra load at event 0 is overwritten at event 1, before any use.
* ``length_q[5]`` stuck at 1: bit 5 of the record length is 1 for every N from 6 to 10.
* ``bist_done`` early and the March drain counter: the run ends a few cycles early or late, with the same pass bits.
* ``control_write`` inverted: ``ev_ready`` can then be high in the cycle of ``cfg_ack``, which the chip's pins cannot observe with a defined outcome.

Findings
--------

* The ``config`` run failed on the RTL as Yosys reads it while it passed in Verilator: a variable part-select write stored 0 into the last interval length. The write now uses constant indices, which both read alike.
* Registers behind a clock gate kept their power-up value in simulation until the gate first opened, so the first record from a random start was wrong. Every channel clock gate now opens during reset.

Known weaknesses
----------------

* Verilator is a two-state simulator, so the sign-off bench sees no X; only the Icarus reset check does.
* A zero-delay simulation cannot show a partial asynchronous clear inside a crossing FIFO (design review case S1); the structure rests on the crossings check, which runs with the routed netlist.
* The catch of a scheduler mutant depends on a background calibration read being granted at one frame phase, which about 28 reads of the ``calib`` run happen to hit; the outcome is deterministic but not guaranteed by construction.
* The timed BIST fault of ``bistfail`` relies on a window of about a thousand cycles around its arm time.
* The channel bench does not read tables while the edge pipeline runs, and runs N = 7 to 9 only through the top-level build at N = 6.
* The four-state check of the final netlist (``make gl-xcheck``) fails on its register probes: in both channels ``u_tdev.scaled_q``, ``difference_q``, ``square_operand`` and ``u_mtie.extreme_min``, ``extreme_max``, ``range_q`` are unknown after reset, because they load every cycle from SRAM read registers, which have no reset, and the kit's model reads an unwritten entry as X. No control output is unknown. The RTL check does not list these registers, and the netlist check keeps them until the specification says whether such data registers may hold unknown values before their first valid record.
* The shift runs of ``make gl-scan`` shift only; no capture cycle is simulated, and the channel alone runs only in two-state Verilator.
* The channel's timing views leave clock-gating checks out of an input's setup arc (OpenSTA's ``write_timing_model``): the path from ``rst_n`` to the record bank's clock gate asks for 3.34 ns between ``rst_n`` and the clock pin in the view's own session, and the slow view gives 3.133 ns. The chip's sign-off, which times the channel on its view, therefore cannot see a late release of the reset at those gates; flat timing of both levels can. On chip route 14 it read -0.193 ns in u_ch0 and -0.053 ns in u_ch1 there (route 13: -0.611 and -0.439 ns, of which about 0.15 ns came from views written from the nominal extraction and 0.33 ns from the kit's later Liberty revision). Route 15 gives the channels a reset register of their own beside their reset pins (plan, Resets), and its flat timing passes in every mode and corner (setup +0.129 ns, hold +0.027 ns). No view is post-processed, so a later change that lengthens the path into a channel's clock-gate enable shows only in flat timing.
* The shared read mux of the command unit and the read mux of ``u_event_fifo1`` were placed on both sides of u_ch1 by global placement, which is not timing driven; routes 8 to 12 moved the worst of them between -0.30 and -1.04 ns with no change to that logic. Route 13 keeps each such cone on one side (``settle_cones``), and both read paths meet; wider uses of the rule, and moving whole modules into the spine, left global routing with overflow in the strip above the result buffer (route 13 record).
* Placing the core reset synchronizer between the two channels' reset pins overflowed global routing by 8 edges on route 13's trial; the synchronizer stays where placement puts it, and since route 15 the channels take their reset from a register of their own beside their pins.
* The response queue's assertion that no pop comes without a held response skips the first two link edges: gate-level runs of the chip RTL from random register values hold the registered pop high before the reset reaches it.
* The sign-off crossing entry for the boundary-scan register names the core registers that the placement-ordered chains put ahead of a boundary-scan cell; those names change with the stitch, as they did from route 3 to route 4 and from route 14 to route 15. On route 15 the synthesis also no longer merges the top bit of ``u_event_fifo0``'s drop count with its Gray copy, so that name left the synchroniser entry.
