R1: first attempt at the respin slack reserve
=============================================

The specification keeps 150 ps of setup slack on every path through the two
respin decision nets, ``hold_s`` and ``forward_s``, so that B1 can add one spare
gate level and its detour. Run C1 left 35 ps through ``hold_s`` and 59 ps
through ``forward_s``. R1 reworked the RTL in four steps and placed each one
with ``make place`` on three threads. The testbench passed after every step
(design 14 of 14, bench 15 of 15, same figures as before).

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - ``hold_s``
     - ``forward_s``
     - Setup WNS
     - Instances
   * - C1
     - as committed
     - 35.1 ps
     - 59.2 ps
     - +0.004 ns
     - 57,115
   * - 1
     - next state of every flop behind ``hold_s`` built for both outcomes,
       ``hold_s`` selecting last
     - 41.5 ps
     - 31.5 ps
     - +0.003 ns
     - 56,089
   * - 2
     - the select kept as its own module, so synthesis cannot fold
       ``hold_s`` back into the logic
     - 27.8 ps
     - 88.6 ps
     - +0.003 ns
     - 56,765
   * - 3
     - the hold decision kept apart from the forward term
     - 77.3 ps
     - 77.3 ps
     - +0.013 ns
     - 56,354
   * - 4
     - the forward term applied last with one AND
     - 36.9 ps
     - 36.9 ps
     - +0.030 ns
     - 57,192

After step 3 the logic on both sides of ``hold_s`` is short. What is left is
the net itself: the buffer inside ``u_keep_hold_s`` (BUFx2) drives 28 loads
over 31 fF and takes 97 to 141 ps, and the first gate of each consumer another
110 ps. ``repair_timing -setup`` in the placement stage leaves paths with
positive slack alone, so it never upsizes that driver.

None of the four steps reached 150 ps, so the RTL was not changed and the item
stays in ``signoff/pending``. The next attempt is in the flow: a setup margin of
150 ps for the paths through the two nets during repair, or a larger driver for
the kept buffers, before any further RTL change. Mutants, equivalence, gate
simulation and the later stages were not run on the reworked RTL.
