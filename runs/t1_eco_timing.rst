T1: the ECO's timing against sign-off's
=======================================

The timing ECO (``flow/eco.tcl``) repairs hold on the routed database in its
own OpenROAD sessions. In L5 and L6 it read the AXI-input hold paths in shift
about 2 ps kinder than sign-off did, and its 2 ps hold margin then left
+2.5 ps at FF in sign-off. T1 times one database under one set of settings at
a time and compares each with sign-off's own figures, to find where the
difference comes from.

The data is run L6 (commit ``b460847``): its final database
``final/6_final.odb`` and the parasitics that sign-off extracted from it for
its timing (``parasitics/FF.spef`` in its run folder, the same file at SS, TT
and FF). Every session ran on a copy in ``/var/cache/waxwing/h5/`` with
3 threads. The route before the ECO (``5_2_route.odb`` with
``5_2_route.spef``) was checked the same way against L6N, the sign-off of
that route as it stood.

What does not differ
--------------------

``flow/extract.tcl`` on ``6_final.odb`` writes a SPEF that equals sign-off's
byte for byte apart from the date and the divider line. Sign-off sets via
resistances before its extraction, and the ASAP7 rules file gives the same
result without them. Sign-off applies no derate of its own: its effective
constraints hold the SDC's 5% on cells and nets and 10% on the register-file
macro, the same as ours. Uncertainty comes from the same SDC, and CRPR is on
(``same_pin``) with OCV analysis in both. Setting sign-off's analysis switches
(OCV, recovery and removal, gated-clock checks) in our session changed no
figure (row 9 below).

Cause
-----

Every port delay counts from a reference register that ``at_mean_arrival``
picks, the one whose clock arrival is nearest the mean of its clock's
registers at every loaded corner. A port path's hold then depends on that
register's early latency. At FF, 654 ``clk`` registers lie within 0.5 ps of
the mean, and their early latencies still span 2.4 ps, so the pick decides
the AXI inputs' hold in shift to a few picoseconds. Pin by pin, the worst AXI
path (``s_axi_wdata[0]`` to ``u_axi_regs.w_data[0]``) is the same in the
ECO's session and in sign-off's, stage for stage, except for the reference
latency at the start: 214.6 ps from ``spare_5_4_flop_1`` against 211.4 ps from
``u_write_buffer.gen_link[46].link_q[1]``, which is the whole 3.2 ps between
row 1 below and sign-off.

Three settings of the ECO's sessions moved the pick away from sign-off's:

- The SDC was read before the parasitics, so the pick was made on a tree
  without wires.
- The shift SDC holds ``scan_enable`` at 1 while it is read, and the ECO frees
  it only afterwards. OpenSTA passes no clock through the kit's clock gate
  with its test enable held (sign-off reads a copy of the kit's Liberty
  without that gate arc's ``when``), so the mean was taken over the 2,386
  ungated ``clk`` registers instead of all 15,942.
- Both corners were loaded, and then one register must serve SS and FF.

Settings, one change at a time
------------------------------

All figures in ps, on L6's final database. "AXI input" is the hold of
``s_axi_wdata[0]`` to ``u_axi_regs.w_data[0]`` at FF in shift, the path that
sign-off reports as the worst. The reference is the ``clk`` register picked
at FF in shift.

.. list-table::
   :header-rows: 1

   * - Row
     - Setting
     - AXI input, shift FF
     - hold, shift FF
     - setup, func FF
     - reference register
   * - S
     - sign-off (L6)
     - 2.46
     - 2.46
     - 257.52
     - ``gen_link[46].link_q[1]``
   * - 1
     - the ECO at ``b460847``: SS and FF, SDC before SPEF, ``scan_enable`` at
       1 while the SDC is read
     - 5.70
     - 2.52
     - 262.20
     - ``spare_5_4_flop_1``
   * - 2
     - row 1 with FF alone
     - 5.70
     - 2.52
     - 263.00
     - ``spare_5_4_flop_1``
   * - 3
     - row 2 with the SPEF read before the SDC (and again after)
     - 6.73
     - 2.52
     - 257.52
     - ``gen_queue[1].head_q[2]``
   * - 4
     - row 3 with ``scan_enable`` free while the SDC is read
     - 2.46
     - 2.46
     - 257.52
     - ``gen_link[46].link_q[1]``
   * - 5
     - row 4 with SS and FF together
     - 3.31
     - 2.52
     - 258.44
     - ``gen_queue[23].destination_q[6]``
   * - 6
     - row 1 with the SPEF read before the SDC
     - 6.74
     - 2.52
     - 258.44
     - ``gen_source[41].counter[7]``
   * - 7
     - row 1 with one ``read_spef`` for both corners
     - 2.92
     - 0.75
     - 273.93
     - ``spare_5_4_flop_1``
   * - 8
     - row 1 with sign-off's Liberty copies
     - -1.35
     - -1.35
     - 262.20
     - ``gen_load[3].header[1]``
   * - 9
     - row 1 with sign-off's analysis switches
     - 5.70
     - 2.52
     - 262.20
     - ``spare_5_4_flop_1``
   * - 10
     - row 1 with sign-off's register forced as the reference
     - 2.46
     - 2.46
     - 257.52
     - forced
   * - 11
     - sign-off's own settings with SS and FF together
     - 3.31
     - 2.52
     -
     - ``gen_queue[23].destination_q[6]``
   * - 12
     - row 4 with the SDC read before the SPEF
     - -1.81
     - -1.81
     - 263.00
     - ``gen_load[2].header[10]``

Row 1's overall worst hold at FF (2.52 ps on ``u_response_buffer.pin_data[0]``)
hides its AXI error, because that path has no port in it and reads the same
in sign-off. Endpoint by endpoint, row 1 differs from sign-off by up to
3.8 ps either way at FF. Forcing the reference register alone (row 10)
removes every difference at FF, so they all lie on port paths. Row 7 is the
exception, where register paths at FF move by up to 17 ps as well. Row 5
shows what two corners cost even with the rest right: port paths read up to
0.85 ps kinder at FF and 2.4 ps at SS.

Row 4's settings, with one corner in each session, agree with sign-off at every
corner and in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, sign-off
     - setup, ours
     - hold, sign-off
     - hold, ours
   * - func SS
     - 21.57
     - 21.57
     - 12.24
     - 12.24
   * - func TT
     - 179.80
     - 179.80
     - 8.46
     - 8.46
   * - func FF
     - 257.52
     - 257.52
     - 2.52
     - 2.52
   * - shift SS
     - 2,579.03
     - 2,579.03
     - 12.24
     - 12.24
   * - shift TT
     - 2,687.28
     - 2,687.28
     - 6.84
     - 6.84
   * - shift FF
     - 2,748.78
     - 2,748.78
     - 2.46
     - 2.46

Endpoint by endpoint, hold agrees within 0.06 ps at all 34,054 shift and
34,039 func endpoints. Setup agrees except on the paths through the respin
nets in func, where the flow's own 150 ps reserve applies, and on the spare
flops' scan inputs in shift (up to 6.6 ps lower in ours, since
``scan_enable`` is free there). On L6's route, the same settings give
exactly L6N's sign-off figures, among them -3.45 ps of hold at FF in shift,
which L6's ECO had read as -1.5 ps, and -4.79 ps in func.

