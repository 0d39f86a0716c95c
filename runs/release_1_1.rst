Release 1.1: runs REL11 and REL12
=================================

Release 1.1 is commit ``bf7c2c3``, and REL12 (near the end of this record) is
its release run, in which A0 and B1 ended in SIGNOFF PASS with ``--record``
and with ``--release``. REL12 ran on from its stage stamps after a session
stop and two flow fixes; REL13 (at the end) is one uninterrupted ``make
signoff`` from a clean checkout of ``bf7c2c3`` on an empty build folder, and
gave every figure of REL12 again. REL11, the first release run of release 1.1 (at
``c1da7be``), also signed off both revisions but missed two of the release 1.1 targets
(hold at FF and a single ECO route); its record follows as it was written,
with the causes and fixes that led to REL12.

REL11
-----

REL11 is one ``make signoff THREADS=12`` in a fresh clone of ``c1da7be`` on
an empty build folder under ``/var/cache``, followed by ``make views
THREADS=10`` in the same clone. It ran in one session without a stop, from
00:01:40 to 03:34:55 UTC for the make (3 h 33 min); the views took 16 min
25 s after it. No stage was restarted, and no file of the clone was edited during the
run; the make wrote ``runs/signoff.csv`` as its ``--record`` runs do.
``c1da7be`` carries the release 1.1 fixes and the tree-stage fix of L9's
clock-pin slew (``f513b4c``, ``flow/cts.tcl``), with ``signoff/pending``
empty. The make ran ``signoff-a0`` (A0 from synthesis to GDS, every own check
and negative, pictures, path and hold-buffer reports, sign-off with
``--record``), ``signoff-b1`` (B1's RTL, ECO, route, GDS and synthesis, its
own checks, sign-off with ``--record``) and ``signoff-release`` (both
sign-offs with ``--release``, 6 threads each). Every one passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions of release 1.1 are signed off by this run. Two release 1.1
targets are not met in it:

* Item 4: hold at FF is +2.0 ps in both modes against the +3 ps asked. Its
  cause and a fix tried on a copy of this build are below. The fix came
  after ``c1da7be``.
* Item 5: the A0 ECO route still stopped once with DRT-1231 and routed on
  its second try (below). Its cause is not known.

Every other release 1.1 target is met here: sign-off with 20 ps of pin skew
between the clocks, the crossing at every corner with the pins 20 ps apart
either way, view SDCs that load alone, scan-link hold buffers halved with
16 balanced chains and the spare flops on their chains, clock-pin slew under
57 ps, B1's masks stated, and ``u_order_control`` west of the columns as the
specification says.

Results
~~~~~~~

From sign-off's ``report.json`` of the ``--record`` runs (A0:
``build/signoff/full``, B1: ``build/signoff/b1``). Power figures rest on the
typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - Item (limit)
     - REL (1.0, A0)
     - REL11 A0
     - REL11 B1
   * - setup, func SS (0)
     - +12.1 ps
     - +10.8 ps
     - +10.8 ps
   * - hold, FF in func and shift (0; release target +3 ps)
     - +1.6 ps
     - **+2.0 ps**
     - **+2.0 ps**
   * - ``clk`` port skew at SS (58.8 ps)
     - 43.7 ps
     - 44.8 ps
     - 44.8 ps
   * - clock-pin slew at TT (60 ps; release target 57 ps)
     - 59.1 ps
     - 46.6 ps
     - 46.6 ps
   * - pin skew between ``clk`` and ``axi_clk``
     - a lead of 11.1 to 30 ps asked of the chip
     - 20 ps either way, timed in the SDC
     - the same
   * - hold buffers (``make report-hold-buffers``)
     - 3,503
     - 2,930
     - the same cells
   * - placed cells, cell area
     - 60,702, 10,823 um2
     - 60,199, 10,766 um2
     - the same
   * - power at TT (estimate)
     - 65.99 mW
     - 65.96 mW
     - 65.93 mW
   * - IR drop (3%)
     - 1.78%
     - 1.92%
     - 1.92%
   * - wire length
     - 540,773 um
     - 558,663 um
     - 558,977 um
   * - B1's changed masks (``make b1-mask-diff``)
     - not measured
     - --
     - 13: M1 to M7, V1 to V6

