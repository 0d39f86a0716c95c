Release 1.2: power, runs W1, REL14 and REL15
============================================

Release 1.2 cuts the block's power at its largest cause and keeps every bar
of release 1.1. Release 1.1 (REL13) took 65.96 mW at TT on the workload, and
72% of it was the ten register files, whose Liberty charges 1.345 pJ for
every edge on ``rclk`` and on ``wclk`` whether the port reads, writes or
idles. Both pins were on ``clk``, so each macro took 4.58 mW of internal
power in every cycle, while the workload has its read enables high 40 to 41%
of the time and its write enables 45 to 49% (``runs/power_rel13.rst``).

The saving below rests on the fake macro's Liberty, which charges every edge
alike. A compiled memory spends much less on an edge without an access, so on
a real memory the same gates would save less than they do here.

The change
----------

``waxwing_sram`` now clocks each port through a ``waxwing_clock_gate``
(``ICGx1``) opened by that port's enable, with ``scan_enable`` on the test
pin as for every other gate. The macro model writes only with ``wen_in`` high
and holds its read data while ``ren_in`` is low, so the block behaves the
same cycle for cycle. The RTL bench and the B1 bench passed unchanged before
any layout (design 14 of 14, bench 15 of 15; B1 bench 16 of 16), and so did
CI's coverage and mutant draw.

The tree stage used to take the macro clock pins off the tree builder and
hang them on a tap buffer beside each macro, with delay buffers in front
until the pins led the register mean by about 60 ps at FF. Now the two
gates' clock pins are taken off instead, and the tap drives them.

W1: the first tree stage with the gates
---------------------------------------

W1 ran ``make cts THREADS=12`` on the working tree, with each gate driving
its macro pin directly. The tap stage could not find a tree net early
enough and stopped:

.. code-block:: text

   Round 0: u_write_buffer.u_data_slice_0.macro from delaynet_26_clk, -39.7 ps before the flop mean at FF, -91.1 at SS
   Error: cts_repair.tcl, 184 no free-running clk tree net within 160 um of u_write_buffer.u_data_slice_0.macro arrives early enough

An ``ICGx1`` takes about 60 ps at FF (130 ps at SS) into the macro pin's
23 fF, on top of the tap. Each gate now drives its pin through a ``BUFx4``
of its own, placed with the gate beside the macro's pin edge. The next try of
the stage placed the taps in six rounds. W1 was stopped there, since REL14
was to run the same stage from a clean checkout.

REL14
-----

REL14 is one ``make signoff THREADS=12`` in a fresh clone of ``d91b966`` on
an empty build folder under ``/var/cache``, started at 17:55:31 UTC. No file
of the clone was edited during the run. The clone lay where the sign-off's
lock folder could not be reached, so A0's ``--record`` sign-off reported the
lock as not applicable, for want of the lock folder. A link to the lock
folder was made beside the clone before B1's sign-off, and ``signoff lock``
in the clone then passed. Nothing else of the machine changed during the run.

The tree stage placed the macro taps in six rounds, with 19 delay buffers,
and the final database has the macro clock pins 72.3 to 82.4 ps ahead of the
``clk`` register mean at FF and 106.5 to 128.4 ps at SS
(``scripts/check_clock.tcl``). The repair stages met setup and hold in the
flow's timing, and both ECO rounds routed in one try (838 and 846 s). The
final database has 2,384 hold buffers (REL13 2,934), of which 1,391 come
from the tree stage, 966 from global route and 27 from the ECO (REL13 1,889,
1,027 and 18), by ``scripts/report_hold_buffers.tcl``. The west inputs' port
budgets take 803 of them (REL13 1,193) and the scan links 936 (927). The tree
came out with a smaller ``clk`` port skew (35.5 ps at SS against 44.8), which
we take to be the cause of the fewer west-input buffers; it was not traced
further. A0's sign-off
with ``--record`` passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power
~~~~~

From ``runs/power_rel13.rst`` and ``runs/power_rel14.rst``, both written by
``scripts/power_report.py`` from the sign-off folders. Macro figures, and
the totals that contain them, are estimates from the typical-only macro
Liberty.

