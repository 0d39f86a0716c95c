B1E: the metal-only ECO on L7's database
========================================

B1E was the first trial. The B1 that was signed off is built in the release
run REL (``runs/release_1_0.rst``), with the spare choice that B1E led to.

B1E is the first run of revision B1's ECO on a signed-off-style A0 database:
L7's final database (``runs/l7_signoff.rst``), which fails one port-skew item
and is otherwise clean. A fresh clone of commit ``80e1400`` took a copy of
L7's final folder and scan chain files, and ran ``make b1-synth`` and then
``make b1-final THREADS=8`` with ``A0_ODB`` pointing at L7's database.

Synthesis of the patched RTL
----------------------------

``make b1-synth`` ran the same ORFS synthesis on ``build/waxwing/b1/rtl`` in
70 s. The netlist holds ``u_axi_regs.fence_while_full`` as a flop with a
synchronous reset, and ``read_data[7]`` with a synchronous set.

The edit
--------

``flow/b1_eco.tcl`` found the seven kept nets, each with one driver, and the
spare groups nearest the nets of each part of the change:

.. code-block:: text

   gates own-source forward: 1 gates and 0 flops, 1 of 30
   gates FENCE_WHILE_FULL: 12 gates and 1 flops, 13 of 30
   change own-source forward, forward: spare_2_4
     spare spare_2_4_ao22x1_0 AO22x1_ASAP7_75t_L AND2 forward_own_source
   change FENCE_WHILE_FULL, set: spare_2_6
     spare spare_2_6_ao22x1_0 AO22x1_ASAP7_75t_L AND2 event_fence_while_full
   change FENCE_WHILE_FULL, state: spare_2_1
     spare spare_2_1_flop_0 SDFHx1_ASAP7_75t_L FLOP, QN on scan_chain_7_q58, core_reset from net10460 (1.5 um)
   nets rewired: 28, wires removed from 14, guides on 28
   instances: all 287921 with the same master, location and orientation as in A0

The clear, read and state parts took ``spare_2_1`` and ``spare_2_0``. The
spare flop keeps its scan input, scan enable and clock leaf, so it stays on
chain 7. The edit took under a minute.

Route
-----

The route of the 28 changed nets ran as the A0 ECO's does, on 8 threads
beside L7's sign-off run. It met markers from reading the route back, as E1
found (``runs/e1_eco_route.rst``), fewer than A0's ECO met, and cleared them
in the fourth and fifth passes, in one try:

.. code-block:: text

   Number of violations: 878, 769, 768, 2, 0
   [INFO DRT-0267] cpu time = 07:22:04, elapsed time = 01:00:36, memory = 21364.82 (MB), peak = 23973.02 (MB)

The final database and GDS then took 9 s each, with no filler added.

Sign-off of B1
--------------

``signoff run signoff/waxwing_b1.toml -j 12`` on B1's final database:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.091051 ns (at least 0), u_ingress.s_header_q[33]$_DFF_P_/QN to u_ingress.u_d_gate.gate/ENA; 48 of 32786 endpoints miss, by 1.997 ns in all
   FAIL  frozen       5 of 18 items passed

The run went on to gate-level simulation (24 of 24), DRC, IR, power, mutants
and the constraints checks, all passing, and ended::

   FAIL  clocks       15 of 16 items passed, 917 s
           fail port_skew/func/SS/clk: 0.068913 ns (at most 0.0588), u_ingress.gen_skid[0].data[310]$_DFF_P_/CLK at 0.3089, mean 0.3778; 1 of 2510 port registers over
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for waxwing_b1: run once with --record, and commit it
   SIGNOFF FAIL waxwing_b1 (not signed off): 26 passed; failed: frozen, slack, clocks, record; not applicable: antenna, rebuilt, levels, faults

The goals ``cells_added``, ``cells_moved`` and ``cells_resized`` at 0 pass.
Hold was +4.5 ps at FF. The record fails because this trial ran without
``--record``, so that A0's rows in ``runs/signoff.csv`` stay L7's.

``equiv`` proves the ECO'd netlist equal to the synthesized B1 RTL, with the
spare flop matched to ``u_axi_regs.fence_while_full``, and ``rtl`` compares
it with the patched RTL. The B1 bench passes on the patched RTL in the same
run.

The ``frozen`` failures came from the configuration, not from the layout: its
``layers`` list named M1 to M7, which the metal-only change is meant to alter.
It now names the power layers above them (V7, M8, V8, M9), and ``--only
frozen`` with that list passed 9 of 9 items on the same database (placement,
base layers, pins, outline, clock tree and the four layers kept).

The setup miss is real. The new AND of the own-source forward took
``spare_2_4``, whose cells lie far from ``u_scoreboard``'s kept nets, and the
path from the S-stage header through that AND into ``hold_s`` and the D-stage
clock-gate enable lost 265 ps against A0's 174.0 ps through ``hold_s``. Our
reserve check reads the same (-91.1 ps through ``hold_s``, +148.7 ps through
``forward_s``). The spare choice weighs distance to the nets, not the routed
delay of the path, so a group nearer ``u_scoreboard`` (or the second AO22
of a nearer group) is the next thing to try. The port-skew miss of L7 is
inherited unchanged. Both stand in ``signoff/pending``.

Own checks (``make check-b1``)
------------------------------

* ``check-b1-layout``: pass (no cell or M1 to M3 wire in the keep-out, SLVT
  9.2%, spares 2.26%).
* ``check-b1-clock``: fails at SS on the same register as A0 (73.5 ps off).
* ``check-b1-scan``: pass, 16 chains shifted, 18,997 bits compared, with the
  spare flop on chain 7.
* ``check-b1-xcheck``: pass.
* ``check-b1-reserve``: fails, -91.1 ps through ``hold_s`` (B1 used all of
  A0's 174.0 ps and 91.1 ps more), +148.7 ps through ``forward_s`` (41.6 ps
  used).
* ``check-instances``: pass, every instance's name, master, location and
  orientation equal to A0's, and its negative
  target fails as it must.
