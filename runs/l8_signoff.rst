L8: the port-skew fix by ECO, A0 signed off
=============================================

L8 is run L7 carried on from its stage stamps with one change to the ECO.
L7 (``runs/l7_signoff.rst``) missed the ``clk`` port skew at SS on one
register of the first ingress skid slot. Its build folder, made by a fresh
clone on an empty folder under ``/var/cache``, was kept, and the clone was
brought to commit ``dc06523``, which adds the port-register leaf edit to
``flow/eco.tcl`` and changes no file that a stage before the ECO reads. ``make
signoff THREADS=12`` then ran the three ECO sessions, the ECO route, the final
database, the GDS, our own checks and ``signoff run --record``. Synthesis
through the detailed route were not run again.

Sign-off passed every check, the port skew included, and failed only on
``signoff/pending``, whose port-skew row no longer had anything under it
("nothing fails under the pending row ... remove the row"). The row was
removed for the release run, which repeats the sign-off on the same database
with the release bars (``runs/release_1_0.rst``).

Cause and fix
-------------

The tree builder balances gated branches coarsely. Behind
``u_ingress.gen_skid[0].u_gate`` the leaf buffer
``clkbuf_2_3__f_u_ingress.gen_skid[0].gated_clk`` drives 11 registers of the
slot, all on ``req_data`` inputs, and it came out 73.4 ps early at SS on our
own clock check. The shift session of the ECO now finds every port register
more than 50 ps ahead of its clock's register mean at SS, takes the leaf
buffer that drives it, and tries ``HB1xp67`` to ``HB4xp67`` in front of that
buffer, keeping the one that leaves the leaf's port registers nearest the
mean at SS and FF. The hold repair of the same session then covers the paths
into those registers. The trace of port registers is the one our clock check
uses, now in ``flow/port_registers.tcl`` for both.

.. code-block:: text

   clkbuf_2_3__f_u_ingress.gen_skid\[0\].gated_clk (clk): port registers 73.4 ps off the mean, 4.9 ps with HB4xp67
   Port register leaves: 1 delay cells inserted
   Clock edits: setup WNS 2656.2 ps, TNS 0.0 ps, hold WNS -16.7 ps
   [INFO RSZ-0032] Inserted 12 hold buffers.
   Repaired, shift: setup WNS 2656.2 ps, TNS 0.0 ps, hold WNS 4.8 ps

The func session then repaired setup from -40.2 ps to +6.2 ps, as in L7, and
left 159 nets to reroute.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - L7
     - L8
   * - ``clk`` port skew at SS (limit 58.8 ps)
     - 68.8 ps, fail
     - 43.7 ps (``gen_skid[0].data[296]``, 0 of 2,510 over)
   * - ``clk`` port skew at TT, FF
     - 47.8, 35.5 ps
     - 35.4, 31.3 ps
   * - setup, func SS
     - +12.5 ps
     - +12.1 ps (``req_valid`` to the ``gen_skid[0]`` gate enable)
   * - hold at FF, func and shift
     - +4.4 ps
     - +1.6 ps (``req_data[32]`` into ``gen_skid[0].data[32]``)
   * - hold at SS and TT, func
     - +19.5, +9.4 ps
     - +19.5, +9.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 57.7 ps
     - 59.1 ps (``gen_skid[0].data[310]``)
   * - IR drop VDD, VSS
     - 1.32%, 1.78%
     - 1.32%, 1.78%
   * - power at TT (an estimate, typical-only macro views)
     - 65.99 mW
     - 65.99 mW
   * - cell area, wire
     - 10,821 um2, 540,768 um
     - 10,823 um2, 540,773 um
   * - own clock check, worst ``clk`` port register at SS, FF
     - 73.4 ps (fail), 37.4 ps
     - 48.8 ps, 34.7 ps
   * - respin reserve through ``hold_s``, ``forward_s``
     - 174.0, 190.3 ps
     - 173.9, 190.5 ps

Every other own check passed and every negative target failed as it must
(the same list as in L7).

Two figures are thin. The worst hold, +1.6 ps at FF, lies on the paths into
the delayed leaf. The ECO read +4.8 ps there, because the new cell's nets
and the 12 hold buffers have no extracted wire in its session, so the
margins of 4.5 ps (shift) and 3.0 ps (func) covered all but 1.6 ps of that
difference. The clock-pin slew on the same leaf rose to 59.1 ps against 60,
since ``HB4xp67`` gives the leaf buffer a slower input edge. Both pass.

Stage times
-----------

.. code-block:: text

   eco_swap 70 s
   eco_shift 117 s
   eco_func 150 s
   eco_route_1 1895 s    DRT-1231 on u_write_buffer.gen_link[32].link_q[9] SE
   eco_route_2 2115 s    DRT-1231 on u_ingress.d_data_q[64] SI
   eco_route_3 2960 s    clean after five passes
   final 10 s, gds 8 s
   signoff 936 s

The ECO route stopped on the same two flops, in the same order, as in L7,
and the third try routed clean. The Makefile now allows five tries. Run E2
(``runs/e2_held_route.rst``) tried routing only the changed nets with every
other wire held, for B1.

Not run: the sign-off with the release bars, which the release run gives,
and ``make views`` on this database.
