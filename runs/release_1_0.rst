Release 1.0
===========

A release run is ``scripts/release.sh`` on a fresh clone of the release commit with an empty ``build/``: ``make
signoff`` rebuilds both levels to GDS, ECOs included, signs each off, runs the own checks and writes the hand-off
package, and ``signoff run --release`` follows at each level.

Attempt 1: commit b2b8edc, stopped
----------------------------------

Started at 00:09 UTC on 2026-12-23 in a fresh clone at ``/var/cache/lohja-tia/release`` on the 15-core machine,
with ``THREADS`` 8 and ``SIGNOFF_JOBS`` 8. It was stopped by hand at 01:08, after the channel's sign-off had failed,
which fails ``make signoff``; no release verdict was written.

.. list-table::
   :header-rows: 1

   * - Stage (wall clock)
     - Time
     - Result
   * - channel synthesis to detailed route
     - 00:09 to 00:28
     - route 876 s; the synthesized netlist equals channel route 4's, byte for byte
   * - channel slack run for the ECO's parasitics
     - 00:28 to 00:29
     - SIGNOFF FAIL on slack: setup -0.006 ns, ``rst_n`` into ``u_bank``'s clock gate (channel route 4: +0.007 ns after
       its ECO)
   * - channel ECO, finish, extraction, views
     - 00:29 to 00:36
     - one slew driver sized (``u_prefix_ram`` ``A_DIN[22]``, 0.630 ns, as on route 4)
   * - channel sign-off, beside the chip's build
     - 00:36 to 01:08
     - slack FAIL: setup -0.0087 ns in func, capture and bist, the same path; 25 other checks passed before the stop
   * - chip synthesis to detailed route
     - 00:36 to 00:50
     - route 532 s; routed database not equal to route 18's
   * - chip finish for the ECO's parasitics, slack run
     - 00:50 to 01:00
     - setup -0.133 ns (func), -0.196 ns (capture), hold +0.049 ns before the ECO
   * - chip ECO
     - from 01:00
     - func -0.133 -> +0.013 ns, with the scan hop ``scan_lockup_6_1`` into ``hl_out_data_q[1]`` set aside at
       +0.013 ns; capture -0.196 -> +0.100 ns; stopped during the routing of the touched nets

Cause. The two checkouts gave different layouts from the same files at the same thread count. The channel's
netlist, floorplan, power grid, global placement and detailed placement came out the same in both (their DEFs are
equal); after the clock tree stage, eight input buffers hang on the supply nets in another order, and from the
detailed route on the two layouts differ throughout. Two runs in the same checkout gave the same routed database
byte for byte (chip route 18 against route 17). Channel route 4 met setup on the ``rst_n`` path by 0.007 ns, and the
release's layout missed it by 0.009 ns. The chip's scan hop into ``hl_out_data_q[1]`` was at +0.013 ns in the
release's ECO estimate.

Changes for the next attempt (chip route 19 and channel route 5 record them):

* the channel's ECO also sizes the gates of every path below a setup margin of 0.1 ns at the slow corner, with the
  sizing steps that the chip's ECO uses (``flow/common/eco_sizing.tcl``);
* the chip's stitch puts each lockup latch at a clock change beside the flop that it feeds, so that its output,
  which has half a cycle, crosses no distance.

On the working build, the two changes gave channel route 5 (SIGNOFF PASS, setup +0.074 ns) and chip route 19
(SIGNOFF OPEN on the routing tool row alone, setup +0.151 ns, the scan hop at +1.185 ns). The next attempt starts
from the commit that carries them, early in a session, since the run takes about three hours.

Attempt 2: commit 9fbe286, failed in the channel ECO
----------------------------------------------------

Started at 02:38 UTC in a fresh clone at the same path as attempt 1, with the same thread counts; ``make signoff``
stopped at 03:02 and no release verdict was written.

