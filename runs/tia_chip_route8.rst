tia_chip route 8: head registers in the result and response queues, two-cycle shared reads, full sign-off
=========================================================================================================

This run took channel route 3's views and the chip flow and RTL of commit c6ebb5d from synthesis to the filled and
sealed GDS (``make chip-finish THREADS=8`` in a checkout of its own), ran the timing, clock, electrical, antenna,
IR and power checks first, and then the full sign-off with ``--record``
(``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``) from that checkout with three
changes that are not in c6ebb5d: the pending rows for IR, antenna, electrical and the Metal1 density window dropped,
the slack row's text, and the boundary-scan crossing entry naming this stitch's chain ends
(``u_result_input0.entry_q[1][17]``, ``u_result_input0.entry_q[1][18]``, ``u_host_receiver.buffer_q[4][3]``).

Changes against route 6
-----------------------

RTL, each with the sign-off finding it answers in its commit:

* Result packer: a dropped record is counted one cycle after its last word (route 5: -0.70 ns into
  ``records_dropped_q``).
* Result inputs and response queue: the reader takes its word from a head register, which the queue refills when
  it is empty or popped (route 6: -1.80 ns from ``u_result_input1``'s read pointer to the result buffer's A_DIN;
  route 5 capture: -1.25 ns into the response queue's read pointer).

Constraints: hl_gclk and hl_ogclk take core_clk's 8 ns bound and no hold check against cap_clk. A first start of
this build had its stitch put a lockup latch on hl_gclk ahead of a cap_clk register, and the timer aligned the two
clocks at their 750 ns common period (-5.20 ns after the tree, which repair then chased); that start was stopped.

A build between routes 6 and 8 (route 7: the packer change alone) was stopped at detailed routing once route 8's
RTL was ready; its global route read -0.16 ns after repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 8 (slow corner)
     - Route 6
   * - placement and repair
     - 32 s; 35 cells over a partition settled, 17 moved across by the crossing rule, 63 gates copied; 390 chains of
       1,185 buffers; setup +0.06 ns
     - 155 s; 399 chains of 1,212; -0.16 ns
   * - global route
     - no overflow (11.1% of the resources); -0.30 ns before repair, +0.05 ns after, TNS 0, hold +0.02 ns
     - -1.99 ns and -1.41 ns
   * - detailed route
     - 1,105 s; antenna nets 107, 7, then 6, 1, 1 over the repair rounds, 0 at the end; 0 router markers
     - 1,123 s; 0 antenna nets
   * - finish
     - 674 s
     - 752 s

Sign-off
--------

First the six quick checks, then the full run, 2,644 s::

   SIGNOFF FAIL tia_chip (not signed off): 25 passed; failed: crossings, drc, levels; open: routing, slack

* slack, slow corner: setup -0.297 ns in func and bist (``u_event_fifo1``'s read pointer into ``ev_data``, 9
  endpoints), -1.470 ns in capture (the transmitter's pop into the response queue's head register ``available``,
  22 endpoints); recovery and removal met; hold met at every corner (+0.017 ns fast).
* electrical: every item passes (worst fanout 8); antenna: 0 nets; clocks: 41 of 41.
* IR: 0.778% on VDD and 0.821% on VSS (limit 1%), with 141.7 mW counted, the channels' 53.94 mW each included.
* drc: 863 rules and the density deck; the Metal1 800 um window of routes 4 and 5 is met. Two rule groups fail,
  both in the new supply pad straps: TV2.b (432 markers, TopVia2 spacing, where the straps' new via arrays over the
  rings overlapped pdngen's arrays of the same net, at the north VSS pad and at the others' rings) and TM1.b (2,
  a 0.48 um notch between a south VSS finger and a TopMetal1 stripe of its own net). Both are answered in
  commit 082ead7.
* crossings: the entry for the relay latches into ``u_ch1.scan_in`` matched no crossing in this build (all eight
  relay latches are on core_clk, and no path from them to u_ch1 was found as a crossing), so the check fails on the
  entry; 17 of 18 items pass. The entry is removed.
* levels: the channel's report says PASS, but it was written when ``rtl/chip/tia_command_unit.v`` held the later
  version of commit 8f3c373, so the check takes it as changed. The channel has to be signed off again from the
  chip's own checkout.
* routing: the tool row (bond terminals on TopMetal2).
* LVS: 111,381 instances, 27,410 nets and 52 ports compared, no fault; equivalence, gate-level simulation (12 runs
  on the synthesized and the final netlist), bench, coverage (99.30% lines, 97.92% branches), mutants (28 of 30;
  control 17 of 20, one proved equivalent), power and structure pass.

``record`` wrote this run's chip figures to ``runs/signoff.csv`` (setup -1.470 ns, hold +0.015 ns, power
141.65 mW, 17,594 synthesized cells).

Trials after route 8
--------------------

Each was built to the filled GDS and judged by the six quick checks only (slow corner):

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - route 9 (commit 8f3c373)
     - the command unit registers copies of its status inputs every cycle
     - func -0.752 ns (the command address into ``shared_data_q``: the copies and the mux were placed in the south
       band, across u_ch1 from both ends), capture -1.448 ns; one chain net over the antenna ratio (280) after five
       rounds
   * - route 10 (commit 1344b08)
     - the transmitter pops the queue from a register; gate copies take their inputs from earlier copies
     - capture's own miss is gone; func, capture and bist -1.044 ns, all on ``u_event_fifo1``'s read path; one
       antenna net
   * - route 11
     - the command unit's registers moved into the spine before the stitch; a diode at each repeater's input
     - global routing did not converge (3,171 overflow with the diodes, overflow left after 50 iterations without
       them); both changes were taken out again
