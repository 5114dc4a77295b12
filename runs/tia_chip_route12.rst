tia_chip route 12: the flow of route 10 with the pad straps repaired
===================================================================

This run took channel route 3's views and the chip flow of commit 082ead7 (RTL of commit 1344b08: route 8's head
registers, the two-cycle shared reads with copies of the status inputs, the registered response pop) from
synthesis to the filled and sealed GDS (``make chip-finish THREADS=8`` in a checkout of its own). The sign-off ran
from commit 492ae73 of that checkout, whose only change to the design files is a simulation-only guard on the
response queue's pop assertion (see below), with this stitch's chain ends in the boundary-scan crossing entry
(``u_packet_parser.command_data_q[9]``, ``u_response_queue.entry_q[1][31]``, ``u_result_input0.entry_q[3][3]``)
and the pending rows for slack and antenna:

* the channel again, from the same checkout, since the chip's levels check compares the channel's report with the
  chip's files (``signoff run signoff/tia_channel.toml --out build/signoff/tia_channel -j 6``);
* the chip with ``--record`` (``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip -j 8``).

Route 12 places and routes exactly as route 10 did (same flow and thread count, 412 chains of 1,250 buffers):
only the pad straps of the power grid differ.

Changes against route 8
-----------------------

* RTL: the transmitter pops the response queue from a register; the command unit keeps copies of its status
  inputs (routes 9 and 10 in the route 8 record).
* Flow: a gate copy takes its input from the copy of its driver on the same side; the pad straps take in the
  net's own stripes within 2 um, replace pdngen's TopVia2 arrays where theirs go, and check every TopVia2 cut
  outside the core for 1.06 um (15,928 cuts in 704 arrays, none closer).
* Constraints and sign-off files: the relay-latch crossing entry is removed (it matched nothing on route 8).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - placement and repair
     - 34 s; 71 cells over a partition settled, 10 moved across by the crossing rule, 68 gates copied (3 inputs
       taken from an earlier copy); 412 chains of 1,250 buffers; setup -0.11 ns, TNS -0.43 ns
   * - global route
     - no overflow (11.3% of the resources); -0.42 ns before repair, -0.07 ns after (TNS -0.15 ns), hold -0.04 ns
   * - detailed route
     - 1,274 s; antenna nets 117 after the first route, then 13, 5, 3, 3 and 2 over five repair rounds; 0 router
       markers
   * - finish
     - 605 s

Sign-off
--------

The channel, signed again from this checkout, without ``--record`` (1,878 s)::

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

A first start of that run from the checkout of commit 082ead7 failed gatesim in all 24 runs: from seed3 the
response queue's pop assertion fired at the first link edge, where the registered pop held its random start value.
Commit 492ae73 guards the assertion in simulation only; the synthesized logic is unchanged.

The chip's first full run was stopped by the machine running out of memory after 13 of its checks (the own checks
below ran beside it); it was started again alone and took about 50 minutes::

   SIGNOFF OPEN tia_chip (not signed off): 27 passed; open: routing, antenna, slack; not applicable: frozen,
   rebuilt, faults, record

* slack, slow corner: setup -1.044 ns in func, capture and bist (``u_event_fifo1``'s read pointer through the read
  mux into ``ev_data[40]``; 33 endpoints in func, 49 in capture, TNS -10.7 ns in func); hold -0.020 ns in func,
  shift and capture (two scan paths from ``u_result_input0``'s head register into the transmitter, core_clk to
  hl_gclk), +0.014 ns at the fast corner; recovery and removal met. The capture miss of route 8 at the response
  queue is gone.
* antenna: ``detour_net_413`` and ``detour_net_812``, repeater chain nets in the side channels, Metal2 ratio 287
  against 200.
* routing: the tool row (bond terminals on TopMetal2).
* drc: 863 rules and the density deck, no marker: the pad straps' TopVia2 and TopMetal1 markers of route 8 are
  gone, and the Metal1 window stays met.
* LVS: 111,295 instances, 27,734 nets and 52 ports, no fault; levels: the channel's report, written from this
  checkout, passes; crossings 17 of 17.
* IR 0.784% on VDD and 0.832% on VSS with 142.4 mW; electrical 37 of 37; clocks, power, equivalence, RTL,
  gate-level simulation, bench pass.
* coverage 99.31% of lines and 97.93% of branches; mutants 28 of 30 caught, control 17 of 20 (one more proved
  equivalent); the three survivors (``length_q[5]`` stuck at 1, ``u_square.valid_q`` without reset, an inverted
  condition in the last step of the channel BIST's ``bist_done``) are of the kinds listed in the verification notes.

``record`` wrote the chip's figures to ``runs/signoff.csv`` (setup -1.044 ns, hold -0.020 ns, power 142.39 mW,
17,690 synthesized cells, BIST 20,693 cycles).

Own checks
----------

Run on this build's final netlists, databases and sign-off parasitics in the same checkout (``make check-chains
check-bist-clock flat-timing gl-scan gl-bist-tap shift-power ir-combined``; ``gl-xcheck`` was not run, its
register probes fail as listed in the verification notes):

* ``check-chains``: pass; eight chains of 2,200 or 2,201 flops (0.05% apart), every scan flop on a chain, lockup
  latches at each change of clock; ``check-bist-clock``: pass on all nine SRAMs.
* ``gl-scan``: 58 of 58 pass; ``gl-bist-tap``: 5 of 5 pass.
* ``flat-timing``: fails. Slack in ns:

  ======== ================ ========== ======== ========= ========
  mode     corner           setup WNS  failing  hold WNS  failing
  ======== ================ ========== ======== ========= ========
  func     slow             -1.107     48       -0.086    14
  func     typical          +1.004     0        -0.046    17
  func     fast             +1.598     0        -0.029    21
  shift    slow             +0.544     0        -0.086    14
  capture  slow             -1.148     62       -0.086    14
  bist     slow             -1.107     48       -0.086    14
  ======== ================ ========== ======== ========= ========

  The setup misses are ``u_event_fifo1``'s read into ``ev_data`` (-1.107 ns), the shared read into the command
  unit's ``shared_data_q`` (-0.834 ns) and, inside each channel with the chip's clock, the reset into the record
  bank's clock-gate enable (-0.357 and -0.349 ns) and one calibration path (-0.207 ns). The hold misses are scan
  paths from the result inputs' head registers and the result reader into the transmitter (core_clk to hl_gclk).
  ``hl_out_*`` setup is +1.598 ns at the slow corner, hold +6.44 ns slow and +7.36 ns fast.
* ``shift-power``: fails, on its BIST rule: the top's own cells draw 32.48 mW in BIST against 31.56 mW on the
  functional workload (each channel 53.92 mW functional, 32.63 mW in shift, 48.70 mW in BIST; typical corner).
* ``ir-combined``: fails. At 1.25 times the larger of functional, shift and BIST power (175.4 mW on the top's grid),
  the top drops 1.065% on VDD and 1.269% on VSS against 1%; each channel alone 0.125% and 0.116%. Route 4 read
  1.565% and 1.593%. The check also reports the west and east VSS pads as not reached by the core grid: their new
  straps join the pads' TopMetal1 rail through TopVia2 arrays, which its test, shapes on the pin's own layer, does
  not follow.

.. image:: images/tia_chip_routed.png