The worst clock-pin slew is now on ``u_ingress.gen_hold[0].header[51]``
(46.6 ps, 0 of 16,063 pins over 60). L9's 78.07 ps came from two shapes that
the tree builder leaves, which ``flow/cts.tcl`` now mends before the chains
are dealt: three registers hung on level-3 branch nets and 43 leaf buffers of
small gated trees far from their registers. In this run the tree stage
printed ``3 registers moved off branch nets, 43 leaf buffers moved``.

Hold buffers by group
~~~~~~~~~~~~~~~~~~~~~

``make report-hold-buffers`` on the final database (func at FF), against
REL's count from the L7 record and L9's:

.. list-table::
   :header-rows: 1

   * - Group
     - REL
     - L9
     - REL11
   * - scan links
     - 1,962 (and 30 behind scan inputs)
     - 874 (and 25)
     - 924 (and 25)
   * - ``u_ingress`` registers, west inputs
     - 1,093
     - 1,190
     - 1,193
   * - ``u_ingress`` registers, short register paths
     - 177
     - 338
     - 350
   * - AXI registers
     - 87
     - 171
     - 168
   * - other units
     - 141
     - 396
     - 270
   * - total
     - 3,503 (3,490 by group in L7)
     - 2,994
     - 2,930

Scan-link buffers fell by 53% against REL: the chains are dealt again by
whole clock leaves after the tree (``flow/scan_restitch.tcl``, 1,652 leaf
changes against 11,841 in the placement stitch), and a link into a leaf that
is not clocked earlier pays a penalty. The west inputs keep theirs for the
cause that the L9 record gives: their budget counts from the register nearest
the ``clk`` mean with a minimum external delay of 0, and the 5% derates on
two clock paths that share only the root take about 20 ps at FF, which the
port skew limit leaves no room to clock away. The spare flops stayed on their
placement-stitch chains (``06fbf9d``): B1's ``spare_2_1_flop_0`` is on chain 7.

Hold at FF: +2.0 ps, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three worst hold paths at FF are scan links into registers of
``u_response`` and ``u_egress`` (+2.0, +2.7 and +3.1 ps), in both modes. The
worst, ``u_ingress.gen_skid[0].data[322]`` to
``u_response.u_response_buffer.pin_data[75]/SI``, read +4.5 ps in the ECO's
func session and +2.0 ps in sign-off; our ``report-paths`` on the final
database's own extraction read +2.0 ps as well. The launch clock arrived
2.4 ps earlier in the final database than the ECO had read:

.. code-block:: text

   ECO func session (route parasitics)          final database (own extraction)
   delaybuf_29_clk/Y   24.90 fF   98.47 ps      17.84 fF   98.66 ps
   clkbuf_2_1__f_clk/Y            123.27 ps                120.96 ps
   ...data[322]/CLK               231.87 ps                229.53 ps

The ECO's shift session found macro ``u_data_slice_5`` 43.4 ps ahead of the
``clk`` mean at FF, under its 50 ps floor, and took the one delay buffer
(``macro_clock_delay_4``) out of that macro's tap. That buffer hung on
``delaynet_29_clk``, a tree net that also feeds ``clkbuf_2_1__f_clk``. The
net lost its wires and was routed again in the ECO route, 7 fF lighter, while
the func session still read the route's parasitics for it. Every register
below ``clkbuf_2_1__f_clk`` so launched 2.4 ps earlier than the ECO had
timed, and the 4.5 ps margin shrank to 2.0.

The cure is to read the ECO's result on its own wires: ``flow/eco.tcl`` now
has a second round (``ECO_ROUND=2``) that extracts the routed first round,
makes no clock edit, repairs in a swap and a func session whatever stands
short of the same margins, and routes what changed. It came after
``c1da7be`` and was tried as T7 on a copy of this build folder:

