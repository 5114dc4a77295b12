Layout reproducibility: one layout from every environment, one verdict from either layout
=======================================================================================

Release 1.0 gave two layouts from the same commit. Release attempts 1 to 4 (one session on 2026-12-23, fresh clones
at one path) gave one of them; channel route 4, channel route 5 and chip route 19 (the working checkout, built in
earlier sessions) and a later clean rebuild of commit 2386259 at the release path with an empty HOME, on another
machine of the same kind, gave the other. On that rebuild the chip's sign-off failed on the record check alone
(``excepted_endpoints: 5945, recorded as 5941``), so the verdict of a rebuild followed the layout that it happened to
get. This record gives the pairs of builds run on 2026-12-23 from 15:05 UTC to find the cause, what they showed, and
the changes that follow.

Machine: 15 cores, 47 GB, kernel 6.18.44, signoff 1.6d, OpenROAD 26Q2 (``openroad.bin`` sha256 612d115f...),
processor "Intel(R) Xeon(R) Processor @ 2.00GHz", GenuineIntel family 6, model 85, stepping 4. All builds at
``THREADS=8``.

Pairs of environments
---------------------

Two fresh clones of commit 2386259 were built side by side with ``make``, at the same thread count:

* A: ``/var/cache/lohja-tia/envA/lohja-tia``, the session's environment (43 variables, HOME ``/root``);
* B: ``/var/cache/lohja-tia/envB_a_much_longer_folder_name/x/lohja-tia`` (a path 28 characters longer), started
  with ``env -i`` and only PATH, an empty HOME, ``LANG=C.UTF-8`` and a 3,000-character padding variable, so that
  path, HOME, the size and content of the environment and the locale all differ at once.

.. list-table::
   :header-rows: 1

   * - Stage
     - A against B
   * - channel synthesis (netlist, database), floorplan, scan, power grid, global placement, stitch, detailed
       placement, clock tree
     - the same files, byte for byte
   * - channel detailed route (``route.odb``, 2,292 s under the load of the runs beside it)
     - the same file
   * - channel ECO (``route_eco.odb``) and finish (``final.odb``)
     - the files differ in bytes; final DEF, netlists, timing views and LEF are the same, the GDS is the same by
       KLayout's ``strmcmp``, the SPEF differs only in its ``*DATE`` line, and a listing of both ECO databases
       (every instance with master, place, orientation and pin access points; every net with its pins in order,
       wire and guides) is the same
   * - chip synthesis to detailed route, finish from the route (``route.odb``, ``final.odb``, DEF, netlists)
     - the same files
   * - chip ECO and finish
     - as the channel's: ``route_eco.odb`` and ``final.odb`` differ in bytes and are equal by content; final DEF and
       netlists the same files, GDS the same by ``strmcmp``

So in this pair no stage followed the path, HOME, environment or locale; the Cause below shows that this was chance.
``compare_builds.py`` on the two
build folders (build/ of A and of B) ended::

   37 files equal in bytes, 10 equal in content, 0 differ

The ten are the two ECO databases and the two final databases (equal listings), the two GDS files (equal by
``strmcmp``) and four SPEF files (equal without their ``*DATE`` line).

Single stages were then run again on A's input databases with one thing changed at a time, and each output compared
with A's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Changed
     - Output
   * - channel clock tree (``cts.odb``)
     - none (repeat); 4 threads in place of 8; one processor core (``taskset``); address-space randomisation off
       (``setarch -R``); the allocator's mmap threshold at 32 MB, one arena, huge pages; the C library's AVX-512
       code paths masked; its AVX2, FMA and AVX-512 code paths masked
     - the same file in all nine runs
   * - channel global placement (``global.odb``)
     - 4 threads; randomisation off; ``OMP_NUM_THREADS=2``
     - the same file in all three
   * - channel detailed placement (``detail.odb``)
     - 4 threads; mmap threshold at 32 MB
     - the same file in both
   * - channel ECO (``route_eco.odb``)
     - none: two runs in one environment, from one checkout each, on A's routed database and parasitics
     - the two files differ from each other and from A's and B's, at the same offset (byte 17,889,402 of
       74,918,253); the edits, router markers and antenna rounds in the logs are the same

The ECO database's bytes changed from run to run in any environment, with the same content (Cause, below).
Nothing downstream read that order: the final DEF, the netlists, the GDS and the partition's views came out the
same.

Which layout A and B gave
-------------------------

