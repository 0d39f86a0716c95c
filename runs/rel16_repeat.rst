REL16: release 1.2's make again, with every check's status kept
================================================================

Commit ``d4533ab`` runs every recipe of the Makefile in bash with
``pipefail``, so that a check piped into ``grep`` ends with the check's own
status. Before it, ``check-ci`` piped ``scripts/check_respin_nets.tcl`` into
``grep`` in make's default shell, and the line passed whatever the script
found. REL16 shows the fault and the mend on a placed database, and then runs
release 1.2's whole make once more from a clean checkout, to show that the
mend changes no result.

The fault and the mend
----------------------

``make check-respin-nets-negative`` gives ``fence_in_s`` a second driver on a
copy of the placed database (``tests/gate/break_respin_net.tcl``) and runs
the same recipe as ``check-ci`` on it; the recipe must fail. It was run on the
placement of this work's checkout (``make place THREADS=8``), first with the
Makefile before the mend:

.. code-block:: text

   second driver: respin_negative_driver/Y on u_scoreboard.fence_in_s
   FAIL u_scoreboard.fence_in_s: 2 driver (respin_negative_driver/Y, u_scoreboard.u_keep_fence_in_s/_0_/Y), 1 loads, dont_touch 0
   respin nets: 1 of 7 failed
   FAIL  check-respin-nets passed a net with two drivers

The script found the broken net and exited 1, and make ended the recipe with
status 0. With ``SHELL`` and ``.SHELLFLAGS`` set (``d4533ab``), the same
target on the same database printed ``ok    check-respin-nets rejects the
copy with two drivers on fence_in_s``, and ``make check-respin-nets`` on the
unbroken placement passed with all seven nets single-driver. The copy reads
``dont_touch 0`` on ``fence_in_s`` because the script lifts the flag for its
connection. The synthesis stage's call of the script, which ended in ``||
true``, now stops the stage: in REL16 and in CI it passed with all seven nets
single-driver on the synthesized netlist. CI trial 47 (``.ci/run`` on a clean
clone, empty home, 3 threads) passed with the negative in ``flow-ci``.

The run
-------

REL16 is ``make signoff THREADS=12`` in a fresh clone of ``857c8c9`` on an
empty build folder under ``/var/cache``, started at 16:44:12 UTC on
2026-12-24, with the lock folder reachable from the clone. No file of the
clone was edited during the run. Against REL15 (``0ee62e8``, resumed at
``516f2b6``; ``runs/release_1_2.rst``) the flow differs in the Makefile's
shell, in ``bb814f7``'s two checks, and in a comment of
``constraints/func.sdc``; no stage's commands changed.

Stage times (s, 12 threads): synthesis 114, global placement 118, detailed
placement 78, tree 29 and its repair 1,007, global route 1,145, detailed
route 4,651, first ECO round 74, 149 and 584 with its route in two tries
(877 and 912 s), second round 76 and 240 with its route in one try (867 s),
A0 sign-off with our checks 1,650, B1's ECO 51 and route in one try (973 s).

Every figure that REL15's record gives came out the same:

* the same-source bound at placement, tree and global route: compare
  767.8, 1,043.9 and 1,012.8 ps, bound 536.0, 884.7 and 969.9 ps;
* the first ECO round repaired the flow's timing to +1.2 ps; its route stopped once with DRT-1231 on ``SE`` of
  ``u_egress.u_east_buffer.gen_buffer[1].transfer[134]`` and routed on the
  second try;
* ``scripts/check_reserve.tcl`` on the final A0: 146.6 ps through
  ``hold_s``, 148.3 through ``forward_s``, the compare 6.6 ps behind it
  (141.7 left), so ``check-reserve-final`` failed as in REL15 (review row K8);
* A0's sign-off with ``--record`` passed (28 passed), and the
  ``runs/signoff.csv`` that it wrote equals REL15's byte for byte;
* 40.58 mW at TT (estimate; macros 22.03 mW), setup +4.2 ps, hold +4.5 ps at
  FF, clock-pin slew 48.7 ps, ``clk`` port skew 37.1 ps, 59,907 cells,
  10,747 um2, static IR drop 0.94% at worst, and by mode and corner func 38.46, 40.58,
  46.46 mW and shift 16.06, 16.77, 19.81 mW at SS, TT and FF.

