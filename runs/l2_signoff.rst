L2: make signoff from a clean checkout
======================================

L2 is the first run of ``make signoff THREADS=8`` on a clean clone, from
synthesis of the frozen RTL towards GDS and the full sign-off. The clone was
made from commit ``9bb451c`` and placed next to the locked limits, so that the
lock is compared. While detailed routing ran, the clone was brought to commit
``a9f6072``. That changed only scripts of stages that had not started yet
(``flow/extract.tcl``, ``scripts/check_floorplan.tcl``) and added
``scripts/check_reserve.tcl``, so every stage before the detailed route ran
from ``9bb451c`` as committed.

Stage times
-----------

Times are wall clock on 8 threads, from ``logs/stage_times.txt``. The
clock-tree repair and the first detailed-route iteration shared the machine
with trial runs, and took longer than in L1 for that reason and because of the
respin reserve.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 259 s
     - 49,508 cells
   * - floorplan, scan replacement, power grid
     - 42 s
     - core 117.5 x 180.1 um at 52.0%
   * - global placement
     - 267 s
     -
   * - spares, scan stitching
     - 27 s
     - 77 spare groups, 16 chains
   * - detailed placement and setup repair
     - 80 s
     - setup WNS +0.041 ns (SS, ideal clocks)
   * - clock tree
     - 55 s
     - 2,060 tree buffers
   * - macro taps, balance, repair at SS and FF
     - 2,699 s
     - setup 0, hold +2 ps, 6,153 hold buffers
   * - global route and repair
     - 1,356 s
     - 0 overflow, setup -0.35 ps against the reserve, hold +2 ps
   * - detailed route
     - 15,858 s
     - 0 markers after seven iterations
   * - extraction for the ECO
     - 66 s
     -
   * - timing ECO
     - running
     - 47 setup and 227 hold endpoints repaired, 612 nets rerouted

Placement
---------

.. image:: l2_placement.png

From ``reports/place_summary.txt``::

   setup_wns_ns 0.041
   instances 57313
   utilization_pct 59.8 (cells and macros over the core)
   slvt_pct 8.8
   spare_groups 77
   spare_area_pct 2.49
   spare_worst_distance_um 18.1 (_52528_)

Each scan chain now leaves through an AND with ``scan_mode`` before its port
buffer. On the global-route netlist of L2 the four-state reset simulation
(``scripts/xcheck_sim.sh``) passes, with every control output known in 72
sampled cycles, and the scan shift simulation passes on all 16 chains (16,059
flops, longest chain 1,063). In run G1, ten ``scan_out`` bits had stayed
unknown after reset, because their chains ended on flops without reset.

Clock tree
----------

``scripts/check_clock.tcl`` on ``4_cts.odb``, with parasitics estimated from
placement and the tree on M5:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion, mean and range
     - 429.7 ps, 402.1 to 461.4 ps
     - 250.9 ps, 233.3 to 270.5 ps
   * - ``axi_clk`` insertion, mean
     - 432.0 ps
     - 250.1 ps
   * - port registers, worst off the mean (bound 58.8 ps)
     - 26.0 ps
     - 17.2 ps
   * - macro clock pins, ahead of the register mean
     - 102.2 to 133.4 ps
     - 70.3 to 78.3 ps

The macro taps took 6 delay buffers and the ``axi_clk`` balance 13 buffers.
Estimated at TT on the unrepaired tree, the worst clock-pin slew is 52.9 ps
against sign-off's 60 ps for ASAP7.

Respin reserve
--------------

The flow now times every path through ``hold_s`` and ``forward_s`` 150 ps short
of the period (``flow/respin_reserve.tcl``). ``scripts/check_reserve.tcl``,
which uses the committed SDC alone:

.. list-table::
   :header-rows: 1

   * - Database
     - ``hold_s``
     - ``forward_s``
   * - C1 placement, before the change
     - 35.1 ps
     - 59.2 ps
   * - L2 placement
     - 175.0 ps
     - 162.5 ps
   * - L2 global route (placement parasitics, propagated clocks)
     - 170.5 ps
     - 167.6 ps

The routed figure is still open.

Global route
------------

The adjustments are now 0.5 on M2, 0.4 on M3 and 0.15 above, after L1's first
detailed-route iteration left most of its markers on M2 and M3::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              272203        147197           54.08%             0 /  0 /  0
   M3              488867        289127           59.14%             0 /  0 /  0
   Total          2735943        924274           33.78%             0 /  0 /  0

After the first route the setup WNS was -18.5 ps, most of it the reserve, and
hold -7.4 ps. The repair added 6 slew buffers, 4 setup buffers and 437 hold
buffers, and left setup at -0.35 ps against the reserve and hold at +2 ps.

Detailed route
--------------

