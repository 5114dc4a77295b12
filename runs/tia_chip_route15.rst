tia_chip route 15: the channels' reset from a register beside their pins
========================================================================

This run took channel route 3's layout with route 14's views and the chip flow and RTL of this commit from synthesis
to the filled and sealed GDS, in a checkout of its own (``make chip-route THREADS=8``, ``make chip-eco-parasitics``,
``make chip-finish CHIP_FINISH_FROM=route_eco THREADS=8``), and ran the full sign-off with ``--record`` there
(``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``). The channel's RTL, bench and
build are unchanged, so its sign-off report stands.

Finding and change
------------------

Route 14's flat timing missed setup on the release of the core reset into the record banks' clock-gate enables
inside the channels (-0.193 ns in u_ch0, -0.053 ns in u_ch1): the release left the synchronizer in the south band
and reached the channels' reset pins through the repeater chain around u_ch1 about 0.2 ns after the channel's reset
budget, and the chip's sign-off could not see it on the channel's view. Every gate of that chain was already at its
largest size after the ECO.

* RTL (``rtl/chip/tia_shared.v``, ``rtl/chip/tia_chip.v``): the channels take their reset from ``channel_reset_q``, a
  register in core_clk that asserts with the synchronizer's output and releases one core cycle after it; in test
  mode the ``rst_n`` pad passes straight through. The change names this finding. Sign-off's bench passed all 17
  items on the changed RTL before the layout ran.
* Global placement puts the register beside u_ch1's reset pin, 265 um from u_ch0's (``(1585.4, 1606.5)`` um, pins
  at y = 1590.7 and 1856.0 um).
