E2: routing B1's changed nets with every other wire held
=========================================================

E1 found that the ECO route takes an hour because the router reroutes nets
around markers that come with reading a routed database back
(``runs/e1_eco_route.rst``). E2 routes only the changed nets instead. We
write the ECO database as DEF, turn every other net into special wiring with
exactly its shapes, route the changed nets in a scratch design read from that
DEF, and write their wires back into the ECO database with the wire encoder.
The router never sees a held net as its own to move.

The stage is ``flow/b1_route.tcl`` with the DEF script
``scripts/b1_route_def.py``, run by ``make b1-route-held`` from
``mk/b1_route.mk``. Its database is ``b1/b1_route/5_3_eco.odb``, so the route
recipe in ``mk/b1_flow.mk`` is unchanged.

Steps
-----

Each OpenROAD step is a session of its own, chosen by ``ECO_ROUTE_STEP``.
The times below are from one ``make b1-route-held THREADS=2``, each step under
``/usr/bin/time -v``, on a copy of a B1 ECO database built on an earlier A0
layout, with 30 changed nets.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Wall time
     - Peak memory
   * - export
     - ECO database to DEF, the nets to route (two or more pins, no wire),
       every net's guides, wire widths, spacings and via shapes
     - 6 s
     - 0.6 GB
   * - hold
     - DEF with 59,721 held nets as special wiring and 30 regular nets
     - 7 s
     - 0.7 GB
   * - hold_check
     - each held net's special boxes against its wire in the ECO database
     - 28 s
     - 1.7 GB
   * - route
     - LEFs and the held DEF, the ECO's guides, ``detailed_route``
     - 7 min 13 s
     - 5.0 GB
   * - wires
     - the routed nets' paths, vias and patches as a Tcl list
     - 1 s
     - 0.3 GB
   * - splice
     - the encoder writes those wires onto the 30 nets
     - 5 s
     - 0.6 GB
   * - verify
     - written database against the ECO database, net by net, and
       ``check_antennas`` on each changed net
     - 21 s
     - 1.0 GB
   * - check
     - changed nets against the routed DEF, their connectivity from LEF pin
       shapes, and their distance to non-default-rule nets
     - 11 s
     - 0.6 GB
   * - drc
     - ``drt::check_drc`` in a box 1 um around each changed net's cells
     - 4 min 6 s
     - 5.5 GB

The whole stage took 12 min 38 s on two threads. The full route took
61 min and 24.0 GB on eight threads for B1E's 28 nets (``runs/b1_eco.rst``),
on L7's database rather than this one. The route step spends 1 min 31 s on
pin access for all 287,921 instances and about 2 min 13 s on each of the
first two passes, which still visit the whole die. We did not time it on more threads.

The special wiring keeps every segment's width and extension, each via, and
each patch as a rectangle. The hold check compared 1,416,334 shapes of 59,613
wired nets and found none different. Special wiring carries no non-default
rule, so the clock nets' double spacing is held by routing blockages around
their shapes, one spacing wider (17,396 blockages on M2 to M7 around 429
nets). M1 gets none, because the cells' pins lie there.

Result
------

The router ended its fifth pass without a marker and wrote 501 um of wire
and 809 vias. The checks of the spliced database:

.. code-block:: text

   hold check: 59613 nets, 1416334 shapes compared, 0 differ
   ECO route: 59723 nets with the same wiring, 30 changed nets wired, 0 differ, 0 added
   ECO route: antenna check of 30 changed nets, 0 with violations
   check: 30 of 30 changed nets wired exactly as routed
   check: 30 of 30 changed nets connected
   check: 0 changed-net shapes closer to a non-default-rule net than its spacing
   ECO route: 38 markers in the boxes of 30 changed nets, 5 of them on a changed net

The same boxes on the ECO database before the route hold 33 markers, all 33
of them still there afterwards. They come from reading the route back, as in
E1. The five new ones fail the stage:

.. list-table::
   :header-rows: 1

   * - Marker
     - Layer
     - Changed net
     - Held net
   * - Corner Spacing
     - M2
     - ``u_axi_regs.fence_while_full_hold``
     - ``_06068_``
   * - Corner Spacing
     - M3
     - ``spare_2_1_low``
     - ``_09473_``
   * - Corner Spacing
     - M2
     - ``u_axi_regs.fence_while_full_clear_n``
     - ``_09593_``
   * - Corner Spacing
     - M3
     - ``net10460``
     - ``net10286``
   * - Corner Spacing
     - M2
     - ``spare_2_6_low``
     - ``_30613_``

The router counted none of them, so it does not check corner spacing between
its own wires and special wiring. We did not trace why in its source. The
kit's KLayout deck has a 20 nm corner-to-corner rule on M2 and M3 (M2.S.6,
M3.S.6), so these markers would likely fail sign-off's DRC. Sign-off was not
run.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Outcome
   * - All other nets special, no blockages
     - Route clean in 7 min 6 s, but 18 shapes of four changed nets lay
       closer to five clock nets than their rule's spacing (for example
       24 nm against 48 on M4). The blockages above came from this.
   * - Clock nets kept regular with their wires and guides
     - The router's first pass reached 10% after 9 min 18 s and 7.2 GB,
       the incremental mode of E1. Stopped.
   * - Every net within 100 nm of a changed net's guides kept regular
       (3,283 nets)
     - Pin access took 14 min 17 s, and the first pass met 2,290 markers
       halfway through at 14 GB. Stopped.
   * - Only the five held nets of the markers kept regular
     - Route clean in 10 min 41 s, but the router rewired ``net10286``, so
       that net was no longer held.

Each check was seen to fail once. ``make b1-route-negative`` widens one held
segment (``hold check: FAIL``), removes one held net's wire from the spliced
database (``ECO route: FAIL``) and drops one M1 via of a changed net
(``check: FAIL net _17567_ in 2 parts``). The spacing check failed on the
first variant, and the box check fails on this input.

What was not checked
--------------------

* Sign-off's DRC, LVS and antenna checks, and the rest of B1's flow after
  this stage (``flow/final.tcl`` and the GDS).
* Timing with the new wires.
* The stage on L7's B1 database, and on more than two threads.
* Markers outside the boxes. The verify step shows that no wire outside the
  changed nets moved, so none can be new.
* DEF features this database does not use. The DEF script stops on masks,
  virtual segments, styles, polygons and a changed net on a port.
