L9: A0 rebuilt with the release 1.1 fixes
=========================================

L9 rebuilt A0 from an empty build folder under ``/var/cache`` with every fix
of release 1.1 in the flow: clock pins with equal loads and 20 ps of pin skew
between the clocks, chains dealt again by clock leaf, port register leaves met
in the tree stage, macro columns at 68% of the core width, and the ECO route
without the clock nets' non-default rule. It ran ``make signoff-a0
THREADS=12`` in a fresh clone of ``2f21a14``. Stages that failed on a script
error were fixed and the same build folder went on from its stage stamps, so
the stages come from these commits:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit of their scripts
   * - synthesis through the scan re-stitch
     - ``2f21a14``
   * - clock-tree repair through the detailed route
     - ``9a6cf77`` (pin buffers found as each pin's only load), the route
       stages' scripts unchanged up to ``5201d06``
   * - extraction, ECO sessions, ECO route, final database, sign-off
     - ``243ca7f``, with ``flow/eco.tcl`` and ``flow/port_registers.tcl`` of
       ``53259a9``

The clock-tree repair stopped twice on script errors (``59f823d``,
``9a6cf77``) and went on from its stamp each time. The first ECO try at
``243ca7f`` reused the name of the placement snapshot in
the new trim step, so every cell counted as changed and all 59,344 nets lost
their wires. It was stopped before its route, fixed in ``53259a9`` and run
again from the ECO's first session. B1 was then built on L9's final database
by the same make's ``signoff-b1`` (6 threads).

Sign-off ended in SIGNOFF FAIL on one item, the clock-pin slew at TT (78.07 ps
against 60 on 8 of 16,063 pins). Every other check passed, among them setup,
hold, port skew, DRC, LVS and IR drop. L9E repeated the ECO on L9's route
with a fix for the cause that L9 suggested, and failed on the same figure, so
the cause lies elsewhere (below).

Clock pins and the crossing
---------------------------

The clock-tree stage put a ``BUFx12`` beside each clock pin as its only load
and balanced ``axi_clk`` behind it with ``BUFx4`` delay buffers:

.. code-block:: text

   axi_clk mean 318.3 ps ahead of clk at SS
   axi_clk mean 130.6 ps ahead of clk at SS
   axi_clk mean 54.1 ps ahead of clk at SS
   axi_clk mean 28.5 ps ahead of clk at SS
   axi_clk mean 3.0 ps ahead of clk at SS
   Means after balance: clk 431.1 ps at SS (227.9 at FF), axi_clk 428.1 ps at SS (220.3 at FF), 12 buffers

On the final database our clock check read the means 4.6 ps apart at SS and
14.4 ps at FF. The SDC's 20 ps of pin skew on every path between the clocks
cost the AXI crossing paths their share of hold buffers (30 between them) and
no setup: the worst setup path of the block is inside ``clk``.

Scan links and hold buffers
---------------------------

The scan re-stitch dealt the 15 ``clk`` chains again in whole leaves:

.. code-block:: text

   Chains dealt by leaf: 1562 clk leaf nets over 15 chains
   Scan links: 16043, across leaf nets 1594 (before 11841), 51987 um of shift links (before 25509)

On the clock-tree database before any repair, read with our own script at FF
(placement parasitics, func with ``scan_enable`` free), the shift links that
missed hold fell from 936 on the base build of ``c7a0cf8`` to 387, and their
summed miss from -9,314 to -3,353 ps. The 1,218 west inputs were unchanged.

From ``make report-hold-buffers`` (func at FF) on the final database:

.. list-table::
   :header-rows: 1

   * - Group
     - L7 (as REL)
     - L9
   * - scan links
     - 1,962 (and 30 behind scan inputs)
     - 874 (and 25)
   * - ``u_ingress`` registers, west inputs
     - 1,093
     - 1,190
   * - ``u_ingress`` registers, short register paths
     - 177
     - 338
   * - AXI registers
     - 87
     - 171
   * - other units
     - 141
     - 396
   * - total
     - 3,490
     - 2,994

Scan-link buffers fell by 55%. The west inputs keep theirs. Their budget
counts from the register nearest the ``clk`` mean with a minimum external
delay of 0, and the capture clock and the reference register's clock share
only the root of the tree, so the 5% derates on both, some 20 ps at FF, and
the 10 ps of hold uncertainty fall on every input path. Clocking those
registers earlier would cut the buffers, but the port skew limit of 58.8 ps
at SS leaves no room for it. The AXI and unit groups grew because the
floorplan and the tree changed. The resizer's own count of hold buffers at the
clock-tree stage (631) is lower than the report's 2,012 from that stage; the
report counts every ``HB4xp67`` of a chain.

Order control west
------------------

With the columns at 68% the placer put ``u_order_control`` west of them
unaided. Our floorplan check passed (column edge at 68.0%, columns back to
back at x = 81.00 and 89.36 um), and the reserve check read 158.3 ps through
``hold_s`` and ``forward_s`` on the final database, against 173.9 and
190.5 ps in REL.

ECO route
---------

The ECO route ran with the non-default rule held off the 430 routed clock
nets. Its first try stopped after 4.4 minutes at pin access with DRT-1231 on
``u_scoreboard.gen_entry[17].mask_q[6]/D``. No cell within 1.5 um of that
flop had been added, moved or resized by the ECO, and the net on that pin
kept its wires, so the cause named in the issue (a changed neighbour) does
not hold here, and the stop was not explained. The second try, with the
flop's five nets freed, routed 184 nets clean in 13.5 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 815.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                0     98     11    116      0     54      8     53      0     13      0
   ...
   [INFO DRT-0199]   Number of violations = 0.

The first pass found 3 markers on M1 against 546 in E1, and the rest were
the new nets' own conflicts, which the next passes cleared. The ECO route
took 18 minutes in all, against 117 minutes for REL's three tries.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - REL (A0)
     - L9
   * - setup, func at SS
     - +12.1 ps
     - +7.2 ps
   * - hold at FF, both modes
     - +1.6 ps
     - +4.6 ps
   * - ``clk`` port skew at SS (limit 58.8 ps)
     - 43.7 ps
     - 46.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 59.1 ps
     - **78.07 ps, fail** (8 pins)
   * - cells, cell area
     - 60,702, 10,823 um2
     - 60,243, 10,769 um2
   * - hold buffers
     - 3,503
     - 2,994
   * - power at TT (estimate, typical-only macro views)
     - 65.99 mW
     - 65.94 mW
   * - wire
     - 540,773 um
     - 556,971 um

The slew miss is on the registers that the buffer
``clkbuf_3_5_0_u_response.u_response_buffer.pin_clk`` drives directly. The
tree stage put a chain of ``BUFx2`` in front of that ``BUFx12``, and a
``BUFx2`` is too weak for its input. The tree stage judged that buffer on its
own registers only, which left the leaves below it 47 ps late on placement
estimates. The ECO's new trim took one buffer out (50.1 to 29.8 ps off the
mean on its reading), and sign-off's port skew passed. ``6090afb`` makes the
tree stage insert ``BUFx4`` and judge every port register below a buffer, and
the ECO resize any ``BUFx2`` of a chain to ``BUFx4``.

