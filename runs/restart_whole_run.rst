Whole restart run: a restart acts as a whole at its answer, laid out once
=========================================================================

This run lays out both levels from the channel RTL in which a host restart, a calibration change and a cleared
``CTRL[0]`` act as a whole at their answer, and signs them off. The build ran in a checkout of main on 2026-12-25
from 04:07 UTC, on a 15-core Intel Xeon machine at 2.6 GHz, at ``THREADS`` 12, with the channel's sign-off at
``SIGNOFF_JOBS`` 6 and the chip's at 8, both with ``--record``. The build folder held the restart close run's stages,
and every stage whose inputs changed in content ran again: the whole channel flow from synthesis, and the whole chip
flow from synthesis, since the chip reads the channel's views. The stages were run by the targets that ``make
signoff`` calls: ``make channel-eco-parasitics``, ``make channel-abstract``, ``make signoff-chip-build``, ``make
signoff-channel`` once the benches had landed, then ``make signoff-chip`` beside ``make own-checks OWN_CHECKS=gl``,
the late own checks and ``make handoff``. Only the channel RTL, the benches and the channel's ECO script changed
since the restart close run.

Fault and fix
-------------

The restart close run's RTL decided a restart's close and freeze at its answer, but other parts of the restart still
acted field by field. ``RECORD_COUNT`` moved only at the record's snapshot, about 3N+13 cycles after the null frame's
decision, so a read in the request after the restart was one short. An event taken before the answer still read
``PERIOD_LEN`` at phase 12 of its frame, so a ``PERIOD_LEN`` write answered after the restart could close that
sample's record as a period end; the same held for ``LOCK_LIMIT``, ``LOOP`` and the ``CTRL`` freeze bits read later in
that frame. ``M_USED`` showed the restart's lengths while a BIST run held the restart back, lengths that no copy sets
once ``M_NEXT`` is written again during the run.

The register file now holds a register request while a restart settles (5177bb0): from the answer until the frame in
progress has passed phase 14 (sample, TIE, lock test and period end decided, any freeze in ``CTRL``), at most 14
cycles, well within the 3N+12 cycles of ``cfg_ack``. ``RECORD_COUNT[15:0]`` counts a close from the cycle after its
decision and a restart's own close from its answer. A restart held back by a BIST run shows nothing until the run
ends. The statistics keep the averaging shift written before the restart, and a conversion scales by the
``CAL_SHIFT`` written before the change's answer. The ``CTRL``-write terms of the freeze logic went, since no ``CTRL``
write can now meet a restart freeze that is not yet done. The plan (Records and periods) states the result.

Tests
-----

The channel bench has a new phase, ``restart_whole`` (61129f6, 4d02411). On the restart close run's RTL it failed at
N = 6 and 10 in all three runs with 16 errors each, every other phase passing, for example at N = 10::

   CTRL restart: RECORD_COUNT in the request after the answer expected 0000000e, seen 0000000d
   record PERIOD_LEN after a restart, lead 3 word 0: expected a53ba00b, seen a53ba002
   M_USED[6] in the request after a restart during BIST: expected 64, seen 65
   freeze at the answer: TIE_INDEX in the request after the answer expected 6, seen 5
   LOOP written after the answer: record word 6 is 08fc2080, 08fc0dc0 without the write

On the mended RTL ``make bench-intervals`` passes 64 of 64; the longest ``cfg_ack`` wait rose from 6 to 13 cycles.
The second commit times requests against the frame in flight and reads ``STATUS`` after ``CTRL[1]`` is set; it
catches three mutants that no bench caught (``frame_settling`` answering one cycle late after the last phase, a held
write turned into a read, ``entering`` stuck at 0 in the ``STATUS`` read). The chip bench's ``restart_order`` test
reads ``RECORD_COUNT`` and ``STATUS`` through the pins right after a restart and a calibration change (7e62fca); on RTL
copies it failed 16 of 16 rounds with the restart's close left uncounted and 4 of 4 with ``entering`` stuck at 0.

Channel
-------

The first route of the new RTL left net9900 with a Metal2 stub that meets the rest of the net end to end but not in
the wire graph. The extraction gave ``_59912_/A`` a network of its own, and the abstract stage stopped::

   abstract: 269 unannotated drivers, 1 partly annotated, 2 besides dummy loads
   Error: abstract.tcl, 59 abstract: nets without parasitics: { place9901/X} {  _59912_/A}

The channel's ECO now reads the annotation report of the sign-off parasitics and routes such nets again with the ones
it touches (d468d61). On the same route it found this net alone, and the views then wrote at all three corners::

   eco: 1 partly annotated drivers, 1 nets routed again: net9900
   eco: setup at the slow corner -0.418 -> 0.125 ns, 14 sizing steps
   eco: 30 endpoints below 0.02 ns of hold
   eco: 30 delay cells
   eco: 0 router markers

The sign-off::

   PASS  slack        84 of 84 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 2363 s
   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.122 ns (``u_registers``' ``lock_limit[1]`` into ``u_loop``'s ``restart``) and hold +0.014 ns at the fast
corner (``u_mtie``'s ``level_q[16]`` of level 5 into the scan input of ``u_scheduler``'s ``tree_wdata[46]``), below
the restart close run's +0.026 ns. The ECO judged hold on the sign-off's parasitics of the route and delayed the 30
paths below 0.02 ns there; this endpoint was not among them, and the extraction of the final layout puts it at
0.014 ns.

