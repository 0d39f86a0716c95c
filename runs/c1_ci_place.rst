C1: the CI flow on a clean clone
================================

C1 is ``make ci`` run once in a fresh clone of commit ``b38b7b3``, with six
threads and an empty home folder, before the commit that budgets the scan ports
in the functional mode. It placed the RTL that the bench passes, at 24
scoreboard entries, and is the placement figure for that RTL.

.. image:: c1_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
   * - Setup WNS at SS, ideal clocks (ns)
     - +0.004
   * - Setup TNS (ns)
     - 0.000
   * - Hold WNS at SS, ideal clocks (ns)
     - 0.018
   * - Core (um)
     - 117.3 x 180.1, 51.9% at the start
   * - Utilization after placement
     - 59.9%
   * - Instances
     - 57,115
   * - Cell area (um2)
     - 9,845
   * - SLVT share
     - 8.4%
   * - Spares
     - 77 groups, 2.49% of cell area, worst distance 17.7 um
   * - Global route overflow
     - 0 (22.3% of resources used)

The slack kept through the respin nets is short of the 150 ps reserve that the
specification asks for (``place_hold_s.rpt`` and ``place_forward_s.rpt``)::

   paths through hold_s      35.128   slack (MET)
   paths through forward_s   59.186   slack (MET)

The run took 21 min 36 s in all. The bench, its mutants and the placement
passed. The CI checks failed in two places, which later commits address: the
early sign-off check found the two scan false paths of ``func.sdc`` matching
nothing and the scan ports without a budget, and ``check_setup`` in shift listed
the spare flops' scan inputs as unconstrained.
