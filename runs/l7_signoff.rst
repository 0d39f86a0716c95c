L7: make signoff of the closing flow, one port register over
=============================================================

L7 is the ``make signoff`` of the closing flow from a clean checkout. A fresh
clone of commit ``6f5eb5f`` (the south-edge pin order fixed, see
``runs/d1_repeat.rst``) ran ``make route THREADS=12`` on an empty build folder
under ``/var/cache``. Once the route was clean, the clone was brought to
commit ``a0f191d``, which changes the ECO's timing sessions
(``runs/t1_eco_timing.rst``) and adds own checks and reports but leaves every
file that the stages up to the route read as it was, and ``make signoff
THREADS=12`` went on from the stage stamps. Synthesis through the route were
not run again, and the log shows the ECO as the first stage of the second
make. Every stage ran on 12 threads.

It ended with **SIGNOFF FAIL** on one item of 16 in ``clocks``: one ``clk``
port register is clocked 68.8 ps before the ``clk`` mean at SS, against
58.8 ps. Every other check passed (27 of 28), and our own checks agree with
sign-off, including on that register.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - L6
     - L7
   * - synthesis
     - 137 s
     - 85 s
   * - floorplan, scan, power grid
     - 23 s
     - 17 s
   * - global placement
     - 138 s
     - 155 s
   * - spares, stitch, detailed placement
     - 79 s
     - 48 s
   * - clock tree, re-stitch
     - 33 s, 87 s
     - 22 s, 64 s
   * - clock-tree repair
     - 1,082 s
     - 1,135 s
   * - global route and repair
     - 1,354 s
     - 1,261 s
   * - detailed route
     - 5,569 s
     - 4,274 s
   * - extraction
     - 36 s
     - 27 s
   * - ECO sessions (swap, shift, func)
     - 59 s, 159 s, 173 s
     - 67 s, 142 s, 167 s
   * - ECO route
     - 3,527 s (DRT-1231), 3,520 s
     - 2,027 s (DRT-1231), 2,212 s (DRT-1231), 2,955 s
   * - final database, GDS
     - 10 s, 9 s
     - 10 s, 8 s
   * - own checks, reports and the full ``signoff run`` (side by side)
     - 936 s
     - 1,154 s

The detailed route ended clean after seven passes (22,236 / 3,243 / 2,407 /
59 / 5 / 5 / 0 markers), 1 h 8 min, peak 25.9 GB.

Timing ECO
----------

The ECO read the route with the settings of T1, so its figures are sign-off's:

.. code-block:: text

   Routed, swap: setup WNS 2789.7 ps, TNS 0.0 ps, hold WNS -4.5 ps
   Hold by Vt swap: 2 cells from SLVT to LVT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   Repaired, swap: setup WNS 2789.7 ps, TNS 0.0 ps, hold WNS 4.8 ps
   axi_clk mean 24.2 ps behind clk at SS
   axi_clk root: 0 of 13 delay buffers removed
   Routed, func: setup WNS -40.2 ps, TNS -1797.5 ps, hold WNS 4.8 ps
   [INFO RSZ-0051] Resized 12 instances: 5 up, 0 up match, 0 down, 7 VT
   Repaired, func: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 4.8 ps

The detailed route had cost setup 40 ps on 158 endpoints from
``u_ingress.s_header_q`` to the source counters of ``u_order_control``, which
L6's route had not (+21.2 ps there). Twelve resized cells and one slew buffer
closed it. The ECO left 90 nets to route.

