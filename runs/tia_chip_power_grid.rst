Chip power grid: Metal5 straps
==============================

The first chip grid followed the plan to the letter: a TopMetal1 and TopMetal2 core ring, Metal1 followpins, Metal5
straps across the whole core at a 37.8 um pitch, and TopMetal1 and TopMetal2 straps at 75.6 um.
It was run with ``make chip-pdn`` on a placeholder channel view (1700 x 620 um, supply pins on TopMetal1), because
the channel abstract did not exist yet.

pdngen stopped on the rows of the east routing channel beside ``u_ch0``::

   [WARNING PDN-0178] Remaining channel (2160.0000, 1882.2200) - (2229.6000, 1897.7800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (2160.0000, 1901.1200) - (2229.6000, 1916.6800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The rows reach TopMetal1 through stacked vias from Metal1, since Metal1 and Metal5 both run east to west and never
cross.
Each stack needs a Metal5 landing, and the 2.2 um Metal5 straps of the other net left no room for it in the 18.9 um
gaps between them.
The 72 um channels beside the partitions also held only one TopMetal1 strap at the 75.6 um pitch, so every row there
that lost its stack lost its only connection.
A Metal5 pitch of 75.6 um (run with the same command) failed the same way, and ``pdngen -skip_trim`` changed
nothing.

Fix
---

The Metal5 straps were kept to the result buffer, where they cross its Metal4 supply pins in a macro grid, and the
TopMetal1 straps were set to a 37.8 um pitch so that both nets cross every routing channel.
The core grid is now Metal1 followpins, TopMetal1 and TopMetal2, with Metal1 joined to TopMetal1 directly.

.. list-table::
   :header-rows: 1

   * - Grid
     - Metal5 in the core
     - TopMetal1 pitch
     - pdngen
     - Time
   * - as planned
     - 2.2 um at 37.8 um
     - 75.6 um
     - PDN-0179, 18 rows unconnected
     - 64 s
   * - Metal5 at 75.6 um
     - 2.2 um at 75.6 um
     - 37.8 um
     - PDN-0179
     - 60 s
   * - now
     - over the result buffer only
     - 37.8 um
     - passes
     - 3 s

What is not checked
-------------------

The plan names Metal5 straps in the core grid, and the grid now has them only over the result buffer, so the plan's
grid description must follow this change.
Static IR drop has not been run on either grid, so whether the core reaches its 1.0% share without Metal5 is open.
The run used the placeholder channel view, so the channels' own TopMetal1 pins were not the real ones.

Third attempt: straps between the rails
---------------------------------------

The grid was drawn again for the chip on its 2,388.96 um core, with ``make chip-pdn`` on channel views written from
the placed partition, and then for the partition itself from its scan database.
Metal1 and Metal5 both run east to west, so a Metal5 strap that covers a rail sits where that rail's stack to
TopMetal1 needs its Metal5 landing.
The strap was first laid on a rail of its own net, VDD on the second rail above the core edge and VSS nine rows
higher, every 75.6 um, 1.6 um wide.
pdngen stopped on six rows of the south band between the keep-out and the result buffer, each the row under a
strap::

   [WARNING PDN-0178] Remaining channel (643.3400, 392.9000) - (2363.0400, 404.6800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (643.3400, 423.1400) - (2363.0400, 438.7000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Moving the straps to the middle of a row gave the same six rows at 1.6 um, and the same straps at 0.8 um passed,
with one warning at the result buffer's halo, where a VSS TopMetal1 strap crosses the buffer grid's own Metal5
strap::

   [WARNING PDN-0110] No via inserted between Metal5 and TopMetal1 at (2365.4400, 397.0200) - (2366.2200, 399.2200) on VSS

At 0.8 um a strap lies 1.49 um from each of its rails' centres, which leaves room for a landing of either net on
both sides.
The same straps pass pdngen in tia_channel.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Metal5 in the core
     - pdngen
   * - 1 (first chip grid)
     - 2.2 um at 37.8 um, placed without regard to the rails
     - PDN-0179, 18 rows unconnected in the east channel
   * - 2
     - 2.2 um at 75.6 um
     - PDN-0179
   * - 3a
     - 1.6 um on its own net's rails, pairs every 75.6 um
     - PDN-0179, six south band rows
   * - 3b
     - 1.6 um in the middle of a row
     - PDN-0179, the same six rows
   * - 3c
     - 0.8 um in the middle of a row
     - passes at both levels

Attempt 3c was judged on the placed and globally routed trial layouts before either level adopted it.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Without core Metal5
     - With 3c
   * - tia_chip
     - Metal5 resources at global routing
     - not measured on this outline
     - 1,087,387 of 1,158,688 (6.15% reduced, the 0.05 reserve included), no overflow on any layer
   * - tia_chip
     - static IR drop on the placed database (``make chip-placed-ir``)
     - 0.700% VDD, 1.200% VSS
     - 0.699% VDD, 1.200% VSS, against the top's share of 1.259%
   * - tia_chip
     - setup slack after global-route repair, slow corner, func
     - not measured on this outline
     - +0.04 ns
   * - tia_channel
     - Metal5 resources at global routing
     - 381,687, 28.59% used
     - 370,894, 29.49% used, no overflow on any layer
   * - tia_channel
     - setup slack after detailed placement
     - -0.11 ns
     - -0.11 ns

The column without core Metal5 on the chip is the same placed database with the core's Metal5 straps removed.
The 0.8 um straps change the static drop by less than the solver's three printed digits, since Metal5 is thin
beside TopMetal1 and TopMetal2.
Removing all TopMetal2 shapes from the placed database did not change the figure either, so the placed estimate
does not show how the drop divides between the upper layers; the sign-off IR check on the routed database and
``make ir-combined`` remain the measures of the drop.