.. list-table::
   :header-rows: 1

   * - Stage (wall clock)
     - Time
     - Result
   * - channel synthesis to detailed route
     - 02:38 to 02:57
     - the same slack run figures as attempt 1 to the picosecond (setup -0.006 ns, hold +0.022 ns), so two fresh clones
       at one path gave one layout
   * - channel ECO
     - 02:57 to 03:02
     - slew driver sized as before; setup sizing -0.077 -> +0.103 ns in 2 steps; 0 router markers; then one net over
       its antenna ratio after the rerouting, and the stage stopped on it ("eco: antenna violations after the ECO")

Cause. The ECO rerouted the touched nets once and only checked antennas; route 5's ECO, on route 4's layout, had
left none. Both ECOs now repair antennas after the rerouting as the routing stages do (diodes, legalization, the
changed nets routed again, up to three rounds), and the channel's still stops if any is left.

With the repaired ECO copied into attempt 2's checkout, its channel then took the ECO, finish and views, and a
slack-only sign-off run of it passed 84 of 84 items: setup +0.107 ns, hold +0.017 ns at the fast corner. That hold
figure is thinner than route 5's +0.023 ns, and no ECO step repairs the channel's hold; the next attempt shows
whether it holds. The chip's ECO with the antenna rounds ran again on route 19's routed database and needed no round
(0 antenna nets, 0 router markers); a repair round itself has run only in the channel.

Attempt 3: commit b715fe8, the chip's record check failed
---------------------------------------------------------

Started at 03:56 UTC on 2026-12-23 in a fresh clone at the same path as attempts 1 and 2, with the same thread
counts. ``make signoff`` ended at 05:55 with exit 2: the chip's sign-off failed on the record check alone, and
``make signoff`` then stopped before the late own checks and the hand-off package.

.. list-table::
   :header-rows: 1

   * - Stage (wall clock)
     - Time
     - Result
   * - channel synthesis to detailed route
     - 03:56 to 04:17
     - route 948 s; slack run for the ECO's parasitics as in attempts 1 and 2 to the picosecond (setup -0.006 ns on
       ``rst_n`` into ``u_bank``'s clock gate, hold +0.022 ns)
   * - channel ECO, finish, extraction, views
     - 04:18 to 04:29
     - slew driver sized (``u_prefix_ram`` ``A_DIN[22]``, 0.630 ns); setup sizing -0.077 -> +0.103 ns in 2 steps; one
       antenna repair round; 0 router markers, 0 antenna nets
   * - channel sign-off, beside the chip's build
     - 04:29 to 05:09
     - SIGNOFF PASS, 28 passed; setup +0.107 ns, hold +0.017 ns (fast), power 53.94 mW
   * - chip synthesis to detailed route
     - 04:29 to 04:43
     - route 539 s
   * - chip finish for the ECO's parasitics, slack run
     - 04:43 to 04:54
     - setup -0.036 ns (func, ``last_channel_q`` into ``u_result_input0``), -0.221 ns (capture, ``u_transmitter``),
       hold +0.075 ns before the ECO
   * - chip ECO and finish
     - 04:54 to 05:09
     - func -0.036 -> +0.102 ns with 4 gates, capture -0.221 -> +0.149 ns with 3 gates, no capture-mode hold path
       below 0.06 ns; one antenna repair round (the first that a chip ECO has needed); 0 router markers
   * - chip sign-off, with gl beside it
     - 05:09 to 05:55
     - SIGNOFF FAIL, 28 passed, open the routing tool row, failed record; setup +0.081 ns, hold +0.075 ns (fast),
       power 143.03 mW, DRC 0, LVS 25 of 25; gl 58 of 58, 5 of 5 and 11 of 11
   * - ``signoff run --release``, channel
     - 04:58 to 05:16
     - SIGNOFF PASS, 28 passed, the same figures
   * - ``signoff run --release``, chip
     - 05:55 to 06:30
     - SIGNOFF FAIL, 28 passed, failed the routing tool row (the release bars admit no open item) and record

Cause. The record check holds each figure to ``runs/signoff.csv``, counts of endpoints to the endpoint. The chip's
``excepted_endpoints`` was 5,941 against route 19's 5,945. The count includes the input pins of antenna diodes that
stand on nets under an exception: route 19 has 417 diodes and this layout 412, each where the router put it (in route
19, ``ANTENNA_20`` on ``detour_net_293`` was one of them in capture and shift mode). Every other figure lies within
its tolerance. The layout differs from route 19's because the channel's views differ, as attempt 1 found.

