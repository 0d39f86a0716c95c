Interface
=========

Waxwing-OE is seen from outside through four streaming ports, an AXI4-Lite
register slave, two clocks with their resets, and the scan ports. This page
gives what a user of the block sees at each of them, and the outcome wherever
two requests can meet on one address or resource. The testbench checks against
this page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every port except AXI4-Lite is sampled
       and driven on its rising edge.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 425 MHz, made by dividing the source of ``clk`` by two.
       Each rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low.
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low.

Both resets may be asserted and released at any time, with the clocks running.
Each is taken through a two-flop synchronizer in its own domain, on assertion as
well as on release, so the logic behind it enters reset two or three cycles of
its clock after the pin falls and leaves it two or three cycles after the pin
rises. Every ready and valid output of a domain is 0 while that domain is in
reset, so no port accepts or offers a transfer while the logic behind it is in
reset. ``req_ready`` is 1 from the first ``clk`` cycle after the core leaves
reset. A transfer accepted in the cycles between the pin falling and the logic
entering reset is lost. A reset must stay low for at least four cycles of its
own clock, with the clocks running.

A core reset alone (``rst_n``) clears the scoreboard, the write buffer, the
queues, the source counters, the fence bits, the hold queue, the egress and
response buffers, the window entries and the status register. Requests,
forward responses and egress transfers in flight are discarded. Acknowledgments
that arrive during the reset are dropped. The AXI4-Lite side keeps running, but
holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at 0 from the
first ``axi_clk`` edge after the core enters reset to the first one after it
leaves. An access that it accepted before that edge and whose response is not
yet offered is completed with exactly one response, with ``SLVERR``. A late
reply from the core to such an access is discarded. A response already offered
with ``OKAY`` when the core reset comes keeps its ``OKAY``, because AXI does
not allow a payload to change while its valid is high. A write of which only
the address or only the data was accepted before the core reset gets
``SLVERR`` once its other half arrives, and is not applied.

An AXI4-Lite reset alone (``axi_rst_n``) clears only the AXI4-Lite channel
state: held addresses, held data and pending responses. The core keeps its
registers and its traffic. A register write that the AXI side had not yet
passed to the core is lost, and one that it had passed is applied.

The transaction layer must be reset together with the core, because
acknowledgments of writes sent before a core reset cannot be told from new
ones. If late acknowledgments still arrive, the source counters clamp at zero
and set the ``UNDERFLOW`` status bit.

Streaming ports
---------------

All streaming ports are on ``clk``. A transfer happens at a rising edge where
valid and ready are both 1. Once a valid is raised, it stays raised and its
payload stays unchanged until the transfer happens. A ready may rise and fall
freely.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``req_valid``
     - 1
     - in
     - Request offered
   * - ``req_ready``
     - 1
     - out
     - Request accepted at this edge
   * - ``req_header``
     - 96
     - in
     - Request header (below)
   * - ``req_data``
     - 512
     - in
     - Write data, 64 bytes, byte 0 in bits [7:0]. Unused for reads and fences
   * - ``rsp_valid``
     - 1
     - out
     - Forward response offered
   * - ``rsp_ready``
     - 1
     - in
     - Forward response taken at this edge
   * - ``rsp_header``
     - 96
     - out
     - The forwarded load's header
   * - ``rsp_data``
     - 512
     - out
     - Data of the covering write
   * - ``egr_valid``
     - 1
     - out
     - Egress transfer offered
   * - ``egr_ready``
     - 1
     - in
     - Egress transfer taken at this edge
   * - ``egr_header``
     - 96
     - out
     - Header of the write or load that leaves
   * - ``egr_data``
     - 512
     - out
     - Write data, or 0 for a load
   * - ``ack_valid``
     - 1
     - in
     - Acknowledgment word present (no ready)
   * - ``ack_data``
     - 32
     - in
     - Two acknowledgment lanes (below)

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [1:0]
     - opcode
     - 0 read (load), 1 write, 2 fence, 3 reserved
   * - [45:2]
     - address
     - 44-bit byte address. Bits [5:0] of the address (header bits [7:2]) are
       compared by the window matcher but not by the scoreboard
   * - [55:46]
     - destination
     - 0 to 1023
   * - [61:56]
     - source tag
     - 0 to 63
   * - [77:62]
     - dword mask
     - one bit for each 4-byte word of the block, bit 0 for bytes 0 to 3
   * - [79:78]
     - class
     - 0 takes the window's class; 1 posted, 2 relaxed, 3 ordered
   * - [95:80]
     - transaction id
     - carried unchanged

