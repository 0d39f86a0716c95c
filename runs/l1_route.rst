L1: global and detailed route
=============================

Global route runs on M2 to M7 for signals and M4 to M7 for the clocks, with
the platform's 0.25 adjustment on every layer and no ``-allow_congestion``, so
any overflow stops the stage. It needed ten extra iterations and then came out
clean::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              403506        185031           45.86%             0 /  0 /  0
   M3              624744        338318           54.15%             0 /  0 /  0
   M4              495746        176947           35.69%             0 /  0 /  0
   M5              504840        103993           20.60%             0 /  0 /  0
   M6              347600         88391           25.43%             0 /  0 /  0
   M7              369778         15830            4.28%             0 /  0 /  0
   Total          2746214        908510           33.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 653121 um

The clock tree's parasitics on the routed guides cost 62 ps of setup against
the placement estimate, and the repair in the same session closed both checks
at SS and FF together:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the first route
     - After repair
   * - Setup WNS (ns)
     - -0.062
     - 0.000 (+0.6 ps)
   * - Setup TNS (ns)
     - -6.185
     - 0
   * - Hold WNS (ns)
     - -0.025
     - +0.002
   * - Repairs
     -
     - 8 slew buffers, 33 setup buffers, 70 resized, 438 hold buffers

``check_antennas`` found no violation, as expected, since the kit's technology
LEF has no antenna rules. The stage took 1,325 s on 7 threads, of which global
routing itself was 2 min 41 s and pin access most of the rest.

The first detailed route stopped at once, because this OpenROAD refuses
``detailed_route -bottom_routing_layer``::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers`` before it routes.

Detailed route
--------------

The second attempt started at 20:14 on 8 threads. Pin access took 8 min 21 s,
and the first of the router's iterations 44 min 34 s, with 21.3 GB at its peak.
It left 24,580 markers, mostly on M2 and M3::

   [INFO DRT-0199]   Number of violations = 24580.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1184      0    310      0    118      0     18      0      8      0      0
   Metal Spacing      105    594      0   1673      0    357      0    152      0     42      0      1
   Short                0   2028     90    880     35    298     31    117     10     63      4     15
   eolKeepOut           0   6984      0   1088      0    576      0     84      0     27      0      0
   Total wire length = 525310 um.

The second iteration reached 10% in 8 min 43 s, which put the whole route
hours away, so we stopped it at 21:18. There is no routed database, GDS or
full sign-off run from L1. The best database is ``5_1_grt.odb``. The crowding on M2 and M3
(46% and 54% at global route) is where the next run should start: a higher
global-route adjustment on M2 and M3, judged at global route, before the
router is started again.

Checks on the globally routed database
--------------------------------------

``scripts/check_floorplan.tcl`` passed every item on ``5_1_grt.odb`` with
``CHAINS=1``: no cell and no M1 to M3 supply wire in the keep-out (signal wires
do not exist yet), SLVT 8.1% of 63,511 cells, 66.7% utilization with the
macros, spares 2.21% of cell area with every cell within 17.7 um of a group,
and 15,937 scan flops on 16 chains. Its negative target, run on the placed
database, failed on the turned macro, the cell and the M2 wire in the
keep-out and the SLVT share (48.2%), as intended. It does not yet break the
spare items.

The early sign-off on the same database
(``signoff run signoff/waxwing.toml --early build/waxwing/5_1_grt.odb``)
passed all that it judges::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 109 s
   SIGNOFF PARTIAL waxwing (not signed off): 5 passed; ...

No picture of the routing was made, because no routed database exists.
