L1: clock tree, macro taps and repair at SS and FF
==================================================

The clock stage is split in two. ``flow/cts.tcl`` takes the twenty macro clock
pins off the net and builds the trees with BUFx12 only, the clock wire
estimated as M5. ``flow/cts_repair.tcl`` then hangs the macros back on the clk
tree, balances ``axi_clk`` against ``clk``, reads the SDC again with
``::clock_tree_built`` set, and repairs setup and hold with both corners loaded.

How TritonCTS treats the clock gates
------------------------------------

The first tree looked like an insertion delay of 1 ns, which turned out to be
our own measurement taking the falling edge. The path reports of two trial
trees showed what the tree builder really does with the 198 ICG cells. It
counts them as sinks with their own insertion delay, builds them a tree of
their own and pads the ungated flops with delay buffers:

.. list-table::
   :header-rows: 1

   * - Tree at SS
     - default
     - ``-no_insertion_delay``
   * - Ungated flop
     - 393 ps (4 delay buffers)
     - 260 ps
   * - Flop behind an ICG
     - 350 to 440 ps
     - 440 ps

We kept the default, since it holds the gated and ungated flops together.

Macro taps
----------

Tapping the macros straight onto tree nets near them did not work. The 50 fF
of two macro clock pins slowed whichever net was picked, the nets near the
north macros all arrive late, and the first attempt put all ten macros on a net
behind a clock gate. Each macro now has its own BUFx4 beside its pins. It is fed
from a free-running clk tree net within 160 um that arrives early enough, and
BUFx2 delay buffers are added in front until the pins sit 60 ps (within 8 ps)
before the flops' mean at FF. The mean is measured again after every round,
because the taps load the trunk.

::

   clk register mean 220.2 ps at FF (426.5 at SS), macro target 160.2 ps at FF
   Tap candidates: 387 nets of the free-running clk tree
   Macro taps: 2 delay buffers

``axi_clk`` has 121 sinks and came out 345 ps ahead of ``clk``. Fourteen BUFx4
at its root brought the two means together::

   Means after balance: clk 441.2 ps at SS (227.2 at FF), axi_clk 450.1 ps at SS (231.6 at FF), 14 buffers

Repair
------

The clock gates' enables lost most of the gated subtree's insertion once the
tree existed, because each ICG is clocked earlier than the flops that launch
its enable. Setup after the tree was -179 ps on ``u_ingress.u_d_gate``, over
243 endpoints, and ``repair_timing -setup`` closed it to +0.12 ps.

Hold was first repaired in the same call as setup, with a 15 ps margin and
``scan_enable`` released, so that the shift links get their buffers. 13,682
endpoints failed hold at FF, nearly all shift links between neighbouring flops.
The resizer added 11,600 BUFx2 (+6.4% area) and then stalled::

   10160 |       0 |   11648 |            0 |    +6.4% | -37.302 | -7642.821 | spare_2_2_flop_3/SI

We stopped it and then repaired setup first and hold on its own, with a 5 ps
margin and the kit's HB delay cells allowed for hold (the platform's ``*xp*``
pattern bars them otherwise). Setup closed again (+0.069 ns after 256
endpoints), and hold went from 9,017 failing endpoints and -74 ns of TNS to
-51 ns of TNS within 6,400 iterations. From there the resizer kept adding
buffers for endpoints inside the 5 ps margin band while the reported TNS stayed
put::

   6790 |       0 |    1740 |            0 |    +4.8% |  -9.743 | -51.440 | u_egress.gen_buffer[0].transfer[389]$_DFF_P_/SI
   8410 |       0 |    3312 |            0 |    +6.0% |  -9.743 | -51.440 | u_egress.gen_buffer[0].transfer[389]$_DFF_P_/SI

We stopped that run too. The stage now saves the database after setup repair,
repairs hold with a 2 ps margin and at most 15% added buffers, and leaves the
rest to the global-route stage, which repairs hold again on routed parasitics.

Result
------

With the cap the hold repair ended on its own::

   [INFO RSZ-0046] Found 7500 endpoints with hold violations.
       final |       0 |    2446 |            0 |    +5.3% |   2.001 |   0.000 | u_ingress.gen_hold[4].header[51]$_DFF_P_/SI

``scripts/check_clock.tcl`` measured the tree in one session a corner, with
placement parasitics and the tree estimated on M5 (``make check-cts``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk insertion, mean (range)
     - 442 ps (398 to 477)
     - 259 ps (231 to 284)
   * - axi_clk insertion, mean
     - 457 ps
     - 265 ps
   * - clk port registers off their mean, worst (limit 58.8 ps)
     - 44.1 ps
     - 28.4 ps
   * - Macro clock pins ahead of the clk mean
     - 96 to 127 ps
     - 69 to 79 ps
   * - Setup WNS after repair (both corners)
     - +0.069 ns
     -
   * - Hold WNS after repair (both corners, 2 ps margin)
     -
     - +0.002 ns

The stage added 2,021 tree buffers, 14 ``axi_clk`` delay buffers, ten macro
tap buffers with two delay buffers, 77 setup buffers and 5.3% of area in hold
cells. Stage times on 8 threads: tree 43 s, taps, balance and repair 1,219 s.
The check's negative target (``make check-clock-negative``, run on the placed
database without a tree) failed as it should::

   FAIL  clock tree built (0 tree buffers)
