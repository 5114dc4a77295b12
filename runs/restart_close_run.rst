Restart close run: close and freeze requests around a restart, laid out once
============================================================================

This run lays out both levels from the channel RTL in which a host restart, a calibration change and a cleared
``CTRL[0]`` decide their record close at their answer, and signs them off. The build ran in a checkout of main on
2026-12-24 and 25 from 22:53 UTC, on a 15-core Intel Xeon machine at 2.6 GHz, at ``THREADS`` 12, with the channel's
sign-off at ``SIGNOFF_JOBS`` 6 beside the chip's build and the chip's at 8, both with ``--record``. The build folder
held the stages of the repair run, and every stage whose inputs changed in content ran again: the whole channel flow
from synthesis, and the whole chip flow from synthesis, since the chip reads the channel's views. The stages were run
by the targets that ``make signoff`` calls: ``make channel-eco-parasitics``, ``make channel-abstract``, ``make
signoff-channel`` beside ``make signoff-chip-build``, then ``make signoff-chip`` beside ``make own-checks
OWN_CHECKS=gl``, the late own checks and ``make handoff``. The flow and sign-off files are those of the repair run;
only the channel RTL and the benches changed.

Fault and fix
-------------

The repair run's RTL showed a restart as done in the register file (``SAMPLE_COUNT``, ``M_USED``, ``STATUS[0]`` to
``[4]``, ``CAL_COUNT``), but the restart's close still acted in its null frame, up to 3N+13 cycles after the answer or
later behind a frame in progress. That close cleared a close request answered after the restart, and its freeze took
``CTRL[3]`` as it read in that later cycle. Requests are carried out in the order of their packets (Lohja-TIA
interface, Request packets), so the restart's close, with its freeze, comes before every later request.

``tia_record_control`` now decides the close at the answer (6a6596f). A close request answered while a restart is
held waits in ``close_after`` and joins the pending close request once the null frame has copied the lengths, so
that only the requests before the restart clear with its close. The restart takes ``CTRL[3]`` as it stood at its
answer (``freeze_armed``) and sets the freeze as soon as the frame in progress has decided its sample, so that
``CTRL`` and ``STATUS[5]`` read frozen in the next request when no event is in flight, and at most 14 cycles after
the answer when one is. Its null-frame close then freezes nothing more. A ``CTRL`` write answered after the restart
drops a freeze that is not yet done, since it writes both bits, and ``tia_registers`` lets a ``CTRL`` write win over a
freeze in the same cycle. A calibration change and a cleared ``CTRL[0]`` take the same path.

Tests
-----

The channel bench has a new phase, ``restart_requests``, with five cases at ``PERIOD_LEN`` 1000 (6a6596f, 272861b,
cabf60e). On the repair run's RTL, at N = 6 and ``+ready=100 +seed=1``, four of them failed::

   ERROR cycle 64724 [restart_requests] record close after restart: close request not received within 1680 cycles
   ERROR cycle 65241 [restart_requests] freeze after restart, after the restart's close: CTRL expected 00000009, seen 00000005
   ERROR cycle 65839 [restart_requests] freeze before restart, after the restart: CTRL expected 00000005, seen 00000009
   ERROR cycle 66364 [restart_requests] freeze with a sample in flight, after the restart: CTRL expected 00000005, seen 00000009
   phase restart_requests: FAIL, 7 errors

The first three are the cases of a close request after a restart, a freeze request after a restart and a freeze
pending at a restart, with no event in flight; N = 10 printed the same lines. The fourth takes an event one cycle
before the restart is decoded and also checks ``TIE_INDEX`` 6, which fails on an RTL copy in which the freeze does
not wait for that sample. The fifth writes ``CTRL`` = 0x01 in the cycle after such a restart and passes on both RTLs,
but fails on a copy that keeps the freeze. On the mended RTL ``make bench-intervals`` passes 58 of 58 at N = 6 and 10.

The first form of the in-flight cases ran the event and the request in a ``fork``, which built in the bench script
but not in sign-off's mutant bench, which Verilator builds with split C functions::

   error run: make exited with 2: Vbench___024root__5.cpp:791:80: error: '__Vfork_2__sync' was not declared in this scope

Both are now driven from one loop, with the same cycles and checks (cabf60e).

Channel
-------