Fix
---

``flow/eco.tcl`` now loads every session as in row 4, corners aside. It reads
the SPEF before the SDC and again after it, and keeps the case analysis on
``scan_enable`` out while the SDC is read. Shift hold is repaired at FF alone
in the ``swap`` session, by Vt swaps and then buffers. The ``shift`` session
still loads SS and FF for its clock edits and repairs hold again after them.
The ``func`` session keeps both corners as well, because its setup repair
needs SS. Its port paths read at most 0.85 ps kinder at FF, and none has less
than 8.2 ps of hold in sign-off.

The hold margin allows for what remains after the ECO, a reroute of the
changed nets and of their neighbours. From L6N to L6, endpoints that the ECO
did not repair moved by up to -2.0 ps at FF (99% within 0.56 ps), and the
``clk`` reference moved to another register. After a B1 reroute the pick can
land anywhere in the 2.4 ps span above. Shift hold, set by the AXI inputs,
therefore gets 4.5 ps, the span and the drift together. Func gets 3.0 ps,
the drift with some room. Vt swaps,
which cost no reroute, reach 1.5 ps further than the buffers in both.

The three sessions ran on a copy of L6's ``5_2_route.odb`` up to the end of
``eco_func`` (global route and ``5_3_eco_unrouted.odb``):

.. list-table::
   :header-rows: 1

   * - Session
     - L6's ECO
     - new ECO
   * - swap (FF alone)
     - hold -1.5 ps, 1 Vt swap
     - hold -3.5 ps, 3 Vt swaps and 35 buffers, then +4.5 ps
   * - shift (SS and FF)
     - hold -1.5 ps, 11 buffers, then +2.3 ps
     - hold +4.5 ps, no clock edit and no buffer
   * - func (SS and FF)
     - hold -4.8 ps, 1 Vt swap and 1 buffer, then +2.3 ps
     - hold -4.8 ps, 1 Vt swap and 1 buffer, then +4.5 ps
   * - nets to reroute
     - 55
     - 158

Setup in func stayed at +21.2 ps at SS. Timed as in row 4, the ECO's output
(with the changed nets still without wires) reads +4.52 ps of hold at FF in
both modes and +21.23 ps of setup at SS.

Not checked
-----------

The ECO's route and a sign-off of its result did not run, so the margins are
not yet seen on routed wires, and the route of 158 nets (three times L6's) may
take longer than the hour that L6's took. No clock edit happened on L6, so
the ``shift`` session's repair after an edit, which reads port paths up to
0.85 ps kindly, is untried. TT is not among the flow's corners, and was read
only in these sessions.