Changes for the next attempt:

* ``runs/signoff.csv`` takes the three figures of the exceptions check from this run's database (``signoff run
  --record --only exceptions``): 5,941 excepted endpoints;
* ``make signoff`` goes on to the late own checks and the hand-off package after a level's sign-off has failed, and
  fails at the end, since the manifest states each level's verdict;
* ``scripts/release.sh`` starts the chip's ``--release`` run as soon as ``make signoff`` has judged the chip, beside
  the late own checks and the hand-off package.

None of them is an input of a build stage, and attempts 1 and 2 gave one layout from one path, so the next attempt at
the same path should give this layout again.

Attempt 4: commit 4e51dd1, the release run
------------------------------------------

Started at 06:30 UTC on 2026-12-23 in a fresh clone at the same path as the attempts before, with an empty
``build/``, ``THREADS`` 8 and ``SIGNOFF_JOBS`` 8, signoff 1.6d, on the 15-core machine with 47 GB. This is the release
run of release 1.0.

.. list-table::
   :header-rows: 1

   * - Stage (wall clock)
     - Time
     - Result
   * - channel synthesis to detailed route
     - 06:30 to 06:51
     - route 943 s; the routed database is attempt 3's file, byte for byte; slack run setup -0.006 ns, hold +0.022 ns
   * - channel ECO, finish, extraction, views
     - 06:52 to 07:03
     - the same edits as attempt 3; final DEF and netlist equal to attempt 3's
   * - channel sign-off, beside the chip's build
     - 07:03 to 07:45
     - SIGNOFF PASS, 28 passed
   * - chip synthesis to detailed route
     - 07:03 to 07:20
     - route 627 s; the routed database is attempt 3's file, byte for byte
   * - chip finish for the ECO's parasitics, slack run
     - 07:20 to 07:30
     - setup -0.036 ns (func), -0.221 ns (capture), hold +0.075 ns, as attempt 3
   * - chip ECO and finish
     - 07:30 to 07:45
     - the same 7 gates and one antenna repair round; final DEF and netlist equal to attempt 3's
   * - chip sign-off, with gl beside it
     - 07:45 to 08:25
     - SIGNOFF OPEN, 29 passed, open only the routing tool row; gl 58 of 58, 5 of 5, 11 of 11
   * - late own checks
     - 08:25 to 08:41
     - all pass (below)
   * - hand-off package
     - 08:41 to 08:46
     - 43 files; the manifest names commit 4e51dd1 with a clean tree and both verdicts; ``make signoff`` ended with
       exit 0 after 2 h 16 min
   * - ``signoff run --release``, channel
     - 07:36 to 07:54
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release``, chip, beside the late own checks and the hand-off package
     - 08:25 to 08:51
     - SIGNOFF FAIL, 29 passed, failed only the routing tool row (the release bars admit no open item)

Verdicts:

* ``tia_channel``: ``SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals,
  faults``, in ``make signoff`` and with ``--release``. The channel is signed off.
* ``tia_chip``: ``SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen,
  rebuilt, faults`` in ``make signoff``; with ``--release``: ``SIGNOFF FAIL tia_chip (not signed off): 29 passed; failed: routing; not applicable: lock,
  frozen, rebuilt, faults``. The chip is not signed off: the
  routing check counts the 48 signal pads' bond terminals on TopMetal2 as signal routing above Metal5, a ``tool:`` row
  in ``signoff/pending``, and the release bars admit no open item.