L9E
~~~

L9E copied L9's build folder and ran the ECO again from its first session with
``flow/eco.tcl`` of ``6090afb`` (8 threads). The shift session resized 13
``BUFx2`` of the delay chains to ``BUFx4`` and took 2 buffers out of the
response buffer's chain (69.0 to 29.1 ps off the mean on its reading), and
the ECO route stopped once with DRT-1231 on the same flop as L9 and then
routed 250 nets clean in 18.5 minutes. Sign-off failed on the same item with
the same figure, 78.07 ps on 8 pins, and passed every other check: setup
+6.4 ps, hold +3.8 ps at FF, port skew 46.6 ps, 60,251 cells, 10,770 um2,
65.94 mW (estimate).

So the chain's drive was not the cause. ``u_response.u_response_buffer.pin_data[65]``
hangs directly on the mid-level tree net
``clknet_3_5_0_u_response.u_response_buffer.pin_clk``, whose ``BUFx12`` at
x = 41 um also drives six leaf buffers from x = 55 to 71 um and two near
x = 4 to 8 um, and the register at x = 4.9 um sits at the far end of a net
that spans 67 um. The fix is to move such a register onto the nearest leaf
of its branch by ECO, with its hold and setup repaired in the same session. It
did not fit in the session, and the item is listed in ``signoff/pending`` for
A0 and B1.

