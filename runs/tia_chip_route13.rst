tia_chip route 13: multiplexer cones on one side of u_ch1, lockups at the link clocks, buf_8 repeaters
=====================================================================================================

This run took channel route 3's views and the chip flow of commit 77b8e4f (RTL unchanged since route 12) from
synthesis to the filled and sealed GDS (``make chip-finish THREADS=8``, in a checkout of its own whose files differ
from 77b8e4f only in one comment of ``flow/tia_chip/global_place.tcl`` and in one procedure of
``flow/tia_chip/detours.tcl`` that nothing calls), and ran the full sign-off with
``--record`` from the main checkout (``signoff run signoff/tia_chip.toml --record --out build/signoff/tia_chip
-j 8``) with the pending rows for antenna dropped and for slack and hold rewritten. The channel's sign-off report
is the one written for route 12 from the same RTL, bench and channel build: every input that it records has the
same content in this checkout, so it was not run again.

Changes against route 12
------------------------

* ``settle_cones`` (``flow/tia_chip/detours.tcl``): after global placement, each output register of the event FIFOs
  (``ev_data``) and each shared-read register of the command unit (``shared_data_q``) moves with the gates of its
  input cone to the side of ``u_ch1`` that holds most of the cone's registers; after the crossing rule and the gate
  copies, the cone's gates alone follow their register. Route 12's read multiplexer into ``ev_data[40]`` went around
  ``u_ch1`` four times (-1.044 ns).
* Scan stitch: the outputs of the two link clock gates count as clocks of their own, so lockup latches stand where a
  chain passes between ``core_clk`` and ``hl_gclk`` or ``hl_ogclk`` (route 12: hold -0.020 ns on two such hops).
* Repeater chains of ``sg13g2_buf_8`` in place of ``sg13g2_buf_4``, still at most 450 um apart (route 12: two chain
  nets at a Metal2 antenna ratio of 287).
* Metal3 keeps 0.45 of its tracks in reserve at global routing, in place of 0.5.

Trials
------

Each trial below ran from the same synthesis and floorplan at 8 threads; none of them is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - placement regions (``dbRegion``) holding each event FIFO and the command unit during global placement
     - each region counted every placement blockage of the die as its own fixed area (utilization -31%) and the
       placer diverged (GPL-0305); with the blockages replaced by cut rows, the top level did not converge
       (overflow about 0.7 after 5,000 iterations)
   * - a repeater at the spine's west mouth for each capture register beside a partition
     - the deserializer moved to the spine, but whole bit columns of ``u_event_fifo1`` still went to the south band
       (11,000 to 28,000 um2 of its registers)
   * - every register of the event FIFOs, the deserializer, the drop-count synchronizers, the parser, the command
       unit and one result input moved into the spine with their input gates
     - 353 repeater chains, and global routing overflowed: 578 edges (chains 300 um apart), 686 (without the
       command unit), 117 and 103 (Metal3 reserve 0.4, FIFO registers padded)
   * - route 12's placement with ``sg13g2_buf_8`` chains and the link-clock lockups
     - routed with no marker and no antenna violation; sign-off slack alone: setup -0.952 ns (``u_event_fifo1``'s
       read multiplexer), hold +0.056 ns
   * - ``settle_cones`` on ``ev_data`` and ``shared_data_q`` with Metal3 at 0.5, then 0.45
     - six edges over by one track above the result buffer's pins, then no overflow; routed; sign-off slack alone:
       func -0.269 ns (``u_ch1``'s ``rst_n``), capture -1.153 ns (``u_event_fifo1``'s storage write); the command
       unit's shared read and the result inputs' head registers met
   * - the same with the result inputs' head registers and ready flags, the FIFO storage registers' input gates, or
       the core reset synchronizer placed between the channels' reset pins
     - global routing 7, 87 and 8 edges over, each in the strip between the result buffer's pins and ``u_ch1``;
       Metal3 at 0.4 with 100 congestion iterations left 3; a lower reserve for that strip alone
       (``set_global_routing_region_adjustment``) left 2,685 edges with no capacity

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner)
   * - global placement
     - 18 cones settled on one side (2 registers and 45 gates moved)
   * - placement and repair
     - 71 cells over a partition settled, 66 gates copied (3 inputs taken from an earlier copy), 6 cones settled
       again (55 gates); 461 chains of 1,397 ``sg13g2_buf_8``; setup +0.09 ns
   * - global route
     - no overflow (12.1% of the resources); -0.64 ns before repair, -0.13 ns after (TNS -0.34 ns), hold +0.11 ns
   * - detailed route
     - about 12 minutes; antenna nets 20 after the first route, then 1, 1 and 0 over three repair rounds; 0 router
       markers
   * - finish
     - 542 s

