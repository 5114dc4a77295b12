tia_chip route 17: a one-row halo at the macros
================================================

This run laid the chip again from the macro placement with route 16's flow and one change, on channel route 4's
views (``make chip-finish CHIP_FINISH_FROM=route THREADS=8``, ``make chip-eco-parasitics``, ``make chip-finish
CHIP_FINISH_FROM=route_eco THREADS=8``), and ran the full sign-off with ``--record`` alone, after the channel's PASS
(``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``). Synthesis, floorplan and scan
replacement are route 16's.

Change against route 16
-----------------------

Route 16's sign-off read 1.76% of static drop on VDD on one rail, the south band's top rail under u_ch1, which the
core's TopMetal1 straps do not reach (route 16 record). The rows now keep a halo of one row above and below each
macro (``cut_rows -halo_width_y 4.0``), so no cell sits on such a rail. The crossing entry of the boundary-scan
register takes the four chain-end registers of this stitch (``u_bist_control``'s ``ch0_result_q[0]``,
``u_response_queue``'s ``entry_q[1][31]``, ``u_result_input0``'s ``entry_q[1][5]`` and ``entry_q[3][5]``), read
from the chain file before the sign-off ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - power grid
     - pdngen passes, with the one PDN-0110 warning at the result buffer's halo; placed IR estimate 0.700% on VDD
       and 0.833% on VSS
   * - placement
     - ``make check-chip``: starting utilization 52.3%, all 45 checks pass; 12 cones settled on one side, then 4;
       61 gates copied to the far side of u_ch1; 433 chains of 1,314 ``sg13g2_buf_8``; setup +0.06 ns (func),
       +0.11 ns (capture)
   * - global route
     - no overflow (10.46% of the resources), Metal5 5.09% used; after repair setup -0.01 ns, hold +0.06 ns
   * - detailed route
     - 457 s; 22 antenna nets after the first route, then 0; 0 router markers
   * - sign-off slack of the routed database
     - setup -0.090 ns in func and bist (``u_event_fifo1``'s ``read_binary_q[0]`` into ``ev_data[35]``, one
       endpoint), -0.361 ns in capture (``u_transmitter``'s ``index_q[1]`` into ``offer_data_q[7]``, 8 endpoints);
       hold +0.047 ns
   * - ECO
     - func -0.090 -> +0.091 ns (10 gates), capture -0.361 -> +0.105 ns (5 gates); capture-mode hold paths below
       0.06 ns at the fast corner: 51 in round 1 (36 first loads), 1 in round 2: 37 delay cells, hold +0.060 ns
       before routing; 0 router markers

Sign-off
--------

A run of the crossings check alone on the finished database passed 17 of 17 before the full run. The full run, alone,
with ``--record``, took 47 minutes, DRC the most of it::

   SIGNOFF FAIL tia_chip (not signed off): 27 passed; failed: slack, goals; open: routing; not applicable:
   frozen, rebuilt, faults, record

``goals`` failed only because the pending row for the die area had nothing left to hold: the goal itself passes
(10,081,895 um2, within 10.00 to 10.16 mm2), and the row is removed. ``routing`` stays open on the tool row
(the 48 signal pads' bond terminals on TopMetal2). ``slack`` misses two items after the ECO::

   fail setup/func/slow_1p08V_125C: -0.026525 ns (at least 0), scan_lockup_6_1/Q to u_shared/u_transmitter/hl_out_data_q[1]$_DFF_PN0_/SCD; 1 of 7300 endpoints miss
   fail hold/capture/slow_1p08V_125C: -0.049249 ns (at least 0), hl_out_ready to u_shared/u_transmitter/stalled_q[8]$_DFFE_PN0P_/D; 4 of 7298 endpoints miss

The setup miss (func and bist) is the scan hop from a lockup latch on hl_gclk through a chain of four buffers
(``wire5601``, ``detour_1299`` to ``detour_1301``, already ``sg13g2_buf_8`` and ``sg13g2_buf_16``) into
``u_transmitter``'s ``hl_out_data_q[1]`` on hl_ogclk; the latch's own output takes 0.483 ns into 27.5 fF. Before the ECO
the same path read +0.027 ns, inside the func session's 0.1 ns margin, but the session sized nothing on it; after the
ECO the lockup latch's hl_gclk edge arrives 0.058 ns later (9.163 against 9.105 ns), while the data path and the
capture clock are unchanged. ``wire5601`` (``sg13g2_buf_8`` into 126 fF, 0.238 ns) is the one driver on the path
with a larger size left. The hold
miss is at the slow corner in capture mode, on ``hl_out_ready`` into four of ``u_transmitter``'s ``stalled_q``
registers on the south zone of the hl_gclk tree (clock at 4.38 ns, data at 4.14 ns). The ECO looks for capture-mode
hold only at the fast corner, where these paths meet (+0.042 ns is the fast corner's worst); the capture session's
sizes on ``u_transmitter`` sped the path up. Flat timing of both final netlists finds the same two misses and
nothing else (``make flat-timing``: 3 findings in 12 sessions).

Planned fix, not run: find why the func session's sizing leaves ``wire5601`` as it is and why the ECO moves the
latch's clock edge, judge func setup again after the hold session's delay cells, and let the hold session also read
the slow corner's capture-mode hold on the link inputs and put a delay cell before each such register.

Everything else passed:

* slack elsewhere: hold +0.110 ns slow, +0.042 ns fast (``u_result_reader``); capture setup +0.003 ns
  (``u_event_fifo1``'s ``read_binary_q[2]`` into ``ev_data[16]``); host link outputs setup +0.466 ns slow, hold
  +6.35 ns slow and +7.35 ns fast;
* IR 0.651% on VDD and 0.707% on VSS (limit 1%; route 16: 1.76% on VDD); power 142.83 mW with each channel at
  53.94 mW; DRC no marker outside the black boxes, 950 noted inside them (Pad.fR, Metal2 to TopMetal2; integration
  notes, Pad ring DRC); LVS 25 of 25 (118,607 instances, 27,870 nets, 52 ports); routing 0 violations, 0 opens;
  antenna met; crossings 17 of 17; electrical, clocks, equivalence, gate-level simulation, bench 17 of 17;
* coverage 99.31% of lines and 97.83% of branches; mutants 28 of 30 and 17 of 20 caught (one more proved
  equivalent), the same survivors as before (verification notes, Mutants).

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and the sign-off's netlists and parasitics (``make gl THREADS=4``, ``make
flat-timing THREADS=2 FLAT_JOBS=3``, ``make check-chains check-bist-clock check-chip check-channel``, ``make
shift-power``, ``make ir-combined``):

* ``gl``: ``gl-scan`` 58 of 58, ``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11 (every register known after an idle
  reset and after traffic, every bit of each channel's first two records known on ``hl_out_data``).
* ``flat-timing``: fails on the same two misses as the sign-off, -0.027 ns setup in func and bist and -0.049 ns hold
  in capture at the slow corner; the other nine sessions pass.
* ``check-chains``: 8 chains of 2,200 to 2,201 flops; ``check-bist-clock``: all 9 SRAMs; ``check-chip``: 45 of 45,
  starting utilization 52.3%; ``check-channel``: 35 of 35.
* ``shift-power``: pass; each channel 48.71 mW in BIST; the top's own cells 32.87 mW in BIST against 31.95 mW
  functional.
* ``ir-combined``: pass. At most 0.856% on VDD and 1.055% on VSS against 2%; the top alone 0.856% and 1.037%
  against its share of 1.26%, each channel 0.125% and 0.118% against 0.75%.