Pin access found an access point for every pin (232,025 pins, none without).
The first iteration left 21,195 markers, against 24,580 in L1::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    809      0    145      0    133      0     21      0      5      0      0
   Metal Spacing      218    390      0   1208      0    494      0    212      0      9      0      0
   Recheck             24   3665      0   2573      0    876      0    216      0     39      0      4
   Short                0   1287     43    437     19    381     42    309      9     65      4      0
   eolKeepOut           0   5544      0    547      0    661      0    132      0     15      0      0

The second iteration, 85 minutes long, brought them down to 3,378, and the
third, 65 minutes long, to 2,297. After that the router worked only near its
markers, and the route ended clean after 4 h 12 min (peak 23.5 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers after it
     - 21,195
     - 3,378
     - 2,297
     - 56
     - 4
     - 4
     - 0
   * - Time
     - 60 min
     - 85 min
     - 65 min
     - 36 min
     - 3 min
     - 10 s
     - 3 min

From the log::

   [INFO DRT-0199]   Number of violations = 3378.
   [INFO DRT-0267] cpu time = 10:58:11, elapsed time = 01:24:45, memory = 20871.05 (MB), peak = 23510.06 (MB)
   [INFO DRT-0199]   Number of violations = 2297.
   [INFO DRT-0267] cpu time = 08:21:42, elapsed time = 01:04:47, memory = 20515.01 (MB), peak = 23510.06 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 32:11:33, elapsed time = 04:12:24, memory = 20261.97 (MB), peak = 23510.06 (MB)
   Total wire length = 530339 um.
   Total number of vias = 722349.

Timing ECO
----------

The ECO stage extracted the routed database and read it at SS and FF with the
SDC and the flow's respin reserve. It found setup at -21.0 ps (47 endpoints)
and hold at -3.8 ps (227 endpoints)::

   Routed: setup WNS -21.0 ps, TNS -358.7 ps, hold WNS -3.8 ps
   [INFO RSZ-0032] Inserted 227 hold buffers.
   ECO: 612 wires removed for rerouting

It resized 8 cells for setup, added 227 hold buffers, and rerouted the 612
nets of the cells that changed or moved.

The layer adjustments took off only 14% of the first iteration's markers. Cell area per 5 um bin
on the global-route database shows why: the region west of the macros
averages 68% and has 71 bins at 80% or more, while the east averages 53%. The
west holds most of the logic and all 1,220 west pins, so the 52% outline
leaves it crowded once scan, the tree and about 6,600 hold buffers are in.

Much of that crowding is hold repair on the shift links. The global-route
database holds 6,590 hold buffers (672.6 um2, about 7% of the cell area), of
which 5,508 drive a scan-in pin and 5,489 lie west of the macros. The chains
are stitched by location before the clock tree exists, so neighbouring flops
often hang on different leaf buffers and their skew at FF exceeds the
clock-to-output time of the link. Stitching each stripe in the order of the
tree's leaves after clock-tree synthesis would take most of those buffers, and
their nets, out of the west region.

That stage is now in the flow (``flow/scan_restitch.tcl``, between the tree
and its repair), after one trial on L2's tree database. The clock-tree repair
then ran as committed, on 4 threads beside the detailed route:

.. list-table::
   :header-rows: 1

   * - Figure
     - L2
     - Trial with reordered chains
   * - links between different leaf nets
     - 11,903 of 16,043
     - 2,833
   * - endpoints with hold misses before repair
     - 6,623
     - 1,977
   * - hold buffers
     - 6,153
     - 1,447
   * - buffers from electrical repair
     - 3
     - 246
   * - setup buffers
     - 43
     - 60
   * - setup and hold after repair
     - 0 and +2.00 ps
     - 0 and +2.01 ps

The scan shift simulation passes on the trial's repaired netlist with the new
order (16 chains, 18,997 bits). ``make`` then ran the committed stage and the
clock-tree repair on L2's placement in ``build/`` on 4 threads (run L3, 1,780
s for the repair) and got the same 1,977 hold endpoints and 1,447 hold
buffers, with 58 setup buffers. Its global route (2,173 s) came out with no
overflow but with 16% more routing demand than L2, because the leaf groups are
visited in placement order and a chain now jumps between groups across its
stripe::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              272203        147857           54.32%             0 /  0 /  0
   M3              488867        320402           65.54%             0 /  0 /  0
   M5              578136        234966           40.64%             0 /  0 /  0
   Total          2735943       1075662           39.32%             0 /  0 /  0

After its repair, setup stood at -1.41 ps in the flow's timing with the
reserve and hold at +1.79 ps. Whether the fewer cells or the longer links
weigh more in detailed routing has not been tried; ordering the groups by
distance as well is the obvious refinement. The longer links cost 243 more buffers from
electrical repair, which leaves about 4,450 fewer cells in all. The trial has
not been routed; L2 itself runs without the stage.