The block (the unit that the scoreboard tracks) is the destination with
address bits [43:6], 48 bits in all.

The egress and response headers are the request header with the class field
replaced by the applied class, which is never 0. The applied class is the
request's own class when that is not 0, else the class of the first window that
matches its address, else ordered (3).

Acknowledgment word
~~~~~~~~~~~~~~~~~~~

``ack_data`` holds two lanes of 16 bits, lane 0 in bits [15:0] and lane 1 in
bits [31:16]. Each lane has:

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - [5:0]
     - source tag
   * - [13:6]
     - count of acknowledged writes, 0 for an empty lane
   * - [15:14]
     - status, 0 for success

The transaction layer acknowledges every write exactly once, posted writes
included. Both lanes of one word may name the same source, and their counts then
add. A lane with a non-zero status still counts its writes, and sets the
``ACK_ERROR`` status bit. A lane with count 0 is ignored, whatever its status.

Request outcomes
----------------

The block accepts one request a cycle and offers one egress transfer a cycle.
Each request has exactly one outcome.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - write
     - Leaves once on egress with its data. Counted against its source until
       acknowledged.
   * - load, no pending write to its block
     - Leaves once on egress, with data 0.
   * - load, the youngest pending write to its block covers its dword mask
     - Forwarded: leaves once on the response port with that write's 512 bits.
       Never leaves on egress.
   * - load, the youngest pending write does not cover it
     - Waits until that write has been granted to egress, then leaves on
       egress with data 0.
   * - fence
     - Produces no transfer. Holds later requests of its own source until that
       source has no unacknowledged write.
   * - reserved opcode
     - Consumed with no transfer. Sets ``RESERVED_OPCODE``. Never parked
       behind a fence, so it takes effect even while its source is fenced.

A write is pending from its order point until the end of the cycle in which it
is granted to egress, so a load that reaches its order point in the grant
cycle is still forwarded from it. A load that holds in S is decided in the
cycle in which it leaves S. A write covers a load when every set bit of
the load's dword mask is set in the write's dword mask.

Ordering
~~~~~~~~

A request's order point is its pass through the scoreboard stage. A request
accepted at a ``clk`` edge passes its order point at the third edge after it,
unless it holds or waits on the way. Requests of a fenced source pass it late
(see Fences), and are ordered then.

#. Writes to one destination leave on egress in the order in which they passed
   their order point, whatever their class.
#. A load never leaves before a write to its block that passed its order point
   earlier, and a write never leaves before a load to its block that passed its
   order point earlier.
#. A forwarded load returns the data of the youngest write to its block that
   passed its order point before it, and only if that write covers it.
#. Nothing else is ordered. Writes to different destinations, loads to
   different blocks, and forward responses against egress transfers may leave
   in any order.

Egress arbitration
~~~~~~~~~~~~~~~~~~

Destination queues with a write ready are served in round robin. The round
robin runs over internal queue positions, which are assigned as blocks are
allocated, not over destination numbers. When loads and writes both wait, a
load is granted exactly when the previous grant was a write. The order among
destinations is free for a checker, but no queue and no load waits for ever. While
``egr_ready`` is 1, a request leaves within 4 x ``SCOREBOARD_ENTRIES`` + 8
cycles of the later of its order point and the egress transfer of the request
before it in its queue (a destination queue, or the load queue): at most one
write of every other destination and one load for each write go first, and a
forward can take every other read of the write buffer.

Fences
~~~~~~

Each source has a counter of unacknowledged writes. It rises when a write of
that source passes its order point and falls by each acknowledged count. It
clamps at 0 and then sets ``UNDERFLOW``. An acknowledgment taken at a ``clk``
edge is applied in the second cycle after that edge, against the writes that
passed their order point before that cycle. An acknowledgment of more writes than that sets
``UNDERFLOW``, even if a write of the same source passes in the same cycle. A write whose source counter is at
its maximum (1023) waits until the counter falls.

