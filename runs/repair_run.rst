Repair run: the channel, transmitter and TAP repairs laid out once
==================================================================

This run lays out both levels from the repaired RTL and signs them off. Four faults of release 1.0.1's RTL broke
the Lohja-TIA interface (Register rules, Response packets) or IEEE 1149.1, and each now has a test that fails on the
released RTL and passes on the repaired one. The flow needed three changes on the way, each found by a run below.
The build ran in a checkout of main with an empty ``build/`` on 2026-12-24 from 17:18 UTC, on a 15-core Intel
Xeon machine at 2.6 GHz (the stage logs' header), at ``THREADS`` 12, with the levels' sign-off at ``SIGNOFF_JOBS`` 6 (channel,
beside the chip's build) and 8 (chip), both with ``--record``. The stages were run by the targets that ``make
signoff`` calls, one at a time, so that the channel could be rebuilt after each finding: ``make
channel-eco-parasitics``, ``make channel-abstract``, ``make signoff-channel`` beside ``make signoff-chip-build``,
then ``make signoff-chip`` beside ``make own-checks OWN_CHECKS=gl``, the late own checks and ``make handoff``.

Repairs and their tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Repair
     - Test, and what it printed on release 1.0.1's RTL
   * - A restart, a calibration change or ``CTRL[0]`` cleared acted in a null frame up to a frame after its answer,
       so the next request read the old ``SAMPLE_COUNT`` and a later ``M_NEXT`` write was copied by the restart
     - ``tia_record_control`` holds a host restart from its answer until its null frame has copied the lengths
       (``restart_held``), keeps the lengths written before it (``lengths_restart``), and every copy meanwhile takes
       them; ``tia_registers`` shows ``SAMPLE_COUNT`` 0, those lengths in ``M_USED``, ``STATUS[4]`` low and the
       clear or conversion that the new mode starts (``STATUS[0]`` to ``[3]``, ``CAL_COUNT``)
     - channel phase ``restart`` at N = 6 and 10 (restart, ``CTRL[0]`` cleared, calibration on):
       ``read SAMPLE_COUNT in the request after CTRL restart (008): expected 00000000, seen 00000004``;
       chip test ``restart_order``: ``round 0: M_USED[5] 100 after the restart, expected 20`` in 20 of 20 rounds
   * - Only one waiting read response went before the next record packet
     - ``tia_transmitter`` starts no packet in the link cycle that pops a response
     - chip test ``response_order``: ``packets after the reads: response record response record response record``
   * - ``M_NEXT`` written during a BIST run was not copied at its end
     - the end of a run copies ``M_NEXT`` into ``M_USED``
     - channel phase ``bist_lengths``: ``read M_USED[3] after BIST (023): expected 00000009, seen 00000008`` and
       ``first record after BIST reports m(3) = 8, expected 9``
   * - The TAP updated on the rising edge of tck that leaves Update-IR or Update-DR
     - the instruction, the BIST start toggle and the boundary-scan update stage act on the falling edge of tck in
       Update-IR and Update-DR
     - chip test ``tap_update``: ``EXTEST in Update-DR after the falling edge of tck: hl_clk 1, hl_out_data 0xa5,
       hl_out_valid 1, expected 0, 0x5a, 0``

The sign-off configuration's synchroniser reason now names the three-stage pointer and drop-count synchronizers
beside the two-stage BIST ones, and the reset reason states that ``rst_n`` clears the capture side only while
``cap_clk`` runs. On the repaired RTL the channel bench passes 52 of 52 checks at N = 6 and 10, and sign-off's bench
17 of 17 (chip) and 15 of 15 (channel); the BIST run still takes 20,693 core cycles and an edge 22 cycles at N = 6.
Because sign-off takes at most twelve bench runs, ``+test=`` now takes a list, and the three chip tests follow
``config``, ``tap`` and ``overflow`` in their runs.

Channel
-------

The first channel route (stitch of commit c20a17c) missed the output budget of ``scan_out[0]`` by 0.326 ns before
the ECO::

   fail output_setup/func/slow_1p08V_125C: -0.32609 ns (at least 0), scan_lockup_0_892/Q to scan_out[0]
   eco: no gate helps scan_out[0] (-0.310 ns); set aside

Chain 0 ended on ``u_cal_ram``'s ``rdata[22]`` at x = 303 um, and its lockup latch stood beside that flop, 1 mm from
the port at x = 1,328 um. The latch opens on the falling edge, so its output has half a period less the port's
budget, and its ``sg13g2_dllrq_1`` drove the 266 fF wire with a 1.67 ns slew. The stitch now puts each chain's last
latch beside its scan output port, so that the flop before it, which has a whole period, takes the long wire
(e69aea0). After the second route ``scan_out[0]`` has +1.099 ns.

The second route's ECO met setup (-0.369 -> +0.189 ns in 14 sizing steps), but the first full sign-off failed two
checks (26 passed)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input10048/X 311.7 fF (at most 300)
   fail hold/func/fast_1p32V_m40C: -0.007935 ns (at least 0), u_bank.bank[174]$_DFF_PN0_/Q to u_statistics.u_period_max.q[14]$_DFF_PN0_/SCD

The ECO sized drivers only for slew, and nothing repaired the channel's hold after the flow's repair before
detailed routing, which had estimated that path as met. The ECO now also sizes a driver over its capacitance limit
(``input10048`` ``sg13g2_buf_1`` -> ``sg13g2_buf_2``) and puts a ``sg13g2_dlygate4sd3_1`` before the endpoint pin of
each path below 0.02 ns of hold at the fast corner, where setup has 1.5 ns to spare; it reads both corners' sign-off
parasitics (23d3435). It placed six delay cells, all on scan paths in func mode (setup 7.36 to 7.54 ns)::

   eco: sg13g2_dlygate4sd3_1 before u_statistics.u_period_max.q[14]$_DFF_PN0_/SCD (hold -0.007 ns, setup 7.542 ns)
   eco: 6 delay cells
   eco: 1 antenna repair rounds
   eco: 0 router markers

Its second sign-off::

   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Chip
----

The chip was built on the second channel's views once (its first build, on the views of the channel's second
route before that channel's ECO change, was stopped at its finish). Stage times: synthesis 11 s, placement and
stitch about 1 min, tree and its repairs 1.7 min, global route 59 s, detailed route 508 s (0 router markers), finish
for the ECO's parasitics 473 s. Global route left -0.02 ns after its repair, against +0.07 ns in release 1.0.1. The
sign-off's slack run before the ECO read setup +0.003 ns (func, capture and bist: ``u_event_fifo1``'s
``read_binary_q[0]`` into ``ev_data[33]``) and hold +0.054 ns (fast, ``u_tck_reset_sync``), where release 1.0.1
read -0.009 ns and -0.666 ns (capture) before its ECO. The ECO::

   eco: func setup at the slow corner 0.003 -> 0.116 ns, 2 gates resized
   eco: capture setup at the slow corner 0.116 -> 0.116 ns, 0 gates resized
   eco: sg13g2_dlygate4sd3_1 before u_shared/u_tck_reset_sync/stage2_q$_DFF_PN0_/D (hold 0.054 ns ...)
   eco: 1 delay cells, 2 gates resized
   eco: 0 router markers

The boundary-scan crossing entry of the chip's sign-off configuration names the registers that the chains put
ahead of a boundary-scan cell, and this stitch ends chains 5 and 7 on other registers (``u_response_queue``'s
``entry_q[0][21]`` and ``u_result_input0``'s ``entry_q[1][3]``), which the entry took before the sign-off. The
sign-off::

   OPEN  routing      4 of 5 items passed
   SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Only the routing tool row is open, as in release 1.0.1, and ``make check-chip-routing`` stands in for it. DRC ran
863 rules with no marker outside the black boxes and LVS compared 118,823 instances and 27,645 nets clean. The gate
level own checks beside it passed: ``gl-scan`` 58 of 58, ``gl-bist-tap`` 5 of 5, ``gl-xcheck`` 11 of 11.

The late own checks all passed: ``check-channel`` 35 of 35, ``check-chip`` 45 of 45, ``check-chip-routing``
(27,501 routed signal nets within Metal5, the 48 signal pins on bond terminals), ``check-bist-clock``,
``check-chains`` (8 chains of 2,212 to 2,215 flops, the longest 0.14% over the shortest), ``flat-timing`` (setup
+0.116 ns at the top, hold +0.022 ns at the fast corner inside a channel), ``shift-power`` (1.25 times the larger of
functional, shift and BIST power at every level) and ``ir-combined`` (at most 0.879% on VDD and 1.096% on VSS, the
top alone 1.046% on VSS against its share of 1.26%). ``make handoff`` wrote the package of 43 files; run again once the record was
committed, its manifest names commit 99f4631 with a clean tree and both verdicts. A fresh clone of 99f4631 with an
empty HOME passed ``.ci/run``, 12 of 12 in 1,119 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (a45bb18)
     - This run
   * - channel setup, hold (fast)
     - +0.076 ns, +0.021 ns
     - +0.190 ns (``rst_n`` into ``u_mtie``'s clock gate), +0.020 ns (``u_tdev``'s ``selected_terms[31]``, scan path)
   * - channel power, cell area
     - 53.94 mW
     - 54.79 mW, 853,010 um2
   * - chip setup, register to register (slow)
     - +0.115 ns
     - +0.116 ns (``last_channel_q`` into ``u_result_input0``'s ``head_q[25]``, func and capture)
   * - chip output setup (slow)
     - +0.145 ns (``hl_out_data[4]``)
     - +0.431 ns (``tdo``)
   * - chip hold (fast)
     - +0.075 ns
     - +0.063 ns (``u_tap``'s ``idcode_q``)
   * - chip power at the workload
     - 143.04 mW
     - 144.93 mW
   * - top wire length, cell area
     - 2.217 m, 492,980 um2
     - 2.074 m, 486,960 um2
   * - IR drop of the top (sign-off, functional power)
     - 0.648% VDD, 0.698% VSS
     - 0.668% VDD, 0.713% VSS
   * - excepted and timed endpoints
     - 5,905 and 33,064
     - 5,913 and 33,072
   * - synthesized cells (size check)
     - 35,737 channel, 16,119 top
     - 36,117 channel (of at most 37,500), 16,163 top (of at most 19,500)
   * - mutants caught
     - channel 28 of 30 and 19 of 20, chip 28 of 30 and 17 of 20
     - the same, with the same survivors (verification notes, Survivors left)

What was not run
----------------

``signoff run --release`` was not run at either level, and no second build compared this layout. The run used 12
threads, where release 1.0.1 used 8, and the Makefile's default ``THREADS`` is now 12, so that ``make signoff``
builds this layout. The stages ran by target in one checkout, not by ``scripts/release.sh`` in a fresh clone, and the
channel's first two routes and the chip's first build belong to files that the later commits changed. The channel bench's calibration
case offers no event around the change, so the register view of a held calibration change while a frame is in
progress (``STATUS[0]`` to ``[3]``, ``CAL_COUNT``) is covered by no test.