``signoff run --release`` on the same layout, in a folder of its own beside the chip's sign-off, ended ``SIGNOFF PASS
tia_channel: 29 passed``, with the record check 17 of 17 against the figures that the first run wrote and the mutants
caught by the chip testbench alone at 26 of 30 and 18 of 20 (86.7% and 90%, three more proved equivalent in each
set; the release run proved the MTIE clock gate held by reset equivalent, which the first run counted as caught by the
channel testbench).

Chip
----

The chip's stitch ends its chains on the same registers as in the restart close run, so the boundary-scan crossing
entry stands. The sign-off's slack run before the ECO read setup +0.028 ns, and the ECO::

   eco: func setup at the slow corner 0.028 -> 0.123 ns, 2 gates resized
   eco: capture setup at the slow corner 0.123 -> 0.123 ns, 0 gates resized
   eco: 1 delay cells, 2 gates resized
   eco: 0 router markers

The sign-off::

   OPEN  routing      4 of 5 items passed, 870 s
           fail top_layer: 48 nets above Metal5: cap_clk on TopMetal2 at 105.000 1684.000 um, ...
   PASS  slack        78 of 78 items passed, 879 s
   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The routing tool row still counts the 48 signal pads' bond terminals, so it stays open, and ``make
check-chip-routing`` stands in for it. The gate-level own checks beside the sign-off passed: ``gl-scan`` 58 of 58,
``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11.

The late own checks all passed: ``check-channel`` 35 of 35, ``check-chip`` 45 of 45, ``check-chip-routing``
(27,501 routed signal nets within Metal5), ``check-bist-clock`` (9 SRAMs), ``check-chains`` (8 chains of 2,214 to
2,217 flops, the longest 0.14% over the shortest, five to seven lockup latches each), ``flat-timing`` (setup +0.121
ns inside each channel, +0.123 ns at the top, hold +0.019 ns at the fast corner inside a channel), ``shift-power`` and
``ir-combined`` (at most 0.881% on VDD and 1.087% on VSS, the top alone 1.046% on VSS against
its share of 1.26%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Restart close run (e1a2574)
     - This run
   * - channel setup, hold (fast)
     - +0.157 ns, +0.026 ns (no delay cell)
     - +0.122 ns (``lock_limit[1]`` into ``u_loop``'s ``restart``), +0.014 ns (30 delay cells)
   * - channel power, cell area, wire
     - 54.79 mW, 854,249 um2, 2.998 m
     - 54.89 mW, 854,100 um2, 2.979 m
   * - chip setup, register to register (slow)
     - +0.121 ns
     - +0.123 ns (``u_event_fifo1``'s ``read_binary_q[2]`` into ``ev_data[5]``, func, capture and bist)
   * - chip output setup (slow)
     - +0.428 ns (``tdo``)
     - +0.445 ns (``tdo``)
   * - chip hold (fast, slow)
     - +0.063 ns, +0.212 ns
     - +0.065 ns, +0.216 ns (``u_tap``'s ``idcode_q``)
   * - chip power at the workload
     - 144.94 mW
     - 145.16 mW
   * - top wire length, cell area
     - 2.074 m, 486,932 um2
     - 2.075 m, 486,918 um2
   * - IR drop of the top (sign-off, functional power)
     - 0.668% VDD, 0.713% VSS
     - 0.669% VDD, 0.713% VSS
   * - excepted and timed endpoints (chip)
     - 5,913 and 33,072
     - 5,913 and 33,072
   * - synthesized cells (size check)
     - 36,239 channel, 16,163 top
     - 36,207 channel (of at most 37,500), 16,163 top (of at most 19,500)
   * - chains
     - 2,212 to 2,215 flops
     - 2,214 to 2,217 flops
   * - longest ``cfg_ack`` wait in the channel bench
     - 6 cycles
     - 13 cycles (limit 3N+12)
   * - mutants caught
     - channel 28 of 30 and 19 of 20 (27 and 17 by the chip bench alone), chip 28 of 30 and 17 of 20
     - channel 28 of 30 and 19 of 20 (26 and 17 by the chip bench alone), chip 28 of 30 and 17 of 20; the chip's
       draw has a new survivor, a register write held by a settling restart turned into a read, which the channel
       bench catches and the pins cannot reach (verification notes, Survivors left)

Hand-off
--------

``make handoff`` wrote the package of 43 files from this build; its manifest names commit bd5b3cb with a clean tree,
``tia_channel`` SIGNOFF PASS (28 passed) and ``tia_chip`` SIGNOFF OPEN (29 passed, open: routing). A fresh clone of
dd2c11b with an empty HOME passed ``.ci/run``, 12 of 12 in 1,305 s.

The channel's ECO stage ran as part of the flow, with the step added in this run, and no patch was applied to a
routed database outside it, so no ECO or metal-change script became unneeded.

What was not run
----------------

``signoff run --release`` was not run on the chip, whose routing tool row fails it as in release 1.0.1. No second
build compared this layout, and the stages ran by target in one checkout whose build folder held the restart close
run's stages, not by ``scripts/release.sh`` in a fresh clone. The channel's sign-off ran once both benches had their
new cases, while the chip's build ran beside the writing of the chip bench's checks; the first function-only runs,
before those checks, are not the figures above. No test writes ``LOCK_LIMIT`` or ``CAL_SHIFT`` after a restart, none
checks the scale of a conversion against the ``CAL_SHIFT`` of the change's answer, and host table reads after a
restart are not held, which the interface allows (verification notes, Known weaknesses). ``RECORD_COUNT[31:16]``
still counts a lost record at its snapshot, as the interface states.