A fence whose source counter is 0 retires with no effect. Otherwise it sets its
source's fence bit. A later request of a fenced source, or of a source that
still has requests parked, is parked in an eight-entry hold queue. The fence
bit clears when the counter reaches 0, and parked requests then pass their
order point in arrival order, ahead of new requests. A request that has left
the hold queue is never parked again. Requests of other sources keep flowing.

Forward responses
~~~~~~~~~~~~~~~~~

A forwarded load appears on ``rsp_valid`` at most 7 cycles after it was
accepted on ``req_valid``, when no egress read competes for the write buffer in
those cycles (6 cycles in the current design). Forwards can follow each other
at one a cycle while ``rsp_ready`` is 1. Forward responses leave in the order
in which their loads passed the scoreboard stage.

Back-pressure
~~~~~~~~~~~~~

With ``egr_ready`` or ``rsp_ready`` held low, the block stops accepting
requests once its buffers fill, and loses nothing. It holds a request when:
the write buffer (128 slots) is full, the scoreboard (``SCOREBOARD_ENTRIES``
blocks) is full and a write names a new block, the load queue (4) is full, the
response buffer has no credit for a forward, the hold queue (8) is full, or a
write names a block that a load still waiting for egress also names.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address, 32-bit data and byte strobes,
and no protection signals. It holds one write and one read at a time. A write
address and its data are accepted independently (``s_axi_awready`` and
``s_axi_wready`` are each 1 while nothing of that kind is held), and the write
is applied when both are held. The response follows, and nothing new of that
kind is accepted until the response has been taken. A register write takes
effect on exactly one ``clk`` edge: the third ``clk`` edge after the
``axi_clk`` edge at which the later of its address and data is accepted, and a
``WINDOW_COMMIT`` at the fourth, which is the edge at which ``s_axi_bvalid``
rises. ``SLVERR`` is returned only for accesses
that meet a core reset, and an ``SLVERR`` read returns data 0.

The address is decoded on all 12 bits, so only the offsets listed below are
registers. An access to any other address, including one that is not a
multiple of 4 (0x005, for example), reads 0 and writes nothing, with an
``OKAY`` response.

Byte strobes apply as follows. The shadow registers are written only in the
byte lanes whose strobe is 1. A ``STATUS`` clear, a ``WINDOW_CONTROL`` write
and a ``WINDOW_COMMIT`` take effect only when ``s_axi_wstrb[0]`` is 1, and
then act on the whole register. Any write to ``CROSS_SOURCE_FORWARDS`` clears
it, whatever the strobes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5758_4F45
   * - 0x004
     - ``STATUS``
     - W1C
     - Sticky event bits (below)
   * - 0x008
     - ``CROSS_SOURCE_FORWARDS``
     - RO, write clears
     - Forwards whose write had another source tag than the load, saturating
       at 0xFFFF in bits [15:0]. Any write clears it, and a forward in the
       cycle of the clear is counted after it, so the register then reads 1.
   * - 0x00C
     - ``PARAMETERS``
     - RO
     - [7:0] ``SCOREBOARD_ENTRIES``, [15:8] window count (16), [23:16] write
       buffer slots divided by 8 (16)
   * - 0x040
     - ``WINDOW_VALUE_LO``
     - RW
     - Shadow value, address bits [31:0]
   * - 0x044
     - ``WINDOW_VALUE_HI``
     - RW
     - Shadow value, address bits [43:32] in [11:0]
   * - 0x048
     - ``WINDOW_MASK_LO``
     - RW
     - Shadow mask, address bits [31:0]
   * - 0x04C
     - ``WINDOW_MASK_HI``
     - RW
     - Shadow mask, address bits [43:32] in [11:0]
   * - 0x050
     - ``WINDOW_CONTROL``
     - RW
     - Shadow class in [1:0], shadow enable in [4]
   * - 0x054
     - ``WINDOW_COMMIT``
     - WO
     - Writing n in [3:0] (bits [31:4] are ignored) copies the whole shadow
       into window n at one ``clk`` edge. Reads 0.
   * - 0x100 + 16n
     - ``WINDOW_n_VALUE_LO``
     - RO
     - Window n value [31:0]
   * - 0x104 + 16n
     - ``WINDOW_n_VALUE_HI``
     - RO
     - Window n value [43:32]
   * - 0x108 + 16n
     - ``WINDOW_n_MASK_LO``
     - RO
     - Window n mask [31:0]
   * - 0x10C + 16n
     - ``WINDOW_n_CONTROL``
     - RO
     - Window n mask [43:32] in [11:0], class in [17:16], enable in [20]