A and B gave release 1.0's layout, not route 19's: the channel's slack run before the ECO read setup -0.006 ns
(``rst_n`` into ``u_bank``'s clock gate) and hold +0.022 ns, as release attempts 1 to 4; the chip's ECO moved capture
setup from -0.221 to +0.149 ns with 3 gates, as attempts 3 and 4; the chip's exception count was 5,941 excepted
endpoints, release 1.0's figure. Route 4's record gives router markers of 10,734, 2,160 and 1,485 in its first three
iterations, where this machine's route gave 10,654, 2,182 and 1,531.

A first conclusion, withdrawn
-----------------------------

The pairs above changed every property of the environment that was named and several of the process, and none
changed a database before the ECO, so this record first concluded that the machine decides the layout, with the
ECO's byte order as a separate effect of the router. The release run of commit 501f121 (below) disproved it.

The release run of 501f121 against A
------------------------------------

``scripts/release.sh`` in a fresh clone at ``/var/cache/lohja-tia/release``, from 18:15, on this machine. Its
channel came out with another layout than A's: SIGNOFF PASS with setup +0.125 ns and hold +0.028 ns, where A's
layout (release 1.0's) gives +0.107 ns and +0.017 ns. Stage by stage against A: synthesis, floorplan, scan, power
grid and global placement the same files; ``stitch.odb`` different, in 44 bytes from offset 664,727, with the same
scan chains file and the same listing; ``detail.odb`` different in content: the port buffers ``input12103`` to
``input12107`` in another order and place. That is the symptom that release attempt 1 saw after the tree stage.

The stitch stage takes 7 s, so it was run on A's ``global.odb`` in several folders and environments:

* the same folder and environment twice: the same file;
* A's environment with another output folder: a different file;
* five environments of the stage runner's kind that differ in locale, time zone or temporary folder: five files
  equal to neither A's nor the release run's;
* two environments with folders of different length, the same command: different files.

The chip of that run, on its own channel views, also came out with another layout than A's, and its full sign-off
ended ``SIGNOFF OPEN tia_chip (not signed off): 29 passed; open: routing`` at 22:14: setup +0.138 ns in func and
capture (``last_channel_q`` into ``u_result_input0``'s ``head_q[25]``; release 1.0 +0.081 ns), hold +0.074 ns fast
(``u_tap``'s ``u_done_sync``) and +0.129 ns slow in capture (``hl_out_ready``), power 143.06 mW, the routing tool
row tried again and still failing on the 48 bond terminals only. The record check passed 19 of 19, with
``excepted_endpoints=5905`` and ``timed_endpoints=33064``: the same counts as on A's layout, so with the new reset
exceptions the counts no longer follow the layout. (Its ``--release`` run at the chip had not ended when this record
was written; the channel's ended SIGNOFF PASS.)

Cause
-----

``flow/common/scan_stitch.tcl`` ends by removing the tie cells that drove the scan outputs, for each net in
``lsort -unique $tied_nets``. The list holds OpenROAD object handles, whose text is the object's memory address,
least significant byte first, so the sort follows the addresses. The addresses move with every allocation before
them: the length of the build folder's path, the environment's size, and whatever else a machine's session holds.
The removal order decides which free slots of the instance table the next stage's new cells take, so the detail
stage's port buffers got other numbers and places, and everything after it followed. A and B matched by chance: the
sort compares a few handles, and their order came out the same in both. Both ECO scripts destroyed the touched nets'
wires in a sort of the same kind (``lsort -unique $touched``), which is why their databases' bytes changed from run
to run.

The fix takes each of these lists in the order of the nets' names (``lsort -unique`` over ``getName``, then
``findNet``). With it, the stitch stage on A's ``global.odb`` gave one file, byte for byte, from three folders
(``/var/cache/lohja-tia/exp/fx1``, a folder 48 characters longer, ``/tmp/fx3``) and three environments (C locale and
an empty HOME; ``C.UTF-8``, ``/root`` and a 2,000-character variable; three extra variables); the old script gave two
different files from two of them. The channel ECO with the fix, run twice from two checkouts on A's routed database
and parasitics, gave the same ``route_eco.odb`` byte for byte (the same edits as before: one slew driver, setup
-0.077 -> +0.103 ns in two steps), where four runs of the old script had given four files. No other sort or dictionary of the flow orders objects by their handles: the
other ``lsort`` calls sort names or numbers, and the dictionaries keyed by handles keep their insertion order.
``scripts/check_placed.tcl`` sorts handles in ``cone_sources`` to remove repeats; the check only asks whether a name
is among them, so its verdict does not follow the order.

A pair of builds of the fixed flow
----------------------------------

Commit 8424b7f, two fresh clones built side by side from 20:40 with ``make channel-eco-parasitics``,
``channel-abstract`` and ``signoff-chip-build`` at ``THREADS=8``: P1 at ``/var/cache/lohja-tia/fixA/lohja-tia`` in the
session's environment, P2 at ``/var/cache/lohja-tia/fixB_other/deeper/path/lohja-tia`` started with ``env -i``, an
empty HOME, ``LANG=C.UTF-8`` and a 3,000-character variable. The machine was loaded to about three times its cores by
the release run of 501f121 and the ECO runs beside them (channel route 3,184 s and 3,206 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - P1 against P2
   * - channel synthesis to clock tree, detailed route
     - the same files, byte for byte; ``stitch.odb`` is also the file that the stitch stage gave in the three
       environments above
   * - slack run for the ECO's parasitics
     - the same figures: setup -0.056 ns (``rst_n`` into ``u_bank``'s clock gate), hold +0.025 ns at the fast corner;
       a third channel layout, as expected from the new removal order
   * - channel ECO (setup sizing -0.098 -> +0.102 ns in two steps, 0 antenna rounds, 0 router markers), finish,
       extraction, views
     - ``route_eco.odb`` and ``final.odb`` now the same files, byte for byte, as are the final DEF, both netlists, the
       LEF and the three Liberty views; the GDS equal by ``strmcmp`` (its dates differ) and the four SPEF files equal
       without their ``*DATE`` line. ``compare_builds.py`` listed 19 channel files equal in bytes and 5 in content
   * - chip synthesis, floorplan, macros, scan, power grid, global placement, stitch, placement, clock tree and its
       repairs, global route, detailed route (``route.odb`` at 22:37)
     - the same files, byte for byte; the chip's finish, slack run, ECO and the sign-off of either build did not run
       before the session ended

Changes
-------

* ``flow/common/scan_stitch.tcl``, ``flow/tia_channel/eco.tcl`` and ``flow/tia_chip/eco_route.tcl`` take their nets
  in the order of the nets' names (Cause). This is the fix. It gives the channel a new layout (the pair above), so
  release 1.0's figures do not carry over to the next release.
* ``flow/common/run_stage.sh`` runs every stage in a fixed environment: ``env -i`` with the caller's PATH, the kit
  and flow folders, an empty HOME inside the build, ``LC_ALL=C``, ``TZ=UTC`` and ``TMPDIR=/tmp``. The pairs above
  did not show the dependence, which came through memory addresses (Cause); this is a guard, not the fix. Each stage log now starts with the
  machine (processor vendor, family, model and stepping, a hash of its feature flags, cores, memory, kernel) and the
  sha256 of the OpenROAD and Yosys programs, and the tools' hashes are inputs of the stage's stamp, so that a new
  tool build reruns the stage and the next pair of layouts can be traced to what differed.
  ``scripts/release.sh`` writes the processor, path, HOME and environment size into ``build/release/summary.txt``.
* ``scripts/compare_builds/compare_builds.py`` compares two build folders at both levels, byte for byte and, where
  bytes differ, by content (SPEF without its date, GDS by ``strmcmp``, databases by a listing that OpenROAD writes).
  On two made-up builds with one DEF changed, one file in one build only and two unreadable databases it reported
  ``DIFFER``, ``ONLY`` and ``ERROR`` and exited 1; with the DEF put back it exited 0.
* The verdict no longer follows the router's diodes. The two reset exceptions of ``constraints/tia_chip.sdc``
  (``set_max_delay 16.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``, ``cap_rst_n`` and
  ``trst_n``) had no ``-to``, so they also covered every pin of the reset nets at which no check ends: the bond
  pads' pins, the antenna diodes that the flow puts beside the partitions' inputs and those that the router adds.
  Both now end ``-to [all_clocks]``. On A's chip, ``signoff run --only exceptions,constrained`` read, against the
  old constraints:

  .. list-table::
     :header-rows: 1

     * - Figure
       - Before
       - After
     * - ``excepted_endpoints``
       - 5,941
       - 5,905
     * - ``timed_endpoints``
       - 33,082
       - 33,064
     * - pins no longer timed, per mode (from the sign-off's audit of each mode)
       -
       - func and bist: the three reset bond pads' pins and ``_15129_/B`` (the reset bypass input that
         ``test_mode`` at 0 blocks); shift and capture: the three pads' pins and ``channel_diode_174/A`` and
         ``channel_diode_367/A``

  No pin with a check left the exceptions, both checks passed with no unconstrained endpoint, and the count of
  exceptions (28) and their bounds did not change. The figures in ``runs/signoff.csv`` for the exceptions and
  constrained checks were written from that database with ``--record --only``; the release run renews them all.
  An antenna diode that the router puts on a reset net is now outside every exception in every mode, so two layouts
  with different diodes give the same counts.

Chip ECO
--------

The chip's ECO made the same edits in A and B (the same ``eco_sizes_func.txt`` and ``eco_sizes_capture.txt``, 4 and 3
gates, 0 router markers). Its database ``route_eco.odb`` differs in bytes from offset 15,198,438, as the channel's
does, and the listings of the two databases (118,627 instances, 27,734 nets) are the same file.

Not done in this record
-----------------------

* Release 1.0.1, a release run of the fixed flow, has not run: the pair of the fixed flow reached the chip's detailed
  route when the session ended, and neither build was signed off. ``runs/signoff.csv`` still holds release 1.0's
  figures, apart from the two exception counts above, so the record check will hold a release run of the new
  layout to them until the release run renews them with ``--record``.