T7 copied REL11's build folder to ``/var/cache``, took the flow files of
``323ff6c`` into a clone of ``c1da7be``, and ran ``make eco THREADS=3``: the
first round's outputs stood (their inputs' content had not changed), so the
make began at the new extraction of ``5_3_eco.odb``. The round's swap session
read the same +2.0 ps at FF as sign-off and put 4 hold buffers on scan links
(+4.55 ps after), and the func session read setup +7.6 ps and hold +4.6 ps,
added 1 buffer in its design repair and resized 1 cell. The 24 changed nets
routed in one try (46 minutes on 3 threads beside the views). ``make gds``
and ``signoff run signoff/waxwing.toml --only slack,clocks`` with its own
``--out`` followed:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - REL11
     - T7
   * - hold, func and shift at FF
     - +2.0 ps
     - +4.5 ps
   * - hold at SS
     - +19.8 ps
     - +19.8 ps
   * - setup, func at SS
     - +10.8 ps
     - +10.8 ps

T7 is a copy and not a release: REL12, the release run of ``58cb45d`` with
both rounds, was started after it on an empty build folder (below).

Views
~~~~~

``make views THREADS=10`` wrote every view of both revisions after the make
(16 minutes 25 seconds). Every Liberty session's crossing report met all 12
checks (``crossing: all met``) at SS, TT and FF. With the ``axi_clk`` pin
20 ps ahead of ``clk`` (-20), aligned (0) and 20 ps behind (+20), A0's worst
slacks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold, ``clk`` to ``axi_clk`` (-20, 0, +20)
     - Hold, ``axi_clk`` to ``clk`` (-20, 0, +20)
     - Setup, worst of both ways
   * - SS
     - +66.8, +46.8, +26.8 ps
     - +84.8, +104.8, +124.8 ps
     - +412.8 ps
   * - TT
     - +52.8, +32.8, +12.8 ps
     - +44.2, +64.2, +84.2 ps
     - +636.9 ps
   * - FF
     - +46.2, +26.2, +6.2 ps
     - +13.9, +33.9, +53.9 ps
     - +746.9 ps

B1's hold slacks are the same; its worst setup is 389.8, 612.2 and 729.2 ps.
``make check-view-sdc`` read the six view SDCs of each revision with the view
netlist in a plain OpenSTA session (every file: 2 clocks, read without
warnings), and ``check-view-sdc-negative`` passed for both: it saw the check
reject ``constraints/func.sdc``, which sources the helper, and a view with one
reference pin renamed.

B1
~~

``flow/b1_eco.tcl`` on A0's final database used 3 and 14 of 30 cells (13
gates and the spare flop for ``FENCE_WHILE_FULL``); its own placement
estimate left 27.5 ps of setup through ``hold_s`` and 117.3 ps through
``forward_s``. The route of the changed nets ran once, 11.6 minutes on 12
threads. On the extracted B1 database our reserve check read 15.6 ps through
``hold_s`` and 106.5 ps through ``forward_s`` (REL: 60.9 and 141.1 ps), so
B1 used 142 ps of the 150 ps reserve through ``hold_s``. The instance match
found every instance of A0 with the same master, place and orientation, and
its negative failed as it must. Sign-off's ``frozen`` passed 9 of 9.

``make b1-mask-diff`` (87 s on 2 threads; ``b1-mask-diff-negative`` passed):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in A0
     - Shapes only in B1
     - XOR area (um2)
   * - M1
     - 71
     - 86
     - 0.007
   * - V1
     - 71
     - 86
     - 0.051
   * - M2
     - 348
     - 636
     - 1.469
   * - V2
     - 133
     - 311
     - 0.144
   * - M3
     - 263
     - 707
     - 5.199
   * - V3
     - 25
     - 131
     - 0.067
   * - M4
     - 46
     - 267
     - 2.711
   * - V4
     - 3
     - 37
     - 0.023
   * - M5
     - 8
     - 56
     - 2.425
   * - V5
     - 2
     - 0
     - 0.002
   * - M6
     - 7
     - 0
     - 0.005
   * - V6
     - 2
     - 0
     - 0.002
   * - M7
     - 3
     - 0
     - 3.119

Thirteen masks change, as in L9: M1 to M7 and V1 to V6. V0, V7, M8, M9 and
every front-end layer are equal.

