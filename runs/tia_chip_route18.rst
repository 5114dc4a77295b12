tia_chip route 18: route 17's layout with an ECO that leaves the clock trees alone
================================================================================

This run took route 17's layout as it was and ran the chip ECO again with one change, on channel route 4's views,
and ran the full sign-off with ``--record`` alone (``signoff run signoff/tia_chip.toml --record --out
build/signoff/tia_chip -j 8``). The flow stages up to detailed routing ran again from synthesis on route 17's files
at 8 threads (``make chip-eco-parasitics THREADS=8``) and gave a routed database identical to route 17's, byte for
byte (same MD5), so the ECO read route 17's slack-run parasitics (``make chip-finish CHIP_FINISH_FROM=route_eco
THREADS=8``). Commit 8e8ace0.

Cause of route 17's two misses
------------------------------

Route 17's sign-off missed setup by 0.027 ns on the scan hop ``scan_lockup_6_1`` into ``u_transmitter``'s
``hl_out_data_q[1]`` and hold by 0.049 ns at the slow corner in capture mode on ``hl_out_ready`` into four
``stalled_q`` registers. Both paths met before the ECO (+0.027 and +0.047 ns). Both endpoints' clocks come through
the hl_gclk tree, and its arrival had moved 0.06 to 0.10 ns later.

Route 17's func-mode setup session (``flow/tia_chip/eco_setup.tcl``) had resized seven cells of the clock network:
``max_length8523`` and ``wire8522`` (the hl_gclk spine's first buffers after the divider's gate), ``wire8484`` on
core_clk, and four of the spine's delay buffers (``clkbuf_zone_u_shared_hl_gclk_spine_delay_0``, ``_1``, ``_4``,
``_5``). The worst-path sizing step (``eco_size_worst_paths`` in ``flow/tia_chip/eco_common.tcl``) walks the
worst path's pins from the endpoint back and was meant to stop at the startpoint register. It skipped a gate
without a larger size before it reached that test, so at the lockup latch (``sg13g2_dllrq_1``, no larger size)
it walked on into the launch clock's tree and kept each size that raised the endpoint's estimated slack. At the
sign-off the larger input pins loaded ``clock_detour_5`` (303 to 375 fF) and the divider's gate (77 to 89 fF):
``u_hl_gate_clock_buffer`` took 0.026 ns more and the gate 0.057 ns more. Behind the gate, the spine (through the
larger ``max_length8523``, whose own delay fell) reached the lockup latch 0.058 ns later, and the south zone
(through ``clock_detour_0``) reached ``stalled_q[8]`` 0.096 ns later. Route 17's record had guessed otherwise: it blamed the capture session's sizes and the margin.

Change against route 17
-----------------------

* The worst-path walk stops at the startpoint whether or not the startpoint can be sized, and stops at any cell
  that drives a clock net (sigType CLOCK, as the tree builder leaves them).
* An endpoint that no gate improves by a picosecond is set aside, and the walk goes on with the next worst one below
  the margin. Route 17's walk ended at the first such endpoint.
* The slew and capacitance sizing leaves clock drivers out, and the setup session stops with an error if any
  resized cell drives a clock net.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - synthesis to detailed route
     - as route 17, routed database identical (MD5 59a111c9...)
   * - ECO, func session
     - -0.090 -> +0.027 ns; ``hl_out_data_q[1]``'s scan hop set aside at +0.027 ns (no gate on its data path helps);
       5 gates resized (``wire6106``, ``fanout6375``, ``fanout6382``, ``fanout6421``, ``wire6806``), no clock cell
   * - ECO, capture session
     - -0.361 -> +0.111 ns; 4 gates resized (``_23024_``, ``_23076__spine``, ``detour_1287``, ``wire5090``)
   * - ECO, hold and routing
     - capture-mode hold paths below 0.06 ns at the fast corner: 1 (route 17: 51, made by its clock sizes); 1 delay
       cell, +0.071 ns before routing; 0 router markers
   * - finish
     - GDS with seal ring and fill, 527 s for the fill

Sign-off
--------

The full run, alone, with ``--record``, took 47 minutes, DRC the most of it::

   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

``routing`` stays open on the tool row only (the 48 signal pads' bond terminals on TopMetal2, tried again with
signoff 1.6d in this run). Slack passes 78 of 78 items. Worst per mode at the sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.031 ns, ``scan_lockup_6_1`` to ``hl_out_data_q[1]`` (scan hop, hl_gclk to hl_ogclk)
     - +0.118 ns
     - +0.071 ns, ``u_result_reader``'s ``header_count_q[2]``
   * - bist
     - +0.031 ns, the same path
     - +0.118 ns
     - +0.071 ns
   * - capture
     - +0.095 ns, ``u_event_fifo1``'s ``read_binary_q[2]`` to ``ev_data[35]``
     - +0.047 ns, ``hl_out_ready`` to ``u_transmitter``'s ``stalled_q[8]``
     - +0.071 ns
   * - shift
     - +0.856 ns
     - +0.136 ns
     - +0.071 ns

The scan hop keeps only 0.031 ns: the lockup latch's own output takes 0.48 ns into 27.5 fF and no gate on the path
has a helpful larger size. Placing the latch next to its capture flop would buy more; that change of the stitch is
not made here.

Everything else passed:

* IR 0.651% on VDD and 0.706% on VSS (limit 1%); power 142.79 mW, each channel counted at 53.94 mW;
* DRC: no marker outside the black boxes, 950 noted inside them (Pad.fR, Metal2 to TopMetal2; integration notes,
  Pad ring DRC); LVS 25 of 25; routing 0 violations, 0 opens; antenna met; crossings 17 of 17; electrical 37 of 37;
  clocks, equivalence, gate-level simulation, bench 17 of 17; goals 5 of 5 (die 10,081,895 um2);
* coverage 99.31% of lines and 97.83% of branches; mutants 28 of 30 and 17 of 20 caught (one more proved
  equivalent), the same survivors as before (verification notes, Mutants).

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and the sign-off's netlists and parasitics (``make gl``, ``make check-chains
check-bist-clock``, ``make check-chip THREADS=8``, ``make check-channel THREADS=8``, ``make check-chip-routing``,
``make flat-timing THREADS=2 FLAT_JOBS=3``, ``make shift-power``, ``make ir-combined``); all pass:

* ``gl``: ``gl-scan`` 58 of 58, ``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11.
* ``flat-timing``: 12 sessions clean; setup +0.031 ns (func and bist, the same scan hop), hold +0.028 ns at the
  fast corner (inside a channel; the channel's own sign-off reads +0.022 ns).
* ``check-chains``: 8 chains of 2,200 to 2,201 flops; ``check-bist-clock``: all 9 SRAMs; ``check-chip``: 45 of 45,
  starting utilization 52.3%; ``check-channel``: 35 of 35; ``check-chip-routing``: 27,683 routed signal nets within
  Metal5, 48 signal pins on bond terminals.
* ``shift-power``: pass; each channel 32.7 mW in shift and 48.71 mW in BIST, the top's own cells 17.53 mW in shift.
* ``ir-combined``: pass. At most 0.856% on VDD and 1.055% on VSS against 2%; the top alone 0.856% and 1.037%
  against its share of 1.26%, each channel 0.125% and 0.118% against 0.75%.