The route left -0.09 ns of setup with global-route parasitics, and the sign-off's slack run before the ECO read
-0.462 ns. The ECO sized one driver over its capacitance limit and five gates on setup, and placed no delay cell::

   eco: u_prefix_ram.rdata[44]$_DFF_P_/Q 0.300 of 0.300, u_prefix_ram.rdata\[44\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   eco: setup at the slow corner -0.462 -> 0.115 ns, 6 sizing steps
   eco: 0 endpoints below 0.02 ns of hold
   eco: 0 router markers

The sign-off::

   PASS  slack        84 of 84 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 2337 s
   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.157 ns (``u_cal_ram``'s ``rdata[0]`` into ``u_loop``'s ``error_q[30]``) and hold +0.026 ns at the fast
corner (``u_bank`` into ``u_mtie``'s ``mtie_q[19]`` scan input). ``signoff run --release`` on the same layout, in a
folder of its own beside the chip's sign-off, ended ``SIGNOFF PASS tia_channel: 29 passed``, with the record check
17 of 17 against the figures that the first run wrote.

Chip
----

The chip's stitch ends its chains on the same registers as in the repair run, so the boundary-scan crossing entry
stands. Global route left +0.04 ns after its repair. The sign-off's slack run before the ECO read setup +0.048 ns and
hold +0.052 ns, and the ECO::

   eco: func setup at the slow corner 0.048 -> 0.121 ns, 2 gates resized
   eco: capture setup at the slow corner 0.121 -> 0.121 ns, 0 gates resized
   eco: sg13g2_dlygate4sd3_1 before u_shared/u_tck_reset_sync/stage2_q$_DFF_PN0_/D (hold 0.052 ns to u_shared/u_tck_reset_sync/stage2_q$_DFF_PN0_/D)
   eco: 1 delay cells, 2 gates resized
   eco: 0 router markers

The sign-off::

   OPEN  routing      4 of 5 items passed, 854 s
           fail top_layer: 48 nets above Metal5: cap_clk on TopMetal2 at 105.000 1684.000 um, ...
   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The routing tool row was run again with signoff 1.6d and still counts the 48 signal pads' bond terminals, so it
stays open, and ``make check-chip-routing`` stands in for it. The gate-level own checks beside the sign-off passed:
``gl-scan`` 58 of 58, ``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11.

The late own checks all passed: ``check-channel`` 35 of 35, ``check-chip`` 45 of 45, ``check-chip-routing``
(27,500 routed signal nets within Metal5, the 48 signal pins on bond terminals), ``check-bist-clock`` (9 SRAMs),
``check-chains`` (8 chains of 2,212 to 2,215 flops, the longest 0.14% over the shortest), ``flat-timing`` (setup
+0.121 ns at the top, +0.156 ns inside each channel, hold +0.026 ns at the fast corner inside a channel),
``shift-power`` and ``ir-combined`` (at most 0.879% on VDD and 1.067% on VSS, the top alone 1.046% on VSS against its
share of 1.26%). ``make handoff`` wrote the package once the record was committed (Hand-off, below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair run (439277f)
     - This run
   * - channel setup, hold (fast)
     - +0.190 ns, +0.020 ns (6 delay cells)
     - +0.157 ns (``u_cal_ram`` into ``u_loop``'s ``error_q[30]``), +0.026 ns (no delay cell)
   * - channel power, cell area, wire
     - 54.79 mW, 853,009 um2, 3.012 m
     - 54.79 mW, 854,249 um2, 2.998 m
   * - chip setup, register to register (slow)
     - +0.116 ns
     - +0.121 ns (``u_event_fifo1``'s ``read_binary_q[0]`` into ``ev_data[33]``, func, capture and bist)
   * - chip output setup (slow)
     - +0.431 ns (``tdo``)
     - +0.428 ns (``tdo``)
   * - chip hold (fast, slow)
     - +0.063 ns, +0.223 ns
     - +0.063 ns, +0.212 ns (``u_tap``'s ``idcode_q``)
   * - chip power at the workload
     - 144.93 mW
     - 144.94 mW
   * - top wire length, cell area
     - 2.074 m, 486,963 um2
     - 2.074 m, 486,932 um2
   * - IR drop of the top (sign-off, functional power)
     - 0.668% VDD, 0.713% VSS
     - 0.668% VDD, 0.713% VSS
   * - excepted and timed endpoints (chip)
     - 5,913 and 33,072
     - 5,913 and 33,072
   * - synthesized cells (size check)
     - 36,117 channel, 16,163 top
     - 36,239 channel (of at most 37,500), 16,163 top (of at most 19,500)
   * - mutants caught
     - channel 28 of 30 and 19 of 20, chip 28 of 30 and 17 of 20
     - the same counts and survivors; in the channel's draw a new control mutant (the drop of a pending freeze by a
       ``CTRL`` write, stuck off) is caught by the channel bench alone, so the chip bench alone catches 17 of 20
       there (85%, against the limit of 70%)

Hand-off
--------

``make handoff`` wrote the package of 43 files from this build; its manifest names commit e1a2574 with a clean tree,
``tia_channel`` SIGNOFF PASS (28 passed) and ``tia_chip`` SIGNOFF OPEN (29 passed, open: routing). A fresh clone of b242279 with an empty HOME passed
``.ci/run``, 12 of 12 in 1,068 s.

No ECO or metal-change script became unneeded with this layout: both levels' ECO stages ran as part of the flow, and
no patch was applied to a routed database outside it.

What was not run
----------------

``signoff run --release`` was not run on the chip, whose routing tool row fails it as in release 1.0.1. No second
build compared this layout, and the stages ran by target in one checkout whose build folder held the repair run's
stages, not by ``scripts/release.sh`` in a fresh clone. No chip-level test sends random restarts, close and freeze
requests with events at full rate; the five channel cases are directed. The weaknesses of those cases are listed in
the verification notes (Known weaknesses).