Own checks on the final database: floorplan and keep-out, clock (SS and FF),
CI constraints, four-state reset, scan shift (16 chains, every bit), reserve
and the instance match passed, and every negative target failed as it must.

.. image:: l9_units.png

B1 on L9
--------

``make signoff-b1 THREADS=6`` built B1 on L9's final database with the same
metal-only ECO. It used 3 and 14 of 30 cells (13 gates and one spare flop for
``FENCE_WHILE_FULL``), and its own estimate left 40.6 ps of setup through
``hold_s`` (60.9 ps in REL) and 118.4 ps through ``forward_s``. The route of
the changed nets ran once, in 24 minutes on 6 threads. Our checks passed on
B1 (instance match: 0 missing, added, resized, moved or turned). Sign-off
failed on the same clock-pin slew as A0 and passed everything else, the
frozen table included (9 of 9). Setup +5.6 ps at SS, hold +4.7 ps at FF,
power 65.91 mW (estimate), wire 557,282 um.

B1's spare flop ``spare_2_1_flop_0`` was dealt with its leaf from chain 7 to
chain 6 by the new re-stitch. Commit ``06fbf9d`` keeps spare flops on the
chain of the placement stitch.

``make b1-mask-diff`` compared the two GDS files, flattened, in 68 s on
3 threads (``b1-mask-diff-negative`` passed: it reported exactly the moved
wire's layer, and nothing for a file against itself):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in A0
     - Shapes only in B1
     - XOR area (um2)
   * - M1
     - 74
     - 89
     - 0.009
   * - V1
     - 74
     - 89
     - 0.053
   * - M2
     - 350
     - 657
     - 1.511
   * - V2
     - 132
     - 325
     - 0.148
   * - M3
     - 289
     - 718
     - 5.490
   * - V3
     - 35
     - 128
     - 0.070
   * - M4
     - 66
     - 226
     - 2.966
   * - V4
     - 6
     - 16
     - 0.013
   * - M5
     - 13
     - 24
     - 2.901
   * - V5
     - 2
     - 0
     - 0.002
   * - M6
     - 6
     - 0
     - 0.011
   * - V6
     - 2
     - 0
     - 0.002
   * - M7
     - 3
     - 0
     - 2.189

Thirteen masks change, M1 to M7 and V1 to V6. V0, V7, M8, M9 and every
front-end layer are the same in both files. The M1 and V1 changes are the
spare cells' pin connections; the router also moved a few wires of nets that
did not change, which the count of M5 to M7 shapes against 30 changed nets
suggests, but no shape was traced to its net.

Stage times
-----------

On 12 threads: synthesis 92 s, placement 4 min, clock tree and re-stitch
2.3 min, clock-tree repair 24 min, global route 12 min, detailed route
70.6 min (seven passes, peak 26.2 GB), extraction 28 s, ECO sessions 6.4 min,
ECO route 4.4 + 13.5 min, final database and GDS 21 s, own checks and
sign-off 19.5 min.

What was not done
-----------------

* Views were built on L9E's database only (``make view-files``, 12 views and
  6 SDCs, 6.5 minutes on 10 threads, with the views scripts of ``e0194dc``).
  Their crossing report met every check at SS, TT and FF with the ``axi_clk``
  pin 20 ps ahead of and behind ``clk`` (worst hold +5.8 ps at FF,
  ``doc/integration.rst``), and ``check-view-sdc`` read each of the six SDCs with the view netlist in
  a session without the helper and passed; its negative target saw it reject
  ``constraints/func.sdc`` (it sources the helper) and a view with one
  reference pin renamed. No view of L9 itself or of B1 was built.
* The release run (``make signoff`` from a clean checkout of the release
  commit) was not started.
* The DRT-1231 stop at pin access on ``u_scoreboard.gen_entry[17].mask_q[6]/D``
  repeated in L9E's ECO route on the same pin, with other ECO edits, so it
  belongs to L9's routed database and not to the ECO's changes. Its cause was
  not found.