Own checks
~~~~~~~~~~

On A0's final database, each with its negative target failing as it must:
floorplan and keep-out (SLVT 9.2%), clock balance and port registers at SS
and FF, CI constraints, four-state reset (8 of 8 handshake outputs unknown
before the first clock edge), scan shift (16 chains, 18,997 bits compared,
16,059 flops on chains), reserve (157.6 ps through ``hold_s``, 170.7 ps
through ``forward_s``) and the instance match. On B1 the same, with the
reserve read at 0 ps.

ECO route
~~~~~~~~~

The A0 ECO route stopped once, 4.9 minutes in, with DRT-1231 on
``u_queue_table.gen_queue[22].tail_q[3]/SE``, a pin other than L9's, and the
second try with that flop's nets freed routed clean in 12.0 minutes. Its
cause is still not known.

Stage times
~~~~~~~~~~~

On 12 threads: synthesis 115 s, floorplan, scan and grid 19 s, placement
106 + 41 s, tree 25 s, re-stitch 124 s, tree repair 21 min, global route
16.6 min, detailed route 69.3 min, extraction 28 s, ECO sessions 6.4 min, ECO
route 4.9 + 12.0 min, final database and GDS 18 s, A0 checks and sign-off
17.3 min, B1 ECO and route 12.3 min, B1 checks and sign-off 17.1 min, both
release sign-offs 26.6 min.

Pictures: ``runs/rel11_final.png`` (layout) and ``runs/rel11_units.png``
(units).

.. image:: rel11_units.png

REL12
-----

REL12 is the release run of release 1.1, commit ``bf7c2c3``: one build folder,
``/var/cache/waxwing/rel12``, empty at its start, and one clone of main, in
which ``make signoff THREADS=12`` ran three times on from the stage stamps,
then ``make views THREADS=10``. Its course, in UTC on 2026-12-23:

* 04:07:43: ``make signoff`` in a fresh clone of ``58cb45d`` on the empty
  folder. Synthesis through the global route ran (to 04:55:41). A session stop
  at about 05:20 ended the detailed route.
* 05:37: the same command in the same clone in a new session. Every stage up
  to the global route stood from its stamp; the detailed route ran again from
  its start (4,812 s, to 06:57:54; its log equals REL11's but for times and
  memory), then the extraction.
* 06:13, during that detailed route: the clone moved to ``9bee4d4``, which
  frees before the ECO route the nets whose wire ends on a flop's pin at an
  edge of the router's first-pass boxes (item 5, below).
* 06:58: the make stopped at the first ECO session (ORD-0007, no
  ``5_3_eco.odb``): made as prerequisites of the second round, the first
  round's sessions took its ``ECO_ROUND=2``. T7 had not met this because its
  first round was done. The B1 and release sign-offs that the make went on to
  failed for want of the databases (no figures). ``bf7c2c3`` names
  ``ECO_ROUND=1`` on the first round's three sessions.
* 07:23: the clone moved to ``bf7c2c3`` and the make ran on from the stamps
  to its end at 09:19:12: both ECO rounds, final database and GDS, A0's own
  checks and sign-off, B1, and both release sign-offs. ``make views`` followed.

``git diff 58cb45d bf7c2c3`` changes ``flow/eco_route.tcl``, the ECO round
targets of the Makefile, documents and records only, none of which a stage
before the ECO reads, so each stage's result was made once from an empty
folder with the files of ``bf7c2c3``. Every sign-off passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

From ``report.json`` of the ``--record`` runs (power is an estimate on the
typical-only macro views):

