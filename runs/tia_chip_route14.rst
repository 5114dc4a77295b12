tia_chip route 14: channel views at corner RC, ECO on the routed database
=========================================================================

This run took channel route 3's layout with its timing views written again (``make channel-abstract``, now with the
wire capacitance scaled to each view's corner) and the chip flow of commit 9702bb3 from synthesis to the filled and
sealed GDS, in a checkout of its own (``make chip-route THREADS=8``, then ``make chip-eco-parasitics``, then ``make
chip-finish CHIP_FINISH_FROM=route_eco THREADS=8``; RTL unchanged since route 12), and ran the full sign-off with
``--record`` there (``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``) with the
pending rows for slack and hold dropped. The channel's sign-off report is the one written for route 12 from the same
RTL, bench and channel build: every input that it records has the same content in this checkout (the views are not
among them), so it was not run again.

Changes against route 13
------------------------

* Channel views: each corner's view reads the partition's extraction with its capacitance scaled to the corner
  (1.12 slow, 0.88 fast), as the sign-off's parasitics carry it; ``rst_n``'s setup arc at the slow corner went from
  2.983 to 3.133 ns.
* ECO on the routed database (``flow/tia_chip/eco_setup.tcl``, ``flow/tia_chip/eco_route.tcl``): larger gates on the
  setup misses in func and capture mode at the slow corner, the drivers of slew and capacitance misses two sizes up,
  delay cells on capture-mode hold paths below 0.06 ns at the fast corner, and the touched nets routed again, all
  from the sign-off's parasitics of the routed database.
