tia_channel route 3: port buffers and a slew margin
===================================================

This run rebuilt the channel from the placement stage with the flow of commit dc6b537 (``make channel-abstract
THREADS=8``; synthesis, floorplan, scan, power grid, global placement and stitch were unchanged from route 2 and
were not run again), and then ran the full sign-off with ``--record`` (``signoff run signoff/tia_channel.toml
--record --out build/signoff/tia_channel -j 6``) from a checkout of commit d1ef657, whose pending list no longer
has the channel's electrical row.

Changes against route 2
-----------------------

Each answers the one item that route 2's sign-off left open (electrical):

* ``buffer_ports`` at detailed placement puts a buffer beside every port: 107 inputs and 82 outputs got a
  ``sg13g2_buf_1`` (``flow/tia_channel/detail.tcl``). Route 2 had 84 ports that met logic directly.
* ``repair_design -slew_margin 20`` at detailed placement and at global route (``flow/tia_channel/route.tcl``).
  Route 2 met the SRAM data-input slew limit before routing and missed it after extraction (A_DIN[21] of
  ``u_prefix_ram`` at 0.653 ns, A_DIN[39] of ``u_tree_ram`` at 0.637 ns, against 0.595 ns).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - detailed placement and repair
     - 89 s
     - 189 port buffers; repair_design inserted 1,284 buffers in 32 nets; 65% utilization; setup -0.11 ns (placement
       estimate, ideal clocks)
   * - clock tree
     - 105 s
     - -1.46 ns setup before repair, -0.15 ns after (TNS -3.28 ns), +0.05 ns hold with 434 hold buffers
   * - global route
     - in route
     - no overflow (38.1% of the resources used); -0.56 ns before repair, +0.01 ns setup and +0.05 ns hold after,
       57 hold buffers
   * - detailed route
     - 1,340 s for the whole stage, with antenna repair
     - markers 10,590, 2,020, 1,641, 21, 1, 1, 0; after the antenna round 48, 2, 0; 0 antenna nets
   * - finish, extraction, views
     - 15 s, 17 s, 32 + 18 + 19 s
     - GDS, DEF, netlists, SPEF, three Liberty views (one corner a session), LEF

Sign-off
--------

The full run ended, after 2,544 s::

   SIGNOFF PASS tia_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``record`` wrote the channel's figures to ``runs/signoff.csv``. From the report:

* slack, slow corner: setup +0.124 ns (``rst_n`` into the record bank's clock-gate enable) in func, capture and
  bist; recovery +1.499 ns; hold +0.153 ns slow, +0.079 ns typical, +0.021 ns fast; the outputs' setup +0.273 ns
  and hold +0.163 ns (fast);
* electrical: no pin over a limit in any mode; worst slew 0.537 ns at ``u_tree_ram`` A_DIN[47] against 0.595 ns;
  no port meets logic without a buffer;
* clocks: port skew 0.224 ns slow (limit 0.5 ns), clock slew 53.9 ps typical;
* IR drop 0.090% on VDD and 0.083% on VSS (limit 0.6%); power 53.94 mW on the workload (typical corner);
* DRC: 862 KLayout rules, no marker; LVS: 107,662 instances, 44,642 nets and 194 ports compared, no fault;
  routing: 0 violations, 0 opens of 44,375 nets; antenna: 0 nets;
* coverage 99.05% of lines and 97.82% of branches; mutants 27 of 30 caught (3 proved equivalent), control 19 of
  20.

An earlier start of the same sign-off on this build was stopped once its electrical check had passed every item
and failed only on the pending row that route 2's miss had needed; the row was removed and the run started again.

The views of this run are the ones that chip routes 6, 8 and 9 read.

.. image:: images/tia_channel_routed.png