.. list-table::
   :header-rows: 1

   * - Item
     - REL11 A0
     - REL12 A0
     - REL12 B1
   * - setup, func SS
     - +10.8 ps
     - +10.8 ps
     - +10.7 ps
   * - hold, FF in func and shift (release target +3 ps)
     - +2.0 ps
     - **+4.5 ps**
     - **+4.6 ps**
   * - ``clk`` port skew at SS (58.8 ps)
     - 44.8 ps
     - 44.8 ps
     - 44.8 ps
   * - clock-pin slew at TT (release target 57 ps)
     - 46.6 ps
     - 46.6 ps
     - 46.6 ps
   * - hold buffers (``report-hold-buffers``)
     - 2,930 (924 on scan links)
     - 2,934 (927 on scan links)
     - the same cells
   * - placed cells, cell area
     - 60,199, 10,766 um2
     - 60,204, 10,766 um2
     - the same
   * - power at TT (estimate)
     - 65.96 mW
     - 65.96 mW
     - 65.93 mW
   * - wire length
     - 558,663 um
     - 558,671 um
     - 558,986 um
   * - ECO route
     - 2 tries (DRT-1231, then 12.0 min)
     - round 1: 1 try, 13.4 min; round 2: 1 try, 12.4 min
     - 1 try, 12.4 min

Item 4: the second ECO round read the first round's own extraction; its swap
session rerouted 22 nets and its func session read setup +7.6 ps and hold
+4.6 ps (24 nets), as in T7. Sign-off read hold +4.5 ps at FF in both modes.

Item 5: the ECO route's log shows ``net net13187 freed, its wire ends on
u_queue_table.gen_queue[22].tail_q[3]/SE (M2) at a first-pass box edge,
27.93 149.085 um``, the pin on which REL11's route stopped, and the route of
121 nets ran once to 0 violations. The cause is given in
``flow/eco_route.tcl``: the router's first pass cuts the die into boxes of 7
by 7 global-route cells; a box takes a pin wherever a wire of its net ends on
the pin's shape inside the box, keeps only the access points inside the box,
and stops with DRT-1231 when none is left. That wire ends on the SE pin's
1 um M2 bar at x = 27.930 um, a box edge, while the pin's preferred access
point is at its east end. In L9's and REL11's ECO inputs the one flop pin so
found is the pin the route stopped on, and T7's second round and REL11's B1,
which routed once, have none. The second round and B1 freed no net. T8, the
same route on a copy of REL11's ECO input (4 threads), passed the point of
REL11's stop and was then stopped, since beside REL12's detailed route it left
1.2 GB of memory free.

B1 used 3 and 14 of 30 spare cells; our reserve check read 15.7 ps through
``hold_s`` and 105.6 ps through ``forward_s`` on the extracted B1 database,
A0's 157.6 and 170.5 ps; sign-off's ``frozen`` passed.

REL12 views and checks
~~~~~~~~~~~~~~~~~~~~~~

``make views THREADS=10`` wrote every view of both revisions in the same
clone after the make, from 10:06 to 10:19:36 (13 minutes; A0's 6 minutes
53 seconds, ``times.txt``), and each Liberty session's crossing report read
``crossing: all met`` at SS, TT and FF. With the ``axi_clk`` pin 20 ps ahead
of ``clk`` (-20), aligned (0) and 20 ps behind (+20), A0's worst slacks from
the views' logs (``views_a0_waxwing_CORNER.lib.log``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold, ``clk`` to ``axi_clk`` (-20, 0, +20)
     - Hold, ``axi_clk`` to ``clk`` (-20, 0, +20)
     - Setup, worst of both ways
   * - SS
     - +66.7, +46.7, +26.7 ps
     - +84.9, +104.9, +124.9 ps
     - +412.7 ps
   * - TT
     - +52.7, +32.7, +12.7 ps
     - +44.2, +64.2, +84.2 ps
     - +636.8 ps
   * - FF
     - +46.1, +26.1, +6.1 ps
     - +14.0, +34.0, +54.0 ps
     - +746.9 ps

B1's views read the same hold slacks but 0.1 ps less from ``axi_clk`` to
``clk`` at SS (+84.8, +104.8, +124.8 ps), and worst setup 389.7, 612.1 and
729.1 ps at SS, TT and FF.

The checks that follow ran in the same clone on REL12's build folder, on the
databases and views as REL12 left them: A0's ``check-view-sdc`` at 11:31,
the rest in the next session from 11:49 UTC:

* ``make check-view-sdc`` read the six view SDCs of A0 and of B1
  (``VIEWS_REVISION=b1``) with the view netlist in a plain
  OpenSTA session: every file 2 clocks, read without warnings,
  ``check_view_sdc: all passed``.