What the run shows of K8
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's summary lines, which REL15's record did not quote, give the flow's
worst setup slack in ``func``, the reserve paths included:

.. code-block:: text

   Routed, round 1, func: setup WNS -45.3 ps, TNS -45.3 ps, hold WNS 4.6 ps
   Repaired, func: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 4.6 ps
   Routed, round 2, func: setup WNS -45.5 ps, TNS -55.4 ps, hold WNS 4.6 ps
   Repaired, func: setup WNS -4.0 ps, TNS -4.0 ps, hold WNS 4.6 ps

The second round's report before its repair
(``reports/eco2_func_setup_before.rpt``, SS) gives the worst path: from
``u_ingress.s_header_q[56]`` through ``u_scoreboard.u_keep_hold_s`` to the
enable of the I stage's clock gate (``u_ingress.u_d_gate.gate/ENA``), against
the reserve's 1,026 ps, at -45.5 ps. On it lies ``split16492``, an
``HB1xp67_ASAP7_75t_L`` with 83.5 ps. Read by name in the stage databases,
that instance is absent from ``5_1_grt``, ``5_2_route`` and
``5_3_eco_shift``, is an ``HB1xp67`` in ``5_3_eco_unrouted`` and a
``BUFx2_ASAP7_75t_SL`` in ``5_4_eco2``: the first round's setup repair split
a load with one of the hold delay cells, which ``flow/eco.tcl`` releases
from dont_use for its hold repairs before the setup repairs run, and the
second round resized it and stopped 4 ps short. Timed without the new wires,
the cell let the first round read +1.2 ps. We take this to be the cause of
K8; no run has yet tried a fix (for example keeping the delay cells out of
the setup repairs, which the global-route stage's second setup repair also
runs with).

The power report of A0 (``make power-report``) equals ``runs/power_rel15.rst``
and ``runs/power_rel15.tsv`` line for line but for the run's name, and the
layout pictures (``make pictures``) equal ``runs/rel15_final.png`` and
``runs/rel15_units.png`` byte for byte, so REL16 adds no picture of its own.

B1, release runs and views
--------------------------

B1's ECO on this A0 used 1 and 14 of the 30 spare cells, as in REL15 (the
own-source forward in ``spare_2_5``), and its route ran in one try (973 s). ``scripts/check_respin_nets.tcl`` on A0's final database
passed in the B1 stage, with all seven nets single-driver. B1's sign-off with
``--record`` passed (29 passed), with setup +5.0 ps, hold +4.5 ps at FF,
98.4 ps through ``hold_s`` (``scripts/check_reserve.tcl``, reserve 0) and
40.16 mW with the 0.05 mW addition a register file, as in REL15, and
``check-macro-floor`` passed on it (all ten register files at 2.045 mW or
more; A0 2.087 mW or more).

``signoff-release`` then ran both sign-offs with ``--release`` (6 threads
each, 2,031 s), and both passed:

.. code-block:: text

   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make ended at 21:34:31 UTC with a failing status from one of our own
checks alone, ``check-reserve-final`` (K8); ``check-macro-floor`` on B1,
which failed in REL15's make before ``bb814f7``, passed. From its start it
took 4 h 50 min, without a stop.

In the same clone, after the make: ``make views THREADS=12`` wrote every view
of both revisions (21:34 to 21:53 UTC). The clock crossing was met in all 36
checks of each revision at SS, TT and FF with the ``axi_clk`` pin 20 ps
ahead of, level with and behind ``clk``; the worst of each is hold from
``axi_clk`` to ``clk`` at FF with the pin 20 ps ahead, +7.3 ps, as in REL15.
``make check-view-sdc`` read the six view SDCs of each revision alone with
the view netlist and passed, and ``check-view-sdc-negative`` passed for both.
``make b1-mask-diff`` found the same 13 masks changed, M1 to M7 and V1 to V6,
and no front-end layer; ``b1-mask-diff-negative`` passed. The script ended at
22:01:24 UTC.

What REL16 leaves open
----------------------

Everything that REL15 left open (``runs/release_1_2.rst``), K8 first: the mend
changed no result, and release 1.2 stays unmade.