.. list-table::
   :header-rows: 1

   * - Figure at TT, workload
     - REL13 (1.1)
     - REL14 (1.2)
   * - ``power_mw``
     - 65.96 mW
     - 40.51 mW (-38.6%)
   * - internal, switching, leakage
     - 57.34, 7.17, 1.46 mW
     - 32.01, 7.04, 1.46 mW
   * - clock, sequential, combinational
     - 5.72, 6.61, 6.21 mW
     - 5.70, 6.59, 6.19 mW
   * - macros
     - 47.42 mW
     - 22.03 mW
   * - all but the macros
     - 18.54 mW
     - 18.48 mW
   * - one data slice macro, one header macro
     - 4.74, 4.72 mW
     - 2.23, 2.09 mW
   * - ``rclk`` and ``wclk`` edges against ``clk``'s
     - 100%, 100%
     - 41.0%, 48.9% (data), 40.2%, 44.9% (header)
   * - clock tree (name and vote)
     - 5.30 mW, 3,263 cells
     - 5.24 mW, 3,303 cells
   * - hold buffers
     - 0.29 mW, 2,934 cells
     - 0.20 mW, 2,384 cells

Each macro's internal power fell from 4.58 to 2.07 mW (data slices) and
1.96 mW (headers), which is 4.58 mW times the mean share of its two clocks.
The 20 new gates and 20 pin buffers cost less than the tap buffers saved,
since a tap now drives two 2.3 fF gate pins in place of two 23 fF macro
pins, so the power of everything but the macros fell by 0.06 mW.
``make check-macro-floor`` found every macro at 2.087 mW or more, so the
sign-off's power and IR drop already take each macro at the 2 mW of the
specification, and ``signoff/waxwing.toml`` has no ``[power]`` macro
addition (the figure without the addition is the figure above). Static IR
drop fell with the power, to 0.78% on ``VDD`` and 0.94% on ``VSS`` (1.59%
and 1.92% in REL13).

