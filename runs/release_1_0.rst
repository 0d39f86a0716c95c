REL: release 1.0, A0 and B1 signed off
========================================

REL is the ``make signoff THREADS=12`` of release 1.0 at commit ``b01c0df``.
It ran on the build folder of L7 and L8, which a fresh clone made on an empty
folder under ``/var/cache`` at ``6f5eb5f`` (``runs/l7_signoff.rst``). The
stages of A0 up to the GDS went on from their stage stamps, since no file that
they read changed after L8 (``runs/l8_signoff.rst``), so A0's database is
L8's. Everything of B1 was built in this run from the patched RTL and A0's
final database. The make ran, in order:

* ``signoff-a0``: A0's own checks and negatives, pictures and path reports, and
  ``signoff run signoff/waxwing.toml --record``.
* ``signoff-b1``: ``b1-rtl``, the respin-net check on A0's database, the B1
  ECO, its route, final database and GDS, B1's synthesis, then ``check-b1``
  (B1's own checks and the instance match with its negative) beside
  ``signoff run signoff/waxwing_b1.toml --record``.
* ``signoff-release``: ``signoff run --release`` on both configurations, side
  by side on 6 threads each.

``signoff/pending`` was empty. Every run ended in **SIGNOFF PASS**:

.. code-block:: text

   SIGNOFF PASS waxwing: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS waxwing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS waxwing_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first make of this release, started at ``5e8eac2``, asked for
``--record`` and ``--release`` in one run and was stopped after signoff
answered "CI and releases compare figures with the record; write it in a run
of your own". ``b01c0df`` splits them, and REL is the make that followed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item (limit)
     - A0
     - B1
   * - setup, func SS (0)
     - +12.1 ps
     - +12.2 ps
   * - hold, FF in func and shift (0)
     - +1.6 ps
     - +1.4 ps
   * - ``clk`` port skew at SS (58.8 ps)
     - 43.7 ps
     - 43.6 ps
   * - clock-pin slew at TT (60 ps)
     - 59.1 ps
     - 59.1 ps
   * - IR drop, VSS (3%)
     - 1.78%
     - 1.78%
   * - power at TT (an estimate, typical-only macro views)
     - 65.99 mW
     - 65.97 mW
   * - wire length
     - 540,773 um
     - 541,011 um
   * - cell area, placed cells
     - 10,823 um2, 60,702
     - the same
   * - die area (21,800 to 21,810 um2)
     - 21,808.8 um2
     - the same
   * - bench, coverage
     - 15 of 15, 99.8% lines, 99.1% branches
     - 15 of 15 and B1's cases, 99.8%, 99.1%
   * - ``cells_added``, ``cells_moved``, ``cells_resized`` (0)
     - not judged
     - 0, 0, 0
   * - ``frozen`` on A0's database
     - not judged
     - 9 of 9 (placement, base layers, pins, outline, clock tree, V7, M8, V8, M9)

Own checks on B1 (``make check-b1``): floorplan and keep-out pass (SLVT 9.2%),
the clock check passes at SS (48.6 ps, against 48.8 on A0) and FF, the scan
shift simulation compares 18,997 bits through 16 chains, four-state reset
passes, the instance match finds every instance's master, place and
orientation equal to A0's and its negative fails, and the reserve check reads
60.9 ps through ``hold_s`` and 141.1 ps through ``forward_s``.

The B1 ECO
----------

``flow/b1_eco.tcl`` on A0's final database (33 s):

.. code-block:: text

   same_source_s: 55.6 um from forward_s, its complement _45452_ 18.0 um
   own-source forward: NOR2 of NOT forward_s and _45452_
   gates own-source forward: 3 gates and 0 flops, 3 of 30
   gates FENCE_WHILE_FULL: 12 gates and 1 flops, 13 of 30
   change own-source forward, forward: spare_2_5
   change FENCE_WHILE_FULL, set: spare_2_6
   change FENCE_WHILE_FULL, clear: spare_2_1
   change FENCE_WHILE_FULL, read: spare_2_0
   change FENCE_WHILE_FULL, state: spare_2_1
     spare spare_2_1_flop_0 SDFHx1_ASAP7_75t_L FLOP, QN on scan_chain_7_q58, core_reset from net10460 (1.5 um)
     _78936_ INVx1_ASAP7_75t_L: input on spare_2_1's TIELO, output open
   nets rewired: 30, wires removed from 15, guides on 30
   setup through u_scoreboard.hold_s: 181.0 ps before the edit, 64.3 ps after
   instances: all 287891 with the same master, location and orientation as in A0

The route of the 30 nets ran the full detailed router in one try, 43 min on
12 threads at 26.1 GB peak, with 905, 769, 768, 12 and 0 markers in its
passes. Timing through the respin nets, A0 against B1, extracted at SS:

.. list-table::
   :header-rows: 1

   * - Net
     - A0 (L8)
     - B1E (L7, AND at the far end)
     - B1 (REL)
   * - ``hold_s``
     - 173.9 ps
     - -91.1 ps
     - 60.9 ps
   * - ``forward_s``
     - 190.5 ps
     - 148.7 ps
     - 141.1 ps

B1 used 113.0 ps of the 150 ps reserve through ``hold_s``. The placement
estimate in the ECO (+64.3 ps) was 3.4 ps from the extracted figure.

What was not run or is thin
---------------------------

* Hold at FF is +1.6 ps on A0 and +1.4 ps on B1, and the clock-pin slew on
  the delayed ``gen_skid[0]`` leaf is 59.1 ps against 60 (``runs/l8_signoff.rst``).
* ``make views`` was run after the make, on both databases, and wrote all 12
  views of each. They are not compared with anything committed.
* The held-net route of E2 was not used. B1's route is the full router, which
  may move wires of untouched nets on M1 to M7; ``frozen`` allows that.
