Integration notes
=================

Waxwing-OE is a flat hard block with one instance for each fabric port. The
NoC bridge sits on its west edge, the transaction layer on its east edge
across the SerDes, and the AXI4-Lite, clock, reset and scan connections come
in on the south edge. Ports, headers, outcomes and registers are specified in
*Interface*. These notes cover what the chip must provide around the block.

Clocks
------

The block takes two clocks, ``clk`` at 850 MHz and ``axi_clk`` at 425 MHz.
``axi_clk`` must be made by dividing the source of ``clk`` by two, so that
every rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the
block's pins. The block times the crossing between the two as a synchronous
path and balances its own two trees from the pins, so any skew between the
clock pins adds directly to those paths. The chip's clock tree must deliver
the two pins with matched arrival. A clock enable or a gated copy of ``clk`` in
place of ``axi_clk`` does not work, because the AXI4-Lite ports are timed
against ``axi_clk`` itself.

In the ``shift`` mode both clock pins carry the same 100 MHz tester clock.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite channel registers.
Both are active low and may be asserted and released at any time with the
clocks running. The block synchronizes each of them in its own domain, on
assertion and on release, so no synchronizer is needed outside. Every port
holds its ready and valid outputs at 0 while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All core state and every register are cleared, and traffic in flight
       is discarded. AXI4-Lite accesses that were accepted and whose response
       is not yet offered get one ``SLVERR`` response each.
   * - ``axi_rst_n`` alone
     - Only the AXI4-Lite channel state is cleared. The registers and the
       traffic are kept.
   * - both
     - Everything is cleared.

The transaction layer must be reset together with the core. The block has no
way to tell an acknowledgment of a write sent before a core reset from a new
one, so a late acknowledgment would release a fence early. If one arrives
anyway, the source counter stops at zero and ``UNDERFLOW`` is set in
``STATUS``. The NoC bridge should also treat a core reset as the loss of every
request in flight, including forward responses it has not yet taken.

The minimum reset length and the exact cycle counts are in *Interface*, under
Clocks and resets. In the scan modes (``scan_mode`` at 1) the synchronizers
are bypassed and the reset pins act on the flops directly.

Port timing
-----------

The chip may use up to the external delay below on each interface, counted
from the clock edge at the block's port registers. Inside the block every port
has a register next to its pin, so the block needs only a small part of the
rest of the cycle. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``req_*``, ``rsp_*``
     - west
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``egr_*``, ``ack_*``
     - east
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``s_axi_*``
     - south
     - ``axi_clk``
     - 1,060 ps
     - 1,060 ps
   * - ``scan_*``
     - south
     - tester clock in ``shift``
     - 1,060 ps
     - 1,060 ps

The block's timing assumes that each input is driven by a ``BUFx4`` cell and
that each output drives 10 fF. Stronger loads or longer wires on the chip side
come out of the chip's own share of the cycle.

Acknowledgments
---------------

The transaction layer must acknowledge every write exactly once, posted writes
included, on ``ack_valid`` and ``ack_data``. A fence waits for acknowledgment,
not for departure, so a write that is never acknowledged holds its source's
next fence for ever. The channel has no ready, and the block takes a word in
every cycle in which ``ack_valid`` is 1, except during a core reset, when it
drops them. A word carries two lanes and may acknowledge several writes of one
source in a lane. A lane with an error status still counts its writes.

The block keeps at most 1023 unacknowledged writes per source. A further write
of that source waits in the block until an acknowledgment arrives, so the
transaction layer must not hold acknowledgments back until more writes come.

Floorplan
---------

The block is a rectangle about 180 um tall. Its width follows from the
synthesized area, and at 24 scoreboard entries the core is about 115 um wide
(placement run L1), against about 98 um in the plan. The die adds a margin of
1.08 um on every side. The outline of the delivered revision is given in its
LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin layers
   * - west
     - ``req_*``, ``rsp_*``
     - M4, M6
   * - east
     - ``egr_*``, ``ack_*``
     - M4, M6
   * - south
     - ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``
     - M5, M7
   * - north
     - none
     -

The request and response data pins on the west edge are ordered by 64-bit
slice from north to south, with the headers and handshakes at the south end.
The east edge follows the same order, with the acknowledgment word at its
south end. The NoC bridge's and the transaction layer's buses should arrive in
the same order, so that the two do not cross at the boundary.

A 20 x 25 um area at the northeast corner of the block is left for the chip's
process and thermal monitor. The block places no cells there, routes nothing
on M1 to M3 over it, and has no east pins along its 25 um. The block's own
signals may cross it on M4 to M7, so the monitor must keep its wiring on M1 to
M3 inside that area and connect from the north or the east.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
The chip must not route over the block.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M8 and M9 mesh. The block meets a
static IR drop of 3% per rail from those pins, with every macro taken at 2
mW. The chip's drop down to the pins adds to this, so the chip's grid must be
budgeted for its own share.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``axi_clk`` at speed
   * - shift
     - 1
     - 1
     - 100 MHz tester clock on both pins
   * - capture
     - 1
     - 0
     - tester clock on both pins

There are 16 chains from ``scan_in[n]`` to ``scan_out[n]``. One chain holds
only the ``axi_clk`` flops, and the other 15 share the ``clk`` flops. The chain
lengths and order come with the hand-off. ``scan_enable`` is also the test
enable of every clock gate, and ``scan_mode`` bypasses the two reset
synchronizers, whose four flops are the only flops not on a chain. Both pins
must be tied or driven to 0 in functional operation. Only the functional and
shift modes are timed. Capture at the tester clock is covered by the
functional timing, except for the reset pins, which act on the flops directly
in ``scan_mode`` and are not timed.

Revision B1
-----------

Revisions A0 and B1 are both delivered. B1 is a metal-only respin of A0, so
its outline, pins, macros and every instance's master, location and
orientation are the same, and only routing and via layers differ. Each
revision has its own netlist, SPEF, Liberty view and GDS. B1 differs at the
ports in two ways:

* A load forwards only from a pending write with its own source tag. A load
  that hits a covering write of another source waits until that write is
  granted to egress and then leaves on egress. Such loads are no longer
  answered on the response port, and ``CROSS_SOURCE_FORWARDS`` stays at 0.
* ``STATUS`` bit 7, which reads 0 in A0, is a sticky write-one-to-clear bit
  in B1. It is set when a fence arrives while the scoreboard is full.

Software that runs on both revisions should ignore bit 7 on A0.