``make power-corners`` (after ``d91b966``, run on REL14's sign-off folder)
gives the block's power at each corner and mode for the chip's budget:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Total
     - Internal
     - Switching
     - Leakage
     - Macros
   * - ``func``
     - SS
     - 38.36 mW
     - 30.14
     - 5.57
     - 2.65
     - 22.02
   * - ``func``
     - TT
     - 40.51 mW
     - 32.01
     - 7.04
     - 1.46
     - 22.03
   * - ``func``
     - FF
     - 46.37 mW
     - 36.08
     - 8.90
     - 1.39
     - 22.03
   * - ``shift``
     - SS
     - 16.00 mW
     - 10.38
     - 3.26
     - 2.36
     - 7.01
   * - ``shift``
     - TT
     - 16.75 mW
     - 11.24
     - 4.09
     - 1.42
     - 7.02
   * - ``shift``
     - FF
     - 19.79 mW
     - 13.29
     - 5.14
     - 1.36
     - 7.03

The ``func`` rows take the workload's activity with each corner's Liberty,
and the TT row equals the sign-off's figure. The sign-off folder's three
SPEF files are the same, so the rows differ by the cells' Liberty alone, and
the macro has a typical view only. The ``shift`` rows are an estimate from an
assumed activity (every flop and data input toggling every other cycle at
100 MHz, every gate open), because no shift workload is simulated. On
REL13's folder the same script gave 63.78, 65.96 and 71.82 mW in ``func``.

Timing and layout
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - REL13 A0
     - REL14 A0
   * - setup, func at SS
     - +10.8 ps
     - +8.9 ps
   * - hold at FF, func and shift
     - +4.5 ps
     - +4.5 ps
   * - ``clk`` port skew at SS (limit 58.8 ps)
     - 44.8 ps
     - 35.5 ps
   * - clock-pin slew at TT (limit 60, release target 57)
     - 46.6 ps
     - 43.8 ps
   * - cells, cell area
     - 60,204, 10,766 um2
     - 59,834, 10,734 um2
   * - SLVT share (at most 35%)
     - 9.2%
     - 9.4%
   * - spare cells, worst distance
     - 2.27%, 18.0 um
     - 2.28%, 18.3 um
   * - respin reserve through ``hold_s`` (at least 150 ps)
     - 157.6 ps
     - 155.4 ps
   * - throughput, forward latency
     - 54.42 GB/s, 6 cycles
     - 54.42 GB/s, 6 cycles

Gate enables have far more slack than they need. On REL14's tree database,
with placement parasitics, the worst setup slack at a macro gate's ``ENA``
was 335 ps at SS and the worst hold slack 175 ps, against 416 ps at the
macros' own ``ren_in``.

The next milliwatts
~~~~~~~~~~~~~~~~~~~

The power table points to four more causes. None was changed in release 1.2,
for the reasons below, and none has a sign-off figure of its own yet.

.. list-table::
   :header-rows: 1

   * - Cause
     - REL14
     - Why it was not changed
   * - flops that no gate stops
     - 2,507 flops, 2.65 mW; queue table 720 (0.76 mW), order control 888
       (0.96 mW), spares 308 (0.33 mW), AXI registers 270 (0.22 mW)
     - The queue table and order control hold per-queue and per-window
       state that is written in few cycles, so gates could save part of
       their 1.72 mW, but each group needs its enable found in the RTL, a
       proof or an assertion that the held value is not read, and a new
       bench and B1 run. The spare flops must stay on the free-running clock
       for B1's use.
   * - busy gated stages
     - ingress 1.91 mW and egress 1.38 mW of gated flops, gates open in
       69 to 71% of cycles
     - The gates open when a stage loads, and the workload keeps the
       pipeline full at 54.4 GB/s, so these are cycles whose data is taken.
   * - clock tree
     - 5.24 mW in 3,303 cells, about 13% of the block
     - The tree is built of ``BUFx12`` alone, which release 1.1 needed for the
       clock-pin slew and port skew bars. Smaller leaf buffers would cut its
       power but reopen both bars, a tree campaign of its own.
   * - hold buffers
     - 2,384 cells, 0.20 mW
     - Half a percent of the block.
   * - long wires
     - ``u_response`` in several regions (``runs/rel14_units.png``), 0.53 mW
       for the unit in all
     - The whole unit takes 1.3% of the block, so shorter wires could save
       a small part of that.

B1
~~

``signoff-b1`` rebuilt B1 on REL14's A0: the ECO script used 1 and 14 of
the 30 cells (3 and 14 in REL12, whose forward took an inverter pair beside a
``NOR2``, where REL14's takes one ``AO22``), its route ran in one try (839 s),
sign-off's frozen check found no cell added, removed, resized or moved, and every check of B1's sign-off passed but
one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 206 s
           fail setup/func/SS: -0.037368 ns (at least 0), u_ingress.s_header_q[12]$_DFF_P_/QN to u_ingress.u_d_gate.gate/ENA; 25 of 32806 endpoints miss, by 0.3019 ns in all

``scripts/check_reserve.tcl`` on B1's database read the same path at
-37.4 ps through ``hold_s``, against +15.7 ps in REL12. It runs from the
``s_header`` registers through the same-source compare (12 stages, 620 ps),
arrives at ``same_source_s`` at 1,072 ps, and crosses 70 um to the spare
``AO22`` that now makes the own-source forward (101 ps for the buffer and the
spare), and then through ``hold_s`` to the ingress D-stage gate's enable:

.. code-block:: text

      13.9   92.6   51.3 1123.9 ^ u_scoreboard.u_keep_same_source_s/place9908/Y (BUFx2_ASAP7_75t_L)
       1.2   24.3   50.7 1174.6 ^ spare_2_5_ao22x1_0/Y (AO22x1_ASAP7_75t_L)
       ...
       3.3   14.0   22.0 1269.1 v u_scoreboard.u_keep_hold_s/_0_/Y (BUFx3_ASAP7_75t_SL)
      ...                1356.2   data arrival time
                         1318.8   data required time
                          -37.4   slack (VIOLATED)

This is the weakness that the review lists under B1E: the respin reserve
holds 150 ps on every path through ``hold_s`` and ``forward_s`` in A0, but
puts no bound on ``same_source_s``, whose only loads in A0 are the counters
in ``u_axi_regs``. A new placement of A0 left the compare 53 ps later
against the forward than in REL12, and a metal-only change cannot win that
back. The fix belongs to A0. On REL14's routed A0, with the extraction of
``check_reserve.tcl``, the compare reaches the output of its keep cell at
1,150 ps at SS against 960 ps for ``forward_s``, and the worst path through
``same_source_s`` (to a ``u_axi_regs`` counter) keeps 151.4 ps. Adding
``same_source_s`` to the reserve's list at 150 ps would therefore not have
helped. The flow must hold its arrival close to that of ``forward_s``, so
that B1's gate fits in ``forward_s``'s 150 ps, and ``check_reserve.tcl`` must
read that arrival. That change and a new run of both revisions did not fit
in this session.

B1's power
~~~~~~~~~~

B1's sign-off read 39.59 mW, 2.3% below A0's 40.51 mW, where 1% was asked.
Everything but the macros is 18.46 mW against A0's 18.48 mW, and the macros
take 21.13 mW against 22.03 mW. B1 forwards only from a write's own source,
so on the same workload it reads the data macros less often, and a data
slice takes 2.14 mW against A0's 2.23 mW. The miss is B1's function, not
its layout, and it stays listed. In REL12 both revisions were within 0.05%,
because every macro took every clock edge.

``make check-macro-floor`` failed on B1's folder: the second header macro
took 1.995 mW. ``signoff/waxwing_b1.toml`` now adds 0.05 mW to each macro
(``[power]`` ``macro_mw``), which lifts B1 to about 40.09 mW, 1.0% below A0;
that configuration has not been signed off yet.

Release runs
~~~~~~~~~~~~

``signoff-release`` then ran both sign-offs with ``--release`` (6 threads
each), and the make ended at 22:23:21 UTC, 4 h 28 min after its start, with
the exit status of B1's failure:

.. code-block:: text

   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL waxwing_b1 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

A0 of release 1.2 passes every release bar, the lock and the record check
included. B1 fails on the same setup path alone.

What was not run
~~~~~~~~~~~~~~~~

``make views``, ``make check-view-sdc`` and ``make b1-mask-diff`` were not
run on REL14, since B1 is not signed off and the views of a release come
from its release run. Gate-level simulation, equivalence, crossings and
every other sign-off check ran inside the two sign-offs above. The power
report, ``make check-macro-floor`` and their negatives ran after A0's
sign-off in the make, and the power report and the floor check after B1's.
``make power-corners`` came after ``d91b966`` and was run by hand on REL14's
A0 folder. The 0.05 mW addition for B1 and the fix of K5 have not been run.

REL15: the same-source bound
----------------------------

Since ``85b55e3`` and ``0ee62e8`` the placement, tree and global-route
repairs bound the same-source compare (review row K5): it may reach the input
of ``same_source_s``'s buffer, where ``flow/b1_eco.tcl`` takes it, no later
than the latest arrival at ``forward_s`` that keeps the reserve, that is
``forward_s``'s arrival plus its slack under the flow's constraints, read in
the stage (``flow/respin_same_source.tcl``, ``flow/respin_reserve.tcl``; a
flow-only ``set_max_delay -probe``, which keeps the paths through the pin timed
on to the counters). ``scripts/check_reserve.tcl`` reads ``forward_s``'s
slack less the compare's lateness behind it against the 150 ps, and its
negative target sees it fail on the stitched database (compare 131.9 ps
behind ``forward_s``, -75.4 ps left). The first form, ``85b55e3``, bound the
compare by ``forward_s``'s arrival alone; the repair then moved
``forward_s``, and a CI trial read the placed compare 49.6 ps behind it (115.1
ps left), so CI failed. ``0ee62e8`` bounds it by the required time instead,
and the placement brought the compare 24 ps ahead of ``forward_s`` (166.6 ps
left at placement, CI passed).

REL15 is ``make signoff THREADS=12`` in a fresh clone of ``0ee62e8`` on an
empty build folder under ``/var/cache``, started at 23:49:10 UTC, with the
lock folder reachable from the clone. Its course, in UTC on 2026-12-23 and 24:

* 23:49 to 01:56: synthesis to the routed database and the first ECO
  round's ``swap`` and ``shift`` stages.
* The ``func`` stage of the first ECO round stopped with ODB-0373: its
  second setup repair cloned a gate and tried to connect it to the dont_touch
  net ``u_scoreboard.forward_s``. The flow already kept the resizer's pin
  swap off for the same reason; the gate cloning was not. The make went on to
  the sign-offs, which failed for want of a database, at 02:07:53.
* ``516f2b6`` adds ``-skip_gate_cloning`` to the ECO's setup repairs, and the
  clone was brought to it. The make, started again at 02:20:50 on the same
  build folder, reran the ECO stages from their stamps (every stage before
  them kept its stamp) and ran to the end without another stop.

No other file of the clone was edited. So REL15 is one build folder made from
empty, in one clone that ran on from its stamps after one flow fix that
changes only the ECO stage, as REL12 did for release 1.1.

What the bound did
~~~~~~~~~~~~~~~~~~

Each repair printed the bound it set (SS, the flow's own timing):

=================  ==============  ======================  ============================
stage              compare (ps)    ``forward_s`` (ps)      bound (ps)
=================  ==============  ======================  ============================
placement          767.8           636.3, slack -100.3     536.0
tree               1,043.9         1,049.9, slack -165.2   884.7
global route       1,012.8         1,034.5, slack -64.7    969.9
=================  ==============  ======================  ============================

The bound is read before each repair, from the slack it finds then, so it
was tighter than needed; the tree and global-route repairs each left the
compare's end short of it (-94.1 and -37.3 ps) without any other endpoint
failing for it. ``scripts/check_reserve.tcl`` then read:

=====================  ==================  ==================  ====================================
database               ``hold_s`` (ps)     ``forward_s`` (ps)  compare behind ``forward_s``, left
=====================  ==================  ==================  ====================================
placed (``3_place``)   164.4               166.6               24.1 ps ahead, 166.6 ps
routed, before ECO     104.7               135.1               6.6 ps ahead, 135.1 ps
final A0               146.6               148.3               6.6 ps behind, 141.7 ps
final B1 (reserve 0)   98.4                118.6               the compare feeds ``hold_s``
=====================  ==================  ==================  ====================================

The compare now arrives with ``forward_s`` (REL14's final A0: 190 ps behind
at its buffer's output), and B1 keeps 98.4 ps of setup slack through
``hold_s`` (REL14 -37.4 ps, REL12 +15.7 ps): B1's gate cost 48 ps of A0's
146.6. B1's sign-off passed, with ``--record`` and with ``--release``
(below).

A0 misses the 150 ps reserve by 3.4 ps through ``hold_s`` (REL14 155.4 ps),
and ``check-reserve-final`` failed in the make. The routed database had
104.7 ps; the ECO's setup repair brought the flow's own timing to +1.2 ps
against the reserve with its 5 ps margin, and the extraction after the ECO
route read 146.6. The cause of the lower reserve at the route was not traced
further. The compare's repair enlarged ``u_scoreboard`` (4,838 to 4,940
cells), and its gates load the same hit nets as ``forward_s``'s, which is one
likely cause. The B1 line in the table above came from
``scripts/check_reserve.tcl`` as it stands after the run: in the make, the
check asked whether paths from the buffer's pin reach ``hold_s``, which they
do not, since B1's gate taps the net beside the buffer, and it read the
estimate instead (20.0 ps behind, 98.6 ps left, pass). It now asks the net.

A0
~~

A0's sign-off with ``--record`` passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.2 ps at SS (REL14 +8.9), hold +4.5 ps at FF in both modes, clock-pin
slew 48.7 ps at TT (43.8), ``clk`` port skew 37.1 ps at SS (35.5), 59,907
cells (59,834), 10,747 um2 (10,734), static IR drop 0.78% and 0.94%, 2,358
hold buffers (2,384; 1,381 from the tree stage, 949 from global route, 28
from the ECO), macro clock pins 72.9 to 81.0 ps ahead of the ``clk`` register
mean at FF. The first ECO round's route stopped once with DRT-1231 on the
``SE`` pin of ``u_egress.u_east_buffer.gen_buffer[1].transfer[134]`` and routed
on its second try (801 and 858 s); the second round's route ran in one try
(823 s). Release 1.1's bar of one try for each ECO route is missed in this
run.

Power 40.58 mW at TT on the workload (an estimate; REL14 40.51, release 1.1
65.96), ``runs/power_rel15.rst``: macros 22.03 mW, everything else 18.55 mW
(REL14 18.48, release 1.1 18.539), internal 32.05, switching 7.07, leakage
1.46 mW; clock 5.70, sequential 6.60, combinational 6.25 mW. Everything but
the macros is 0.013 mW (0.07%) above release 1.1's, where no rise was asked:
``u_scoreboard`` takes 1.256 mW against REL14's 1.184, the cost of the
compare's repair. By corner (``make power-corners``): func 38.46, 40.58 and
46.46 mW at SS, TT and FF; shift (estimate) 16.06, 16.77 and 19.81 mW.
Every macro takes 2.087 mW or more (``make check-macro-floor`` passed).

B1
~~

``signoff-b1`` used 1 and 14 of the 30 spare cells (the own-source forward
in one ``AO22`` of ``spare_2_5``), routed in one try (924 s), and B1's
sign-off with ``--record`` passed, the frozen check with 0 cells added,
removed, resized or moved:

.. code-block:: text

   SIGNOFF PASS waxwing_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +5.0 ps, hold +4.5 ps, the same cells and area as A0, IR drop 0.77%
and 0.93%. Power 40.16 mW with the 0.05 mW addition a macro (39.66 mW
without), 1.03% below A0's 40.58 mW, where 1% was asked; everything but the
macros is 18.53 mW. The miss is B1's function, as in REL14: it reads the
data macros less often on the same workload.

``make check-macro-floor`` failed on B1's folder in the make: it read the
second header macro at 1.995 mW. The sign-off's ``macro_power_mw`` holds the
addition and its instance table does not, and ``scripts/check_macro_floor.py``
had the two cases the wrong way round, which REL14 could not show with no
addition in A0's configuration. Corrected after the run, the check passes on
REL15's B1 folder (2.045 mW and more) and on A0's (2.087 mW and more), and its
negative target still fails on B1's folder with the macro at 1.5 mW.

Release runs
~~~~~~~~~~~~

``signoff-release`` then ran both sign-offs with ``--release`` (6 threads
each), and both passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make ended at 04:52:14 UTC with a failing status, from two of our own
checks: ``check-reserve-final`` (K8) and ``check-macro-floor`` on B1 (K7,
corrected after the run). From the first start at 23:49:10 it took 5 h 3 min,
of which 13 min lay between the ECO stop (02:07:53) and the second start.

Views, view SDCs and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, after the make: ``make views THREADS=12`` wrote every
view of both revisions (04:52 to 05:04 UTC; GDS 102 MB, SPEF 118 MB, LEF
1.2 MB, netlist 17 MB, Liberty 1.8 MB a corner, one corner a session). The
clock crossing was met in every view at SS, TT and FF with the ``axi_clk``
pin 20 ps ahead of, level with and behind ``clk``; the worst of the 36 checks
of each revision is hold from ``axi_clk`` to ``clk`` at FF with the pin 20 ps
ahead, +7.3 ps in both. ``make check-view-sdc`` read the six view SDCs of
each revision alone with the view netlist and passed, and
``check-view-sdc-negative`` passed for both. ``make b1-mask-diff`` compared
A0's and B1's GDS layer by layer: B1 changes 13 masks, M1 to M7 and V1 to
V6, and none from M8 up, as in release 1.1; ``b1-mask-diff-negative``
passed. The script's whole course ended at 05:07:17 UTC.

=====  ==========  =========  =========  =======  =======  =========
Layer  Name        A0 shapes  B1 shapes  Only A0  Only B1  XOR (um2)
=====  ==========  =========  =========  =======  =======  =========
19/0   M1          1352278    1352293    78       93       0.0071
20/0   M2          983144     983460     395      708      1.5593
21/0   V1          2190340    2190355    78       93       0.0554
25/0   V2          421034     421237     148      351      0.1617
30/0   M3          826314     826743     322      751      5.2371
35/0   V3          139363     139443     41       121      0.0700
40/0   M4          263966     264148     72       254      2.9202
45/0   V4          59487      59524      3        40       0.0248
50/0   M5          81662      81718      9        65       2.1681
55/0   V5          12372      12372      2        2        0.0031
60/0   M6          20607      20604      6        3        0.0781
65/0   V6          5687       5685       2        0        0.0020
70/0   M7          4398       4395       3        0        2.1603
=====  ==========  =========  =========  =======  =======  =========

What REL15 leaves open
~~~~~~~~~~~~~~~~~~~~~~

* A0's reserve: 146.6 ps through ``hold_s`` against 150 (K8).
* The first ECO route took two tries (DRT-1231 on a flop's ``SE`` pin), so
  release 1.1's bar of one try a route is not held in this run.
* Everything but the register files is 0.013 mW above release 1.1's.
* B1 is 1.03% below A0 with the addition, where 1% was asked (B1's
  function).
* ``check-macro-floor`` on B1 and ``check_reserve.tcl``'s B1 reading were
  corrected after the run and rerun by hand on its folders, not in a make.
* The specification's Memories, Clocks and Power sections and the
  integration notes keep REL14's figures, since release 1.2 is not made.