The route needed all three of the Makefile's tries. Each of the first two
stopped with DRT-1231 in its third pass, on a flop beside a changed cell
(``u_write_buffer.gen_link[32].link_q[9]``, then ``u_ingress.d_data_q[64]``),
and the next try freed that flop's five nets, a clock leaf among them. Every
try held at 1,329 markers through its first three passes, as E1 found on an
unchanged route (``runs/e1_eco_route.rst``), and the third cleared them in
four more (1,315 / 15 / 3 / 3 / 0).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 180 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 711 s
   FAIL  clocks       15 of 16 items passed, 1103 s
           fail port_skew/func/SS/clk: 0.068818 ns (at most 0.0588), u_ingress.gen_skid[0].data[310]$_DFF_P_/CLK at 0.3092, mean 0.378; 1 of 2510 port registers over
   SIGNOFF FAIL waxwing (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L6
     - L7
   * - setup, func SS
     - +21.6 ps
     - +12.5 ps (``req_valid`` to the enable of ``gen_skid[0]``'s clock gate)
   * - hold, func (SS, TT, FF)
     - +12.2, +8.5, +2.5 ps
     - +19.5, +9.4, +4.4 ps
   * - hold, shift (SS, TT, FF)
     - +12.2, +6.8, +2.5 ps
     - +18.9, +9.4, +4.4 ps
   * - port skew at SS, ``clk``
     - 23.6 ps
     - **68.8 ps** (limit 58.8), 47.8 ps at TT, 35.5 ps at FF
   * - clock slew, worst
     -
     - 57.7 ps at TT (limit 60), the same register
   * - slew at SS, worst
     - 0.3072 ns
     - 0.3102 ns (limit 0.32)
   * - IR drop, VDD and VSS
     - 1.32%, 1.78%
     - 1.32%, 1.78% (12.5 mV)
   * - power (TT, workload; an estimate)
     - 65.97 mW
     - 65.99 mW
   * - cell area, utilization
     - 10,845 um2, 64.5%
     - 10,821 um2, 64.9%
   * - die area (goal 21,800 to 21,810 um2)
     - 21,808.8 um2
     - 21,808.8 um2
   * - wire, vias
     - 537,373 um, 718,468
     - 540,768 um, 718,634

The ECO's own figure for hold after its repair was +4.8 ps, and sign-off read
+4.4 ps after the reroute, so its 4.5 ps margin held with 0.4 ps to spare.

The miss
--------

``u_ingress.gen_skid[0].data[310]`` is a west-input register of the first
skid slot. Its clock comes through the slot's clock gate
``u_ingress.gen_skid[0].u_gate`` and the gate's own small tree (leaf net
``clknet_2_3__leaf_u_ingress.gen_skid[0].gated_clk``, 12 loads on one
``BUFx12``), and at SS it arrives at 309.2 ps against a mean of 378.0 ps over
all ``clk`` registers. The same branch sets the worst
setup path (``req_valid`` into that gate's enable, +12.5 ps), and its pin
slew of 57.7 ps at TT is the block's worst. It was already 70.3 ps early on
the clock-tree database (``check-clock-trace-negative`` prints it), so it
comes from the tree builder, which balances gated branches against free ones
only coarsely. L6's tree, built on another placement, had no such branch.
A delay cell on that branch or a move of the slot's registers to a later
leaf needs another ECO and a route of an hour, which the session did not
hold. The item stands in ``signoff/pending``.

A trial on L7's final database, not routed and not kept, put one
``HB1xp67`` at the gate's output with ``insert_buffer`` and timed it at SS on
L7's extraction, with placement estimates for the two new nets. The register
moved from 331.0 to 417.5 ps in this late-arrival reading (sign-off puts it at 309.2 ps
before the change), within the limit of the mean, setup stayed at
+12.0 ps, and hold at SS fell to -5.9 ps on the short paths into the slot,
which the ECO's hold repair would then have to mend. A smaller delay, or the
same cell with that repair, is the fix for the next run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-layout``
     - pass, 64.4% utilization, SLVT 9.2% of 60,689 cells, spares 2.26% in
       77 groups within 17.8 um, no cell or M1 to M3 wire in the keep-out
   * - ``check-clock`` (SS, FF)
     - **fail at SS**: ``clk`` port registers 2,481, worst 73.4 ps off the
       ``clk`` mean at ``u_ingress.gen_skid[0].data[310]`` (allowed 58.8);
       pass at FF (37.4 ps). ``axi_clk`` 23.6 and 8.4 ps behind ``clk``,
       ``axi_clk`` port registers 118 within 5.0 and 5.2 ps, macro pins 70.8
       to 81.8 ps ahead at FF
   * - ``check-ci-final``
     - pass in func and shift
   * - ``check-xcheck-final``
     - pass: every control output known in 72 sampled cycles
   * - ``check-scan-final``
     - pass: 16 chains, 18,997 bits compared
   * - ``check-reserve-final``
     - pass: 174.0 ps through ``hold_s``, 190.3 ps through ``forward_s``
   * - every ``-negative`` target, ``check-clock-trace-negative`` and
       ``check-instances-negative`` among them
     - pass: each check rejects its bad input

Our check reads the register 73.4 ps off where sign-off reads 68.8, because
its mean over every ``clk`` register is 404.4 ps at SS and sign-off's is
378.0 ps. Both name the same register and only that one.

Paths
-----

From ``make report-paths`` on L7's final database (func at SS, five worst
setup paths of each group, the largest stages of each):

.. code-block:: text

   group          slack ps  startpoint                               endpoint
   s_stage_loop      140.1  u_ingress.s_header_q[18]/QN              u_scoreboard.entry_valid[20]/D
   s_stage_loop      147.3  u_ingress.s_header_q[60]/QN              u_ingress.s_park_q/D
   west_inputs        12.5  req_valid                                u_ingress.gen_skid[0].u_gate.gate/ENA
   west_inputs        38.8  req_valid                                u_ingress.gen_skid[1].u_gate.gate/ENA
   west_inputs        85.1  rsp_ready                                u_response.u_response_buffer.gen_buffer[0].u_gate.gate/ENA
   east_outputs      277.1  u_egress.u_east_buffer.pin_valid/QN      egr_valid
   east_outputs      296.5  u_egress.u_east_buffer.pin_data[208]/QN  egr_data[208]
   macro_read        810.4  u_write_buffer.u_data_slice_7.macro/rdata_out[58] u_egress.u_east_buffer.pin_data[506]/D
   axi_registers    1832.5  u_axi_reset_sync.stage2_n/QN             u_axi_regs.w_data[0]/D
   clk_axi_clk       411.1  u_axi_regs.ar_window[2]/QN               u_axi_regs.read_data[2]/D

The ``req_valid`` paths carry two hold buffers of 98.6 and 85.6 ps each,
which the early gate needs for hold at FF. The S-stage loop keeps 140 ps, and
the macro read, east outputs, AXI registers and the crossing have hundreds.

The worst hold paths at FF are scan links into the first skid slot, in both
modes (func and shift FF +4.4 ps, ``gen_skid[1].data[450]`` to
``gen_skid[0].data[453]/SI``), then other short scan links at +5.1 to +5.9 ps.
In shift at SS the worst is an AXI input (``s_axi_araddr[10]`` to
``u_axi_regs.ar_address[10]``, +18.9 ps).

Hold buffers
------------

From ``make report-hold-buffers`` (func at FF): 3,490 hold buffers, all
``HB4xp67``, in 3,007 chains, 2,128 from the clock-tree repair, 1,347 from the
global route and 15 from the ECO. By the register or port that each chain
feeds:

.. list-table::
   :header-rows: 1

   * - Group
     - Why
     - Buffers
   * - scan links
     - short links between neighbouring flops, with skew between their leaves
     - 1,962 (and 30 behind scan inputs)
   * - ``u_ingress`` registers
     - west-input budgets counted from the ``clk`` mean, into early gated
       branches
     - 1,093
   * - ``u_ingress`` registers
     - short register paths
     - 177
   * - AXI registers
     - input budgets, and the crossings both ways (7)
     - 87
   * - ``u_order_control``, ``u_egress``, ``u_response``, ``u_write_buffer``
     - input budgets (``u_order_control``, 66) and short register paths
     - 141

No chain feeds an output port or a macro input.

What was not done
-----------------

* The port-skew miss above was not repaired.
* B1 was started on L7's final database after this run (its own record).
* Global route guides and detailed routes were not compared between clones
  (``runs/d1_repeat.rst``).

.. image:: l7_units.png