Sign-off
--------

The full run took about 45 minutes::

   SIGNOFF OPEN tia_chip (not signed off): 28 passed; open: routing, slack; not applicable: frozen, rebuilt,
   faults, record

* slack: setup -0.352 ns in func and bist at the slow corner (``u_result_packer``'s ``last_channel_q`` into
  ``u_result_input0``'s ``head_q[30]``; 6 endpoints, TNS -0.770 ns), -0.625 ns in capture (``u_deserializer``'s
  ``event_data_q[47]`` into ``u_event_fifo1``'s ``storage_q[13][40]``, through the entry's enable gate on the far
  side of ``u_ch1``; 10 endpoints, TNS -2.177 ns). Hold met in func and bist at every corner (+0.068 ns fast); in
  shift and capture -0.125 ns at the fast corner and -0.074 ns typical on six paths from ``u_event_fifo1``'s
  storage registers into its ``ev_data`` registers: the storage registers hang on the cap_clk tree, which the test
  clock mux puts on core_clk, and the cone settling now places them beside their output registers. Route 12's two
  scan-hop hold misses into the transmitter are gone (lockups stand there now), and so are its setup misses on the
  FIFO read (-1.044 ns) and the command unit's shared read.
* routing: the tool row (bond terminals on TopMetal2), tried again with signoff 1.6d.
* antenna: no violation (the buf_8 repeaters); the pending row is dropped.
* drc: no marker in the main and density decks; LVS clean; crossings 17 of 17 (the boundary-scan entry's chain ends
  are this stitch's, the same three names as route 12); levels: the channel's report, whose inputs are unchanged,
  passes.
* IR 0.78% on VDD and 0.82% on VSS with 142.7 mW; electrical 37 of 37; clocks, power, equivalence, RTL, gate-level
  simulation, bench pass.
* coverage 99.31% of lines and 97.93% of branches; mutants 28 of 30 caught, control 17 of 20 (the same three
  survivors as route 12).

``record`` wrote the chip's figures to ``runs/signoff.csv`` (setup -0.625 ns, hold -0.125 ns, power 142.72 mW).

.. image:: images/tia_chip_routed.png

Own checks
----------

Run on this build's final databases and sign-off netlists and parasitics, in the same checkout, after the sign-off
had finished (``make check-chains check-bist-clock``, ``make flat-timing THREADS=4 FLAT_JOBS=2``, ``make gl-scan
gl-bist-tap THREADS=4``, ``make shift-power``, ``make ir-combined``; ``gl-xcheck`` was not run, its register probes
fail as listed in the verification notes):

* ``check-chains``: pass; eight chains of 2,200 or 2,201 flops (0.05% apart), five or six lockup latches a chain,
  every scan flop on a chain; ``check-bist-clock``: pass on all nine SRAMs.
* ``flat-timing``: fails. Slack in ns:

  ======== ================ ========== ======== ========= ========
  mode     corner           setup WNS  failing  hold WNS  failing
  ======== ================ ========== ======== ========= ========
  func     slow             -0.611     24       +0.095    0
  func     typical          +1.223     0        +0.044    0
  func     fast             +1.876     0        -0.007    2
  shift    slow             +0.543     0        -0.040    2
  shift    typical          +3.580     0        -0.135    4
  shift    fast             +5.158     0        -0.174    9
  capture  slow             -0.757     24       -0.041    2
  capture  typical          +1.493     0        -0.135    4
  capture  fast             +2.336     0        -0.174    9
  bist     slow             -0.611     24       +0.095    0
  bist     typical          +1.223     0        +0.044    0
  bist     fast             +1.876     0        -0.007    2
  ======== ================ ========== ======== ========= ========

  The setup misses are the reset from ``u_core_reset_sync`` into the record banks' clock-gate enables inside the
  channels (-0.611 ns in u_ch0, -0.439 ns in u_ch1; route 12: -0.357 and -0.349 ns), the packer's channel choice
  into ``u_result_input0``'s head register (-0.500 ns), one calibration path inside each channel (-0.207 ns, as on
  route 12), and in capture the deserializer into ``u_event_fifo1``'s storage (-0.757 ns). The hold misses are
  ``u_event_fifo1``'s storage into ``ev_data`` in shift and capture, and at the fast corner one scan hop inside each
  channel (-0.007 ns). The flat run reads the channel's calibration path 0.33 ns slower than the channel's own
  sign-off does from the same netlist and parasitics; the cause is not found.
