P1: first placement
===================

The first run of the real RTL through detailed placement, with 32 scoreboard
entries. It used repair_design after global placement and no setup repair.
Timing is at SS with ideal clocks, 5% derates and 35 ps of setup uncertainty,
on placement-estimated parasitics.

.. image:: p1_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 127.2 x 180.1 um (52% from the synthesized netlist)
   * - Instances
     - 64,966 (61,363 cells, 16,713 scan flops)
   * - Cell area
     - 10,794 um2, 59.4% with the macros
   * - SLVT share
     - 9.7% of cells
   * - Setup WNS / TNS
     - -0.090 ns / -0.834 ns
   * - Spares
     - 70 groups, 2.06% of cell area, worst distance 19.3 um
   * - Global route overflow
     - 0 (M2 33%, M3 37% used)

The worst paths end at the AXI4-Lite ready outputs::

   Startpoint: u_core_reset_sync.stage2_n$_DFF_P_
   Endpoint: s_axi_awready (output port clocked by axi_clk)
     1235.427 v u_core_reset_sync.stage2_n$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     1262.857 ^ _66728_/Y (AOI21x1_ASAP7_75t_L)
     1300.976 ^ _70734_/Y (AND3x1_ASAP7_75t_L)
     1346.396 ^ output2620/Y (BUFx4_ASAP7_75t_L)
     1257.000   data required time
      -90.278   slack (VIOLATED)

Diagnosis
---------

Each AXI ready is ANDed with the core reset, which a ``clk`` flop launches.
The launch at the ``clk`` edge halfway through an ``axi_clk`` cycle leaves
1176 - 1060 - 35 = 81 ps for the flop, the gates and the port buffer, and a bare
flop with its port buffer already takes about 105 ps. The flow cannot close
this, so the path went back to the RTL: the readies need an ``axi_clk`` copy of
the core reset.

The worst ``clk`` path was -32 ps, from the request address in S through the
key broadcast (four buffer levels, 244 ps), the hit reduction and the hold
decision into the source-counter underflow flag (23 levels, 1149 ps).

Global routing for the congestion look took 18 minutes. Its largest net had
16,921 pins: ``scan_enable``, which case analysis holds constant in both modes,
so repair_design had never buffered it. The next run releases the case
analysis on that port inside the repair sessions and sets a fanout limit of 24.

What was not checked
--------------------

Scan SI pins were still open in this database, so ``check_setup`` reported
every SI as an unconstrained endpoint. Hold is shown at SS only, without a
clock tree. No routing and no DRC were run.