* ``make check-view-sdc-negative`` passed for both revisions: the check
  rejected ``constraints/func.sdc`` (``source /opt/signoff/sdc.tcl: a view
  SDC must not read another file``) and a view with one reference pin
  renamed (``pin 'missing_...' not found``).
* ``make b1-mask-diff THREADS=6`` compared 49 layers and 41,537,195 shapes in
  32.5 s, and ``b1-mask-diff-negative`` passed (a wire moved by 0.01 um on
  30/0 gave exactly ``changed layers: 30/0``, and A0 against itself none).

B1's masks in REL12:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in A0
     - Shapes only in B1
     - XOR area (um2)
   * - M1
     - 69
     - 86
     - 0.007
   * - V1
     - 69
     - 86
     - 0.050
   * - M2
     - 339
     - 645
     - 1.485
   * - V2
     - 131
     - 318
     - 0.146
   * - M3
     - 259
     - 713
     - 5.164
   * - V3
     - 25
     - 129
     - 0.067
   * - M4
     - 46
     - 270
     - 2.687
   * - V4
     - 3
     - 39
     - 0.024
   * - M5
     - 8
     - 59
     - 2.430
   * - V5
     - 2
     - 0
     - 0.002
   * - M6
     - 7
     - 0
     - 0.005
   * - V6
     - 2
     - 0
     - 0.002
   * - M7
     - 3
     - 0
     - 3.119

Thirteen masks change, as in REL11: M1 to M7 and V1 to V6. V0, V7, M8, M9,
every front-end layer and the pin and label layers are equal, and no shape
differs without an area change.

Pictures: ``runs/rel12_final.png`` and ``runs/rel12_units.png``.

REL13
-----

REL13 is ``make signoff THREADS=12`` in a fresh clone of ``bf7c2c3``, with
``build`` a link to ``/var/cache/waxwing/rel13``, empty at its start,
followed in the same clone by ``make views THREADS=10``, ``make
check-view-sdc`` and ``check-view-sdc-negative`` for both revisions, and
``make b1-mask-diff`` and ``b1-mask-diff-negative`` (10 threads). The make
ran without a stop or an edit from 12:14:57 to 15:55:31 UTC on 2026-12-23
(3 h 40 min 34 s), the views from 15:55:35 to 16:11:06, the checks to 16:21.
Every sign-off passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

REL13 against REL12:

* ``runs/signoff.csv`` as the ``--record`` runs wrote it is equal to REL12's
  byte for byte. Of the figures in the four ``report.json`` files (97 for
  A0, 102 for B1) only ``rtl_simulation_s``, a run time, differs.
* ``scripts/gds_layer_diff.py`` found no layer changed between REL12's and
  REL13's GDS, for A0 and for B1 (49 layers, about 41.5 million shapes
  each); the files differ only in bytes outside the shapes.
* The global route and tree repair logs equal REL12's but for times and
  memory. The first ECO round freed the same net (``net13187``, on
  ``tail_q[3]/SE``) and routed 121 nets once; the second round and B1 routed
  once.
* The views' crossing reports read ``crossing: all met`` at SS, TT and FF for
  both revisions, with every slack equal to REL12's (the table above).
  ``check-view-sdc`` passed on all six files of each revision, its negative
  target for both, ``b1-mask-diff`` gave the same 13 masks with the same
  shape counts, and its negative target passed.

Stage times on 12 threads: synthesis 85 s, floorplan to spares 108 s,
stitch and detailed placement 44 s, tree 22 s, re-stitch 117 s, tree repair
1,068 s, global route 967 s, detailed route 3,753 s, extraction 29 s, first
ECO round 367 s and its route 766 s, extraction and second round 243 s and
its route 708 s,
final database and GDS 21 s, A0 checks and sign-off 1,069 s, B1 ECO, route,
GDS and synthesis 873 s, B1 checks and sign-off 1,072 s, both release
sign-offs 1,914 s.

The layout equals REL12's, so ``runs/rel12_final.png`` and
``runs/rel12_units.png`` show REL13 too.
