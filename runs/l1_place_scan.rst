L1: placement with stitched scan chains
=======================================

L1 is the first layout run towards GDS. Its netlist was synthesized once from
the RTL with 24 scoreboard entries and then held, so that later RTL fixes do
not move the layout under us (``make ... HOLD_SYNTH=1``). The RTL hashes that
it was built from are kept beside it in
``build/waxwing/synth/rtl_snapshot.sha``. Two RTL files have changed since
(``waxwing_order_control.v`` and the constraints' scan budgets); the netlist
was not synthesized again for this run.

Scan chains are now stitched after global placement and spare insertion, in a
stage of their own (``flow/scan_stitch.tcl``). The 119 ``axi_clk`` flops form
chain 15, and the clk flops, spares included, are dealt over chains 0 to 14 in
vertical stripes of equal count. Each chain climbs the west half of its stripe
and comes down the east half, so both ends are near the south pins. A BUFx4 sits
at each ``scan_in`` pin, and another drives each ``scan_out`` pin from beside
the chain's last flop, in place of the RTL's tie cell. The order and the
inversion at every link (SDFH has only QN) go to
``build/waxwing/scan_chains.txt`` for the shift simulation.

.. image:: l1_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (32 entries)
     - L1
   * - Core (um)
     - 127 x 180
     - 115.3 x 180.1
   * - Starting utilization
     - 52%
     - 51.9%
   * - Placed utilization with macros
     - 59.6%
     - 60.1%
   * - Cells (without taps)
     - 60,906
     - 52,645
   * - Setup WNS at placement (SS, ideal clocks)
     - -0.055 ns
     - +0.007 ns
   * - SLVT share
     - 7.5%
     - 8.3%
   * - Spare groups, area share, worst distance
     - 70, 2.06%, 19.8 um
     - 77, 2.53%, 17.3 um
   * - Scan chains
     - not stitched
     - 15 x 1,054 on clk, 119 on axi_clk

The first L1 placement kept the 20 um spare grid and came out at 60 groups and
1.98% of cell area, which the floorplan check failed::

   FAIL  spare area 1.98% of cell area in 60 groups (at least 2%)
   ok    every cell within 19.1 um of a spare group (at most 25, ...)

The grid is now 17 um (``spare_pitch`` in ``flow/targets.tcl``), which gives 77
groups. The clock tree and hold buffers add area later, so the share is kept
well above 2% here.

The same check also found that the chain walk stopped at the last flop, because
the new output buffer stands between it and the pin, and that the seven
``waxwing_keep_net`` instances were counted as unknown cells. Both were fixed in
``scripts/check_floorplan.tcl``, which now passes on this database with
``CHAINS=1``. The constraints changed during the run (scan ports budgeted in the
functional mode), so the whole placement was run again at 19:01 from the same
netlist. Its placed WNS was +7 ps.

Placement stage times on 8 threads: floorplan 11 s, scan swap 9 s, grid 12 s,
global placement 175 s, spares 8 s, stitching 13 s, detailed placement and
repair 58 s.