* ``gl-scan``: 58 of 58 pass (the eight chip chains of 2,200 or 2,201 flops, with the new lockup latches, shift in
  Verilator from random and all-ones starts and in four-state Icarus); ``gl-bist-tap``: 5 of 5 pass (BIST done
  after 20,716 core cycles with all nine pass bits on the final netlists).
* ``shift-power``: pass. Typical corner, core supply, mW: each channel 53.92 functional, 32.63 shift, 48.70 BIST;
  the top's own cells 31.89, 16.43 and 32.66 (a note: its BIST power is above its functional power); the whole chip
  139.72, 81.73 and 130.07, so BIST stays below functional power on every supply grid.
* ``ir-combined``: pass, with all ten supply pads joined to the core grid. At 1.25 times the larger of functional,
  shift and BIST power (175.6 mW on the top's grid), the top alone drops 1.065% on VDD and 1.250% on VSS against its
  share of 1.26% (1.0% at functional power), each channel 0.125% and 0.116% against 0.75%, and the two levels added
  at most 1.065% on VDD and 1.250% on VSS against the 2% rail limit.

Hold ECO trial
--------------

After the sign-off, ``flow/tia_chip/eco_hold.tcl`` ran on this build's routed database with the sign-off
parasitics of the fast corner, and ``make chip-finish CHIP_FINISH_FROM=route_eco`` wrote a final database and GDS
from it, in a checkout of its own; the sign-off then ran ``--only slack,antenna,electrical,clocks`` on that layout.
A few clock nets of the routed database carry other names than in the sign-off netlist and parasitics, so the
ECO's own timing leaves them unannotated.

* First round, the worst path of each endpoint only: six delay cells; the same six ``ev_data`` registers then
  missed hold from other storage entries (-0.118 ns fast).
* Second round, every failing path: 57 paths below 0 ns through 38 first loads, 38 ``sg13g2_dlygate4sd3_1``;
  detailed routing left no marker and no antenna violation. Slack-only sign-off: hold -0.004 ns at the fast corner
  in shift and capture on one path (``storage_q[13][3]`` into ``ev_data[3]``), typical met; setup unchanged
  (-0.352 ns func and bist, -0.627 ns capture); antenna, electrical and clocks pass.

The ECO's layout has not had the full sign-off (DRC, LVS and the rest), so route 13's layout above stays the signed
one; the stage is in the flow for the next round, which reads the parasitics of a sign-off of its own result.
