tia_chip route 19: lockup latches beside the flops they feed, on channel route 5's views
=========================================================================================

This run laid the chip again from synthesis on channel route 5's views with the changed stitch, at 8 threads
(``make chip-eco-parasitics``, ``make chip-finish CHIP_FINISH_FROM=route_eco``), and ran the full sign-off with
``--record`` after the channel's PASS (``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip
-j 8``). Commit 69065f0.

Why
---

Route 18 met setup on the scan hop from ``scan_lockup_6_1`` into ``u_transmitter``'s ``hl_out_data_q[1]`` by
0.031 ns, and the first release attempt's layout of the same files held it at +0.013 ns in the ECO's estimate,
with no gate left to size (release record, Attempt 1). A lockup latch opens on the falling edge of the clock of the
flop before it, so its output has half a cycle less the skew between the two clocks, while its input has nearly a
whole cycle. The stitch put each latch at the location of the flop before it, so the long wire lay on the half-cycle
side.

Change against route 18
-----------------------

* The stitch (``flow/tia_chip/stitch.tcl``) puts each lockup latch at a clock change at the location of the flop
  that it feeds. After detailed placement every such latch lies 3.8 to 10 um from that flop, and 199 to 265 um
  from the one before it. The relay latches between the channels are placed as before.
* The views of channel route 5 (its ECO sized three gates for setup).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - placement
     - chains of 2,200 and 2,201 flops, three or four top lockup latches a chain, as route 18
   * - global route
     - no overflow (10.46% of the resources)
   * - detailed route
     - 519 s; 21 antenna nets after the first route, then 0; 0 router markers
   * - sign-off slack of the routed database
     - setup -0.043 ns in func and bist (``u_result_input0``'s ``head_valid`` into ``head_q[25]``), -0.497 ns in
       capture (``u_transmitter``'s ``index_q[0]`` into ``offer_data_q[0]``, 8 endpoints); hold +0.016 ns
       (fast, capture and shift)
   * - ECO
     - func -0.043 -> +0.110 ns (3 gates), capture -0.497 -> +0.110 ns (4 gates), no clock cell; capture-mode hold
       paths below 0.06 ns at the fast corner: 9, into ``u_event_fifo1``'s ``ev_data[37]``, 6 delay cells, +0.063 ns
       before routing; 0 router markers
   * - finish
     - GDS with seal ring and fill (538 s)

Sign-off
--------

The full run with ``--record`` took about 45 minutes, DRC the most of it::

   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

``routing`` stays open on the tool row only (the 48 signal pads' bond terminals on TopMetal2).

Slack passes 78 of 78 items. Worst per mode at the sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func and bist
     - +0.151 ns, ``u_event_fifo1``'s ``read_binary_q[0]`` into ``ev_data[38]``
     - +0.168 ns
     - +0.074 ns, ``u_tap``'s ``u_done_sync``
   * - capture
     - +0.151 ns, the same path
     - +0.112 ns, ``hl_out_ready`` into ``u_transmitter``'s ``stalled_q[3]``
     - +0.063 ns, ``u_event_fifo1``'s ``storage_q[6][37]`` into ``ev_data[37]``
   * - shift
     - +0.892 ns
     - +0.209 ns
     - +0.063 ns

The scan hop from ``scan_lockup_6_1`` into ``hl_out_data_q[1]`` now has +1.185 ns (route 18: +0.031 ns).

Everything else passed:

* IR 0.648% on VDD and 0.698% on VSS (limit 1%); power 143.04 mW, each channel counted at 53.94 mW;
* DRC: no marker outside the black boxes, 950 noted inside them (Pad.fR, Metal2 to TopMetal2; integration notes,
  Pad ring DRC); LVS 25 of 25; routing 0 violations; antenna met; crossings 17 of 17; electrical 37 of 37; clocks,
  equivalence, gate-level simulation, bench 17 of 17; goals (die 10,081,895 um2);
* coverage 99.31% of lines and 97.83% of branches; mutants 28 of 30 and 17 of 20 caught (one more proved
  equivalent), the same survivors as before (verification notes, Mutants).

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and the sign-off's netlists and parasitics: ``make gl`` beside the sign-off,
then ``make own-checks OWN_CHECKS="check-channel check-chip check-chip-routing check-bist-clock check-chains
flat-timing shift-power ir-combined" FLAT_JOBS=3``. All pass:

* ``gl``: ``gl-scan`` 58 of 58, ``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11.
* ``flat-timing``: 12 sessions clean; setup +0.073 ns (bist and func, inside a channel, as the channel's own
  +0.074 ns), hold +0.029 ns at the fast corner.
* ``check-chains``: 8 chains of 2,200 to 2,201 flops; ``check-bist-clock``: all 9 SRAMs; ``check-chip``: 45 of 45,
  starting utilization 52.3%; ``check-channel``: 35 of 35; ``check-chip-routing``: 27,721 routed signal nets within
  Metal5, 48 signal pins on bond terminals.
* ``shift-power``: pass; the whole chip 130.54 mW in BIST against 140.04 mW functional, the top's own cells 33.11 mW
  in BIST against 32.16 mW.
* ``ir-combined``: pass. At most 0.854% on VDD and 1.056% on VSS against 2%; the top alone 0.851% and 1.028%
  against its share of 1.26%, each channel 0.125% and 0.118% against 0.75%.