* Flat timing reads the flow's standard-cell Liberty, as the flow and the sign-off do (see the verification notes).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - route 13 with the ECO (sign-off's parasitics of route 13; hold margin 0.03 ns, no electrical step)
     - sessions: func -0.352 -> +0.101 ns, capture -0.625 -> +0.111 ns, 28 gates resized, 45 delay cells in two
       rounds, 0 router markers. Full sign-off with ``--record``: SIGNOFF OPEN, 29 passed, open only the routing
       tool row; setup +0.101 ns, hold +0.034 ns. Flat timing (flow's Liberty): the reset into the record banks'
       clock-gate enables -0.340 ns in u_ch1 and -0.168 ns in u_ch0, everything else met (hold +0.027 ns). This
       run's views were written from the nominal extraction, so it was followed by route 14.
   * - the first ECO on route 14 (hold margin 0.03 ns, no electrical step)
     - sessions: func -0.619 -> +0.105 ns, capture -1.005 -> +0.105 ns, 41 gates resized, 33 delay cells, 0 router
       markers. Sign-off, stopped after the timing checks: setup met; hold -0.006 ns on two paths into
       ``u_event_fifo1``'s ``ev_data[3]`` in shift and capture at the fast corner; electrical failed on two nets
       that detailed routing had taken on detours above the result buffer's pins (``A_DIN[6]`` of the result
       buffer at 1.258 ns against 0.595 ns, driven by an ``sg13g2_buf_2``; the input of ``wire3709`` at 2.742 ns
       against 2.507 ns, driven by an ``sg13g2_a21oi_1`` into 215 fF). Both nets were over in the routed database
       already. The ECO's margin went to 0.06 ns and its func session got the electrical step.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - global placement
     - 18 cones settled on one side (2 registers and 45 gates moved)
   * - placement and repair
     - 66 gates copied to the far side of u_ch1, 6 cones settled again (55 gates); 461 chains of 1,397
       ``sg13g2_buf_8``
   * - global route
     - no overflow (12.1% of the resources); -0.39 ns before repair, -0.12 ns after (TNS -0.19 ns), hold +0.11 ns
   * - detailed route
     - antenna nets 23 after the first route, then 1, 1 and 0 over three repair rounds; 0 router markers
   * - sign-off slack of the routed database (``make chip-eco-parasitics``)
     - setup -0.619 ns in func and bist (``u_ch1``'s ``res_valid`` into ``u_result_input1``'s ``res_ready``, 9
       endpoints), -1.005 ns in capture (``u_deserializer``'s ``event_data_q[47]`` into ``u_event_fifo1``'s
       ``storage_q[13][40]``, 11 endpoints); hold -0.067 ns at the fast corner in shift and capture
       (``u_event_fifo1``'s storage into ``ev_data``, 4 endpoints); route 13 on the nominal views read -0.352 and
       -0.625 ns
   * - ECO
     - func -0.619 -> +0.105 ns (23 gates, 2 of them drivers of slew misses), capture -1.005 -> +0.105 ns (20
       gates); 65 hold paths below 0.06 ns with 39 first loads, then one more: 40 delay cells, hold +0.061 ns before
       routing (new nets without parasitics); 203 s, 0 router markers
   * - finish
     - 698 s

Sign-off
--------

The full run took about 48 minutes::

   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults,
   record

* slack: met in every mode and corner. Setup +0.045 ns in func and bist at the slow corner (``u_core_reset_sync``
  into ``u_ch0``'s ``rst_n``, read on the channel's view), +0.083 ns in capture (``u_result_packer``'s
  ``last_channel_q`` into ``u_result_input0``'s ``head_q[12]``); hold +0.015 ns at the fast corner in shift and
  capture (``u_event_fifo1``'s ``storage_q[12][3]`` into ``ev_data[3]``), +0.059 ns in func and bist; host link
  outputs: setup +0.699 ns at the slow corner (``hl_out_data[7]``), hold +6.59 ns slow and +7.43 ns fast. The
  ECO's own timing read +0.105 ns of setup and +0.061 ns of hold before routing; the routing took about 0.06 ns of
  setup and 0.045 ns of hold.
* electrical 37 of 37 (the two detoured nets now meet their limits), clocks 41 of 41, corners, parasitics, sdc,
  constrained, exceptions pass.
* routing: the tool row (bond terminals on TopMetal2), tried again with signoff 1.6d, with the same result.
* drc: no marker in the main and density decks (950 markers inside black boxes, where a bond pad meets its I/O cell,
  not counted by the check); LVS clean; antenna met; crossings 17 of 17; levels: the channel's report, whose inputs
  are unchanged, passes.
* IR 0.78% on VDD and 0.82% on VSS with 142.7 mW; power, equivalence, RTL, gate-level simulation, bench pass.
* coverage 99.31% of lines and 97.93% of branches; mutants 28 of 30 caught, control 17 of 20 (the same survivors
  as route 13).

``record`` wrote the chip's figures to ``runs/signoff.csv`` (setup +0.045 ns, hold +0.015 ns, power 142.71 mW).

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and sign-off netlists and parasitics, in the same checkout
(``make flat-timing THREADS=2 FLAT_JOBS=3`` while the sign-off ran, then ``make check-chains check-bist-clock``,
``make check-chip``, ``make gl-scan gl-bist-tap THREADS=4``, ``make shift-power``, ``make ir-combined``;
``gl-xcheck`` was not run, its register probes fail as listed in the verification notes):

* ``check-chains``: pass; eight chains of 2,200 or 2,201 flops (0.05% apart); ``check-bist-clock``: pass on all nine
  SRAMs.
* ``check-chip``: 44 of 45 pass; it fails the starting utilization, 53.7% with the scan flops against 52% (the
  pending row).
* ``flat-timing``: fails. Slack in ns:

  ======== ================ ========== ======== ========= ========
  mode     corner           setup WNS  failing  hold WNS  failing
  ======== ================ ========== ======== ========= ========
  func     slow             -0.193     2        +0.127    0
  func     typical          +1.345     0        +0.084    0
  func     fast             +1.867     0        +0.027    0
  shift    slow             +0.547     0        +0.153    0
  shift    typical          +3.584     0        +0.084    0
  shift    fast             +5.164     0        +0.015    0
  capture  slow             +0.083     0        +0.087    0
  capture  typical          +1.517     0        +0.084    0
  capture  fast             +2.311     0        +0.015    0
  bist     slow             -0.193     2        +0.127    0
  bist     typical          +1.345     0        +0.084    0
  bist     fast             +1.867     0        +0.027    0
  ======== ================ ========== ======== ========= ========

  The two misses are the release of the core reset into the record banks' clock-gate enables, ``u_bank.u_gate`` in
  u_ch0 (-0.193 ns) and u_ch1 (-0.053 ns), which the sign-off reads at +0.045 ns on ``u_ch0``'s ``rst_n``. The
  view's setup arc for ``rst_n`` leaves the clock-gating checks out (``write_timing_model``): in the view's own
  session that path asks for 3.34 ns between ``rst_n`` and the clock pin, and the view gives 3.133 ns. The corner
  scaling of the views closed 0.15 ns of the gap (route 13 with its ECO: -0.340 and -0.168 ns). Inside each channel
  the calibration path reads +0.143 ns, as in the channel's sign-off.
* ``gl-scan``: 58 of 58 pass; ``gl-bist-tap``: 5 of 5 pass.
* ``shift-power``: pass. Whole chip 139.71 mW functional, 81.76 mW in shift, 130.05 mW in BIST; each channel
  53.92, 32.63 and 48.70 mW; the top's own cells 31.88, 16.45 and 32.65 mW (printed as a note, judged with the
  channels).
* ``ir-combined``: pass. Both levels added at 1.25 times the larger of functional, shift and BIST power: at most
  1.065% on VDD and 1.250% on VSS against 2%; the top alone 1.065% and 1.250% against its share of 1.26%, each
  channel alone 0.125% and 0.116% against 0.75%.

Open after this run
-------------------

* The core reset into the channels' clock-gate enables (flat timing above). The top delivers ``rst_n`` about
  0.2 ns after the channel's budget (30% of the period after the mean clock arrival) through the repeater chain from
  the synchronizer in the south band around u_ch1, and every gate on that chain is already at its largest size after
  the ECO. Ways not yet tried: a register of its own for the channels' reset in the spine beside their ``rst_n``
  pins, releasing them one core cycle after the top (an RTL change that this finding would justify, with the test
  bypass that the synchronizer has); a stronger reset tree in the channel (its first buffer drives 217 fF at
  0.64 ns) with a larger reset budget, which means the channel again; and a view step that adds the clock-gating
  checks to each input's setup arc, so that the chip's sign-off reads the miss itself.
* The routing-layer tool row and the planned-cells, instances, utilization and power-grid rows of the pending list.