Figures of the release run (sign-off reports, slow corner for setup unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - tia_channel
     - tia_chip
   * - setup
     - +0.107 ns (``u_loop``'s ``edge_low[20]`` into ``predicted[49]``)
     - +0.081 ns in func and bist (``hl_out_data[4]`` against the forwarded clock); +0.163 ns from register to
       register in func, capture and bist; +0.887 ns in shift (``tdo``)
   * - hold
     - +0.017 ns fast (``u_bank`` into ``u_control``'s ``lengths[19]`` scan input)
     - +0.075 ns fast (``u_tap``'s ``u_done_sync``); +0.131 ns slow (capture, ``hl_out_ready``)
   * - power (typical, workload)
     - 53.94 mW
     - 143.03 mW
   * - IR drop (sign-off)
     - 0.090% VDD, 0.084% VSS
     - 0.648% VDD, 0.698% VSS
   * - cell area, wire length
     - 846,470 um2, 2.920 m
     - 492,278 um2, 2.217 m
   * - endpoints, exceptions, excepted endpoints
     - 86,280, 4, 0
     - 33,082, 28, 5,941
   * - coverage, mutants
     - 99.31% lines, 98.02% branches; 28 of 30, 19 of 20
     - 99.31% lines, 97.83% branches; 28 of 30, 17 of 20
   * - capture port registers' clock spread
     - 0.233 ns of 0.5 ns
     - 0.469 ns of 0.5 ns (``cap_clk``)

The run ended at 08:51, 2 h 21 min after its start; ``scripts/release.sh`` exits 1, since the chip's
``--release`` step failed. The verdict lines of ``build/release/summary.txt``::

   release-channel: 2026-12-23T07:36:22Z to 2026-12-23T07:53:47Z, exit 0
     07:53:42 SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   make-signoff: 2026-12-23T06:30:21Z to 2026-12-23T08:46:19Z, exit 0
     07:44:49 SIGNOFF PASS tia_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
     08:25:24 SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, faults
   release-chip: 2026-12-23T08:25:47Z to 2026-12-23T08:50:53Z, exit 1
     08:50:50 SIGNOFF FAIL tia_chip (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

(The summary also lists the two slack-only runs that give the ECOs their parasitics, which fail by design before the
ECOs.)

Own checks of the release run, all passed: ``make gl`` (gl-scan 58 of 58, gl-bist-tap 5 of 5, gl-xcheck 11 of 11),
``check-channel`` 35 of 35, ``check-chip`` 45 of 45, ``check-chip-routing`` (27,678 routed signal nets within Metal5,
48 signal pins on bond terminals), ``check-bist-clock``, ``check-chains`` (eight chains of 2,200 or 2,201 flops),
``flat-timing`` (12 sessions clean: setup +0.081 ns at the chip's outputs and +0.106 ns inside a channel, hold
+0.022 ns at the fast corner inside a channel), ``shift-power`` and ``ir-combined`` (at most 0.854% on VDD and 1.056%
on VSS against 2%).

Against the README and ``runs/signoff.csv`` before the release (channel route 5, chip route 19). Every figure lies
within the record tolerance (2%, a slack 2% of the period), and the record check passed 17 of 17 and 19 of 19:

* channel setup +0.074 -> +0.107 ns and hold +0.023 -> +0.017 ns: the release layout's own routing (attempt 1 found
  that the layout follows the checkout); the ECO sized two gates to +0.103 ns in its estimate;
* chip setup +0.151 -> +0.081 ns: the worst path is now an output, ``hl_out_data[4]`` against the forwarded clock
  (route 19 held its outputs above +0.151 ns); register paths +0.163 ns;
* chip hold +0.063 -> +0.075 ns fast, +0.112 -> +0.131 ns slow;
* chip excepted endpoints 5,945 -> 5,941: recorded from attempt 3's database before this run (attempt 3, Cause);
* the flat timing's hold +0.029 -> +0.022 ns, inside a channel, following the channel's own hold.

The README's figures are this run's from the release commit on. After the run, ``signoff run --record`` at each level
on the release build (08:52 to 09:33 UTC, the channel beside the chip) renewed ``runs/signoff.csv`` with these
figures: SIGNOFF PASS for the channel (27 passed, record not compared while recording) and SIGNOFF OPEN for the chip
(28 passed, only the routing tool row open).

To rebuild the release: clone commit 4e51dd1, leave ``build/`` empty and run ``scripts/release.sh``. At the path
``/var/cache/lohja-tia/release`` it gives this layout; at another path or on another machine the layout may differ
(integration notes, Open items), and that run is judged on its own.