Unused bits read 0. Every register, the shadow included, resets to 0 with the
core. An AXI4-Lite reset alone changes no register.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``RESERVED_OPCODE``
     - a request with opcode 3
   * - 1
     - ``ACK_ERROR``
     - an acknowledgment lane with a non-zero count and a non-zero status
   * - 2
     - ``UNDERFLOW``
     - an acknowledgment that would take a source counter below 0, at the end
       of the cycle after the acknowledgment is applied
   * - 7
     - ``FENCE_WHILE_FULL``
     - revision B1 only: a fence in the scoreboard stage while every scoreboard
       entry is in use (see Revision B1). Reserved in A0, where it reads 0

Writing 1 to a bit clears it. An event in the same cycle as the clear wins, and
the bit stays set.

A read of ``STATUS`` returns the bits as they stand in the ``clk`` cycle that
begins at the first ``axi_clk`` edge after the one at which ``s_axi_arvalid``
and ``s_axi_arready`` were both 1. An event in a ``clk`` cycle that ends at or
before that edge is seen by the read, and an event in any later cycle is not.
``s_axi_rvalid`` rises one ``axi_clk`` cycle later.

Windows
~~~~~~~

A window matches an address when it is enabled and every address bit whose
mask bit is 1 equals the value bit. Mask bits of 0 are don't-care. The first
matching window (lowest n) gives the class. A class of 0 in a window is taken
as ordered. With no window enabled every request without its own class is
ordered.

A commit changes a whole window at one ``clk`` edge. Each request is matched
against exactly one version of every window: the version in force when it
passes its order point. Writes to the shadow alone change no match.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_enable``
     - 1
     - in
     - Shift when 1. Also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - 1 in every test mode. Bypasses both reset synchronizers, so that the
       reset pins reach the flops directly
   * - ``scan_in``
     - 16
     - in
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - Chain outputs, 0 in the RTL before scan insertion

Both are 0 in functional operation. In shift mode both clock ports carry the
100 MHz tester clock.

Revision B1
-----------

Revision B1 is a metal-only respin of A0 with two changes. Everything else on
this page holds for both revisions.

A load is forwarded only when the youngest pending write to its block covers
it and has the load's own source tag. A load whose youngest pending write
covers it but has another source tag waits in the scoreboard stage until that
write has been granted to egress. It then leaves on egress like a load whose
youngest pending write does not cover it, and never on the response port.
Ordering rule 3 then also requires the write to have the load's source tag,
and ``CROSS_SOURCE_FORWARDS`` stays 0. For example, source 3 writes a whole
block and source 5 then loads from it. A0 forwards the load and counts it in
``CROSS_SOURCE_FORWARDS``. B1 sends the load to egress behind the write.

``STATUS`` bit 7 (``FENCE_WHILE_FULL``) is a sticky bit, set at the end of
every ``clk`` cycle in which both of the following hold:

* A fence is in the scoreboard stage. A fence is there for one cycle when it
  passes its order point, and also for the cycle in which it is parked, so a
  parked fence is there twice. A fence that waits to be parked while the hold
  queue is full is there in every cycle that it waits, and each of them counts.
* Every one of the ``SCOREBOARD_ENTRIES`` scoreboard entries is in use at the
  start of the cycle, that is, the writes that passed their order point before
  this cycle and had not been granted before it name ``SCOREBOARD_ENTRIES``
  different blocks. A write granted in this cycle still counts.

A ``STATUS`` write with bit 7 of ``s_axi_wdata`` at 1 and ``s_axi_wstrb[0]`` at
1 clears it, at the one ``clk`` edge at which the write takes effect. A set in
the same cycle wins, as for bits 0 to 2, and the read rule above applies to it
as well. A core reset clears bit 7 with the other bits, and it stays 0 while
the core is in reset. An AXI4-Lite reset alone leaves bits 0 to 2 and bit 7
unchanged.