* Metal5 keeps 0.05 of its tracks at global routing, in place of 0.15: the first global route of this RTL, with a
  synthesis of 16,119 cells in place of 16,064, left seven edges over on Metal5 and two on Metal3, all in the strip
  above the result buffer's pins, while Metal5 carried 7% of its tracks over the whole core. On that placement,
  Metal5 at 0.05 routed with no overflow, as did Metal5 at 0.05 with Metal3 at 0.40, and Metal4 and Metal5 at 0.05;
  the flow takes the least change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - synthesis
     - 16,119 cells without buffers and ties (route 14: 16,064), 3,552 flops and latches; core side unchanged at
       2,358.72 um (52.4%)
   * - global placement and placement
     - 22 cones settled on one side (6 registers and 44 gates moved), then 8 again (42 gates); 64 gates copied to the
       far side of u_ch1; 428 chains of 1,302 ``sg13g2_buf_8``
   * - global route
     - no overflow (10.9% of the resources); -0.41 ns before repair, -0.15 ns after (TNS -0.15 ns), hold +0.08 ns
   * - detailed route
     - 836 s; antenna nets 19 after the first route, then 1 and 0; 0 router markers
   * - sign-off slack of the routed database (``make chip-eco-parasitics``)
     - setup -0.347 ns in func, capture and bist (``u_result_reader``'s ``read_request_q`` into
       ``u_result_input0``'s ``head_q[17]``, 14 endpoints in func); hold met, +0.028 ns at the fast corner
   * - ECO
     - func -0.347 -> +0.107 ns (23 gates), capture -0.102 -> +0.107 ns (3 gates); no slew or capacitance miss;
       9 capture-mode hold paths below 0.06 ns with 8 first loads, then one more: 9 delay cells, hold +0.062 ns
       before routing; 0 router markers

Sign-off
--------

The first full run of the chip, with ``--record``, ended::

   SIGNOFF FAIL tia_chip (not signed off): 28 passed; failed: levels; open: routing; not applicable: frozen,
   rebuilt, faults, record

``levels`` failed because the channel's report records the chip's RTL files among its inputs, and two of them had
changed. The channel was therefore signed again from this checkout (``signoff run signoff/tia_channel.toml --out
build/signoff/tia_channel -j 6``), and the chip's full run was repeated with ``--record`` at the same time. That was
a mistake: the channel's run emptied and rewrote the channel's sign-off folder, which the chip's run reads, and the
two runs together overloaded the machine. The repeat ended ``SIGNOFF FAIL`` with 26 passed: ``drc`` errored (KLayout
killed after two hours, one deck not finished), ``lvs`` errored, ``levels`` found no channel run that had judged the
GDS yet, and ``power`` counted the channel at 34.40 mW in place of its 53.92 mW. Its timing, crossings and other
figures equal the first run's.

The chip's run was then made alone, after the channel's, with ``--record`` (``signoff run signoff/tia_chip.toml
--out build/signoff/tia_chip -j 8 --record``), in 48 minutes, DRC taking most of it::

   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Only the tool row ``routing:top_layer`` stays open (the 48 signal pads' bond terminals on TopMetal2). ``levels``
passes, DRC has no marker outside the black boxes (950 where a bond pad meets its I/O cell, not counted), LVS passes
24 of 24, and power reads 142.25 mW with each channel at its own run's 53.92 mW. Its figures, which
``runs/signoff.csv`` now holds, equal the first run's: setup +0.129 ns, hold +0.062 ns, 33,098 timed endpoints.
This is route 15's complete chip report.

The channel's run took about 38 minutes::

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

with the figures of route 3 unchanged (setup +0.124 ns, hold +0.021 ns, 53.92 mW; its record check passes 17 of 17),
coverage 99.05% of lines and 97.82% of branches, and mutants 27 of 30 and 19 of 20 caught (three more in each set
proved equivalent), as before.

The figures below are those of the first chip run, which the run alone repeated:

* slack: met in every mode and corner. Setup +0.129 ns in func and bist at the slow corner (a scan hop from a lockup
  latch into ``u_transmitter``'s ``hl_out_data_q[0]``), +0.139 ns in capture (``u_event_fifo1``'s read pointer into
  ``ev_data[32]``); the channels' ``rst_n`` now +1.480 ns (u_ch0) and +1.849 ns (u_ch1) at the slow corner on the
  views (route 14: +0.045 ns). Hold +0.062 ns at the fast corner in shift and capture (``u_event_fifo1``'s storage
  into ``ev_data[32]``), +0.072 ns in func; capture inputs +0.081 ns at the slow corner (``cap_data[13]``); host link
  outputs: setup +1.495 ns at the slow corner (``hl_out_valid``), hold +6.44 ns slow and +7.38 ns fast.
* crossings 17 of 17 after the boundary-scan entry took this stitch's three chain-end names
  (``u_packet_parser``'s ``read_pointer_q[4]``, ``u_result_input0``'s ``entry_q[0][15]`` and ``entry_q[0][17]``)
  and the synchroniser entry dropped ``u_event_fifo0``'s ``drop_count_q[15]``, which this synthesis no longer
  merges with the Gray bit (a first run failed on both).
* routing: the tool row (bond terminals on TopMetal2), tried again with signoff 1.6d, with the same result.
* first run: drc no marker in the main and density decks; LVS clean; antenna met; electrical 37 of 37; IR, power
  (142.24 mW), equivalence, RTL, gate-level simulation, bench, coverage and mutants pass.

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and sign-off netlists and parasitics, in the same checkout, alongside the first
sign-off run (``make gl-scan gl-bist-tap THREADS=4``, ``make flat-timing THREADS=2 FLAT_JOBS=3``, ``make check-chains
check-bist-clock``, ``make check-chip``, ``make shift-power``, ``make ir-combined``; ``make xcheck-reset`` on the RTL
before; ``gl-xcheck`` was not run, its register probes fail as listed in the verification notes):

* ``flat-timing``: pass, every mode and corner. Slack in ns:

  ======== ================ ========== =========
  mode     corner           setup WNS  hold WNS
  ======== ================ ========== =========
  func     slow             +0.129     +0.081
  func     typical          +1.255     +0.084
  func     fast             +1.918     +0.027
  shift    slow             +0.886     +0.153
  shift    typical          +3.818     +0.084
  shift    fast             +5.321     +0.027
  capture  slow             +0.139     +0.153
  capture  typical          +1.626     +0.084
  capture  fast             +2.439     +0.027
  bist     slow             +0.129     +0.081
  bist     typical          +1.255     +0.084
  bist     fast             +1.918     +0.027
  ======== ================ ========== =========

  The reset into the channels' clock-gate enables is no longer among the five worst paths of any level; the
  channels' calibration path reads +0.143 ns, as in the channel's sign-off; the +0.027 ns of fast hold lies inside
  the channels, where the channel's sign-off reads +0.021 ns.
* ``check-chains``: pass (eight chains of 2,200 or 2,201 flops); ``check-bist-clock``: pass on all nine SRAMs;
  ``check-chip``: 44 of 45, failing the starting utilization (53.7% with scan flops, the pending row).
* ``gl-scan``: 58 of 58 pass; ``gl-bist-tap``: 5 of 5 pass; ``xcheck-reset``: 7 of 7 pass.
* ``shift-power``: pass. Whole chip 139.24 mW functional, 81.34 mW in shift, 129.76 mW in BIST; each channel 53.92,
  32.63 and 48.71 mW; the top's own cells 31.40, 16.04 and 32.35 mW (printed as a note).
* ``ir-combined``: pass. At most 1.065% on VDD and 1.250% on VSS against 2%; the top alone 1.065% and 1.250% against
  its share of 1.26%, each channel alone 0.125% and 0.116% against 0.75%.

Open after this run
-------------------

* The chip's sign-off alone, after the channel's, so that one complete report with ``levels`` covers route 15.
* The routing-layer tool row and the planned-cells, instances, utilization and power-grid rows of the pending list.
