E1: why the ECO route takes an hour
===================================

Every ECO route so far took about an hour whatever it had to route. L5's
first ECO (14 nets) and L6's (55 nets, then 60) held at some 1,330 spacing
markers on M1 and M2 for three passes and cleared them only in the fourth
(``runs/l6_signoff.rst``). E1 asked whether the edit causes them.

An unchanged route
------------------

A copy of L6's routed database (``5_2_route.odb``, 59,763 nets with wires,
727,144 guides) went through ``detailed_route`` with no edit at all, on six
threads. Its first pass found the same markers as the ECO routes did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1329.
   Viol/Layer          M1     M2     M3
   Metal Spacing      546    781      2
   [INFO DRT-0267] cpu time = 02:28:01, elapsed time = 00:27:37, memory = 20590.86 (MB), peak = 22473.46 (MB)

The detailed route that wrote this database had ended with no marker, so the
markers come with reading the routed database back, not with the ECO's
change. The run was stopped in its second pass, since the count was all it
was for.

What the router does on a routed database
-----------------------------------------

In this OpenROAD version (26Q2) the detailed router checks whether any net
already has wires. If so, its first three passes, which would otherwise rip
up and reroute everything, run in an incremental mode that routes only nets
without wires and leaves the others as they are. Markers found in those
passes stay. From the fourth pass the router rips up the nets at each marker,
and that is where the 1,330 markers cleared in L5 and L6. Each of the first
three passes still visits the whole die, about 15 minutes on 12 threads.

The ECO's full ``global_route`` only gives new guides, so the incremental
sequence of ``signoff help closing`` (``-start_incremental`` and
``-end_incremental`` around the edits) can't remove these markers. It would
save the full global route, which is a small part of the ECO session.

What was not done
-----------------

* The markers' cause inside the router's reading of its own output was not
  found. The database holds 72,048 patch rectangles on M2 and none on M1,
  and the marker split (781 on M2, 546 on M1) fits patches and pin access
  shapes, but no marker was traced to a shape.
* A check of the whole database with ``drt::check_drc`` needed over 42 GB
  and was stopped by the kernel. Checks of small boxes report markers at the
  box edges, so they say nothing about the full route.
* Holding the untouched nets as special or fixed wires, so that the router
  sees only the changed nets, needs each wire's shapes. The Tcl and Python
  bindings of ``dbWireDecoder`` return no patch rectangle (``getRect`` takes
  output arguments that have no binding). The raw opcodes and operands can
  be read with ``dbWire getOpcode`` and ``getData``, so the conversion is
  possible, but it was not written.

The ECO route therefore still takes about an hour, and B1's route of the
changed nets will take as long.

Cause, found later (E1G)
------------------------

The markers belong to nets with a non-default rule. The tree builder gives
the clock nets one by default (``CTS_NDR_0``, default widths at double
spacing, 36 nm on M1 to M3 against 18 nm), and the router draws their pin
vias and their short M1 and M2 pieces with the default rule, marked as
tapered. The routed database keeps the wires but not the taper marks, so a
router that reads it back holds those pieces to the double spacing. At a
clock buffer's input the via's M1 landing then stands 34 nm from the pin's
next stub and 18 nm from the cell's own M1 obstruction, which passes the
default rule and fails the non-default one. The second gap lies inside the
cell, so only a rip-up and redraw clears it, and the router does that from its
fourth pass.

This was shown on the kit's example design ``gcd`` built by the stock flow on
this machine, not on Waxwing-OE (3 threads):

.. list-table::
   :header-rows: 1

   * - Route of the routed ``gcd`` database
     - Markers in the first pass
   * - read back and routed again
     - 4, M1 spacing, each on ``clknet_0_clk``
   * - the same, with the rule taken off the two clock nets
     - 0
   * - written as DEF, read back with guides, routed again
     - the same 4
   * - routed again in the session that routed it
     - 0
   * - five nets freed, rule kept
     - 4, 4, 4, then 0 markers, four passes, 16 s
   * - five nets freed, rule held off the routed nets
     - 0 markers, one pass, 3 s, clock wires unchanged

``flow/eco_route.tcl`` now holds the rule off every net that keeps its wires
while the router runs and puts it back before the database is written. A
freed clock net keeps its rule. A new wire can then pass a clock wire at the
default spacing, which the kit's rules allow and only the tree's own rule
forbids. That the 546 M1 and 781 M2 markers of Waxwing-OE are all of this
kind was not checked marker by marker. The route of L9 is the first to run
with the change (``runs/l9_release_1_1.rst``).
