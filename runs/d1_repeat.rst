D1: the flow repeats from a clean checkout
==========================================

CI trials 14 and 15 ran the same flow files on three threads and read the
placement-stage respin reserve at 152.6 and 158.1 ps, and trials 17 and 19 on
eight threads read 182.3 and 162.7 ps. A database that can't be rebuilt exactly
is a poor base for a metal-only respin, so D1 looked for the first stage whose
output differs between two builds of one commit.

Method
------

Two clones of commit ``82dcc8c`` in folders of different names (``d1`` and
``d2``) ran ``make place THREADS=4`` side by side, each on an empty build
folder under ``/var/cache``. Each stage's output was compared by hash, and each
database also by the DEF that ``write_def`` gives for it. The databases
themselves never hash equal across two clones, because they keep the source
file names of the synthesized netlist's ``src`` attributes, and those hold the
clone's absolute path (13 strings in ``2_1_floorplan.odb``). The netlists were
equal once the clone folder was masked in those attributes.

Cause
-----

The first difference was in the floorplan. The DEFs differed in 114 lines, all
of them south-edge pins. ``flow/floorplan.tcl`` ordered the AXI4-Lite ports
with ``lsort -dictionary [get_ports s_axi_*]``, which sorts the port objects'
handles. Those handles are memory addresses, so the AXI pins came out in
another order in every run, and placement, repair and everything after
followed. The ports are now sorted by name (commit ``6f5eb5f``).

After the fix
-------------

With ``6f5eb5f`` the two clones gave equal DEFs at every stage through
detailed placement, equal scan chain files and equal placement reports. The
closing run's clone (``c1``, 12 threads) was then compared with clone ``d1``
on three threads. No stage ran on a different thread count unless noted.

.. list-table::
   :header-rows: 1

   * - Stage output
     - d1 against d2 (4 and 4 threads)
     - c1 against d1 (12 and 3 or 4 threads)
   * - ``1_synth.v`` (clone folder masked)
     - equal
     - not compared
   * - ``2_1_floorplan``
     - equal
     - not compared
   * - ``3_1_global_place``
     - equal
     - not compared
   * - ``3_2_spares``, ``3_3_scan_chains``, ``scan_chains.txt``
     - equal
     - not compared
   * - ``3_place`` and ``place_summary.txt``
     - equal
     - equal (d1 on 4 threads)
   * - ``4_1_cts_tree``, ``4_1_cts_chains``, ``scan_chains_cts.txt``
     - not run
     - equal (d1 on 3 threads)
   * - ``4_2_cts_setup``, ``4_cts``
     - not run
     - equal (d1 on 3 threads), 2,128 hold buffers and +2.00 ps in both
   * - ``5_1_grt``
     - not run
     - equal (d1 on 3 threads), 1,347 hold buffers and +6.80 ps in both

The flow up to the global route therefore repeats exactly, and on these
stages the thread count makes no difference. The DEFs hold placement,
connectivity and the clock tree's cells, but not the global route's guides,
which were not compared. Detailed routing was not compared either, since two
routes at once would need about 50 GB.

Note that a clone in another folder reruns every stage after synthesis,
because the stage stamps hash the databases and the databases hold the clone's
path. The result is the same, only the time is spent again.
