B1E: the metal-only ECO on L7's database
========================================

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

The route of the 28 changed nets ran as the A0 ECO's does, and met the same
markers from reading the route back (``runs/e1_eco_route.rst``).
