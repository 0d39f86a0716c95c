P2: setup repair at placement
=============================

P2 placed the RTL after its second landing, again with 32 scoreboard entries.
Two changes followed from P1. The repair sessions release the case analysis on
``scan_enable`` and set a fanout limit of 24, so that the scan enable gets a
buffer tree, and ``repair_timing -setup`` runs after the first legalization,
followed by a second detailed placement.

.. image:: p2_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Setup WNS (ns)
     - -0.090
     - -0.055
   * - Setup TNS (ns)
     - -0.834
     - -0.156
   * - Violating endpoints after repair
     - (no repair)
     - 3
   * - Instances
     - 64,966
     - 64,509
   * - Cell area (um2)
     - 10,794
     - 10,804
   * - Utilization with macros
     - 59.4%
     - 59.6%
   * - SLVT share
     - 9.7%
     - 7.5%
   * - Largest signal net (pins)
     - 16,921
     - 2,668 (``clk``, before the tree)
   * - Global route time
     - 17 min 49 s
     - 34 s
   * - Global route overflow
     - 0
     - 0 (20.4% of resources used)

repair_timing left only the AXI4-Lite readies::

   final |  0 |  30 |  7 |  0 |  0 | +0.0% | -55.453 | -55.5 | -156.1 | 3 | s_axi_wready
   [INFO RSZ-0051] Resized 30 instances: 12 up, 0 up match, 0 down, 18 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst ``clk`` path now has 0.6 ns of slack to spare
(``u_ingress.s_header_q[56]`` to ``u_order_control.underflow_q``). The three
readies still carry the RTL fault described in P1, and P2 meets the -0.06 ns
placement target only because sizing and Vt swaps took 35 ps off them.

The respin reserve of 150 ps is met through ``forward_s`` (233 ps) and missed
through ``hold_s`` (118.9 ps, ``u_ingress.s_header_q[40]`` to
``u_ingress.s_valid_q``).

Checks on this database
-----------------------

``check_floorplan.tcl`` passed every item, with the chains noted as not yet
stitched, and its negative test (one macro turned to R180 and one cell moved
into the keep-out) failed with four items, as intended. ``check_ci.tcl`` found
48 supply pins open in func: the repair buffers of this run had never been
given their supplies. The placement script now ends with ``global_connect``,
which P2 itself did not have. In shift, OpenSTA leaves every register behind a
clock gate unclocked, because the gates' SE is held at 1, so about 21,400
endpoints show as unconstrained there. The check names them apart and leaves
their timing to sign-off. Hold was looked at at SS only, with ideal clocks.
