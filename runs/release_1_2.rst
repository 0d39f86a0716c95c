Release 1.2: power, runs W1 and REL14
=====================================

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
lock as not applicable (``there is no ../shared/lock``). A link to the lock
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
