Specification
=============

Waxwing-OE orders the memory traffic of one scale-up NIC port. Requests come
in from the accelerator side on the west edge, one 64-byte read, write or fence
a cycle, and leave for the transaction layer on the east edge. On the way, a
scoreboard tracks every pending write by destination and 64-byte block. A load
that hits a covering write is answered from the write buffer and never leaves
the port, and every other request is released in the order that its address
window asks for. Acknowledgments of writes come back from the transaction layer
and release the fences of their sources.

What is seen at the ports (headers, outcomes, ordering, registers) is specified
in *Interface*. This page describes how the block is built to meet it. Figures
marked as plan estimates come from the first cut, made before any RTL existed.
Where a run has since measured a figure, the measured one is given beside it
with the name of the run (records under ``runs/``).

Levels and clocks
-----------------

The block is one level, ``waxwing``, hardened flat. It is about 50,000
instances, the scoreboard talks to every other unit in the same cycle, and the
B1 respin has to edit one routed database, so a hierarchy would buy nothing.
Its sign-off configuration is ``signoff/waxwing.toml``, which includes the
specification's limits in ``signoff/waxwing.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - every flop and macro except the AXI4-Lite channel registers
   * - ``axi_clk``
     - ``axi_clk``
     - 2.352 ns (425 MHz)
     - 10 ns
     - the AXI4-Lite channel registers

``clk`` reaches most of its registers through clock gates. In release 1.2
(REL14) 219 gates hold 13,576 of its 15,962 register clock pins: 199 gates
stop flops in cycles in which they load nothing, and 20 stop the macros' port
clocks in cycles without an access. The gates are ``ICGx1`` cells behind
``waxwing_clock_gate``, and ``scan_enable`` opens every one of them.

``axi_clk`` is made outside the block by dividing the source of ``clk`` by two,
so each rising edge of ``axi_clk`` lines up with a rising edge of ``clk`` at the
pins. Both clocks are declared with their edges at 0, and the crossing between
them is timed as an ordinary synchronous path. The chip balances its two clock
pins to one edge within a tolerance, so paths between the clocks carry 20 ps of
pin skew either way as clock-to-clock uncertainty (55 ps for setup and 30 ps
for hold), in both modes. Each pin is modelled as the chip's tree drives it,
by the same driving cell with a 30 ps input edge, and the layout gives each
pin the same single load, a ``BUFx12`` beside it. The clock-tree stage then
balances the two trees from the pins, with the register means within 10 ps at
SS. The 2.352 ns period is
exactly twice 1.176 ns, which is the 425 MHz of the requirements rounded to the
picosecond.

There are two modes. In ``func`` the block runs at speed with ``scan_enable``
and ``scan_mode`` at 0. In ``shift`` both clock ports carry the 100 MHz tester
clock, ``scan_enable`` and ``scan_mode`` are 1, and only the scan ports have
budgets.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Margins
   * - setup
     - SS, 0.63 V, 100 C
     - 35 ps uncertainty, 5% OCV on cells and wires, 10% on the macros
   * - hold
     - FF (and SS)
     - 10 ps uncertainty, same derates
   * - power and IR drop
     - TT
     - macros at 2 mW each

The register-file macros have only a typical timing view, so their paths get
the wider 10% derate, and every figure that rests on a macro path is an
estimate until a corner view exists.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite channel
registers. Both are active low and asynchronous at the pins. Each one goes
through a two-flop synchronizer (``waxwing_reset_sync``) clocked by its own
domain, and the synchronizer samples the pin on assertion as well as on
release. The domain therefore enters and leaves reset on a clock edge, two or
three cycles after the pin moves. We synchronize the assertion too because an
asynchronous assertion reaches the D inputs of synchronous-reset flops at
different times. In the AXI domain that can load a request flag without its
address, and the core, which is not in reset, would then apply a wrong register
write. With a registered reset every reset path is an ordinary timed path.

All other flops use a synchronous, active-high reset from their domain's
synchronizer (``core_reset`` on ``clk``, ``axi_reset`` on ``axi_clk``), or no
reset at all when their contents are qualified by a valid bit. ASAP7 has no
scan flop with an asynchronous reset, and this keeps every flop but the four
synchronizer flops on a scan chain. In ``scan_mode`` the synchronizer is
bypassed and the reset pin drives its domain directly.

A synchronous-reset ready flop would still show 1 at the edge that resets the
logic behind it. Every ready and valid output is therefore the AND of its port
flop and the inverted reset of its domain, one gate before the pin. The AXI
readies (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) are also gated
with the core reset, since the register file behind them is on ``clk``. They
take it from a copy of ``core_reset`` registered on ``axi_clk``, not from
``core_reset`` itself. The core reset can change at the ``clk`` edge halfway
through an ``axi_clk`` cycle, and a path from there to the AXI ports has about
80 ps (P1 failed on exactly this path). The copy lags by one ``axi_clk`` edge on
assertion and on release. A core reset lasts at least four ``clk`` cycles, so an
access accepted in the lag cycle still meets the reset and is answered with
``SLVERR``. The core reset reaches several thousand flops within one ``clk``
cycle, so it gets its own buffer tree from the synchronizer.

A reset of one domain alone behaves as follows. The port view is given in
*Interface*, under Clocks and resets.

* A core reset clears all core state, including the window entries, the
  matcher's pre-hit register, the source counters and the status register.
  Acknowledgments that arrive during it are dropped. The AXI side keeps running
  with its readies held at 0. It answers every access that it had accepted and
  not yet answered with exactly one ``SLVERR`` response, and drops any reply
  that the core sends for such an access after the reset. This keeps the
  AXI4-Lite master from waiting for ever on a read or write response that the
  core has forgotten. A response that is already offered with ``OKAY`` when the
  reset comes keeps its ``OKAY``, because AXI forbids changing a payload while
  its valid is high. A write of which only the address or only the data was
  held at the reset is marked, answered with ``SLVERR`` once its other half
  arrives, and not applied.
* An AXI reset clears only the channel registers (held address, held data,
  pending responses). The register file and the traffic are untouched. A
  register write that the core had already received as a strobe is applied.

The transaction layer must be reset together with the core, because an
acknowledgment of a write sent before the reset looks exactly like a new one.
If one arrives anyway, the source counter clamps at zero and sets
``UNDERFLOW`` rather than wrapping.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - State
   * - ingress skid and decode
     - ``waxwing_ingress``
     - two 608-bit skid entries at the west pins, the eight-entry hold queue
   * - window matcher
     - ``waxwing_window_match``
     - 16 windows of 44-bit value, 44-bit mask, class and enable
   * - scoreboard
     - ``waxwing_scoreboard``
     - ``SCOREBOARD_ENTRIES`` entries of 48-bit key, 7-bit slot index, 16-bit
       dword mask, 6-bit source tag and valid
   * - write buffer
     - ``waxwing_write_buffer``
     - 8 data and 2 header macros (128 slots), free list, 128 x 7-bit link
       array, 128-word entry-number array
   * - destination queues
     - ``waxwing_queue_table``
     - ``SCOREBOARD_ENTRIES`` queues of destination, head, tail and valid
   * - ordering and fence control
     - ``waxwing_order_control``
     - 64 source counters of 10 bits, 64 fence bits
   * - egress arbiter and path
     - ``waxwing_egress``
     - round-robin pointer, four-entry load FIFO, four-entry credited buffer
       (``waxwing_credit_buffer``) at the east pins
   * - forward response path
     - ``waxwing_response``
     - four-entry credited buffer (``waxwing_credit_buffer``) at the west pins,
       an output register and three entries behind it
   * - AXI4-Lite registers
     - ``waxwing_axi_regs``
     - channel registers on ``axi_clk``, register file and window shadow on
       ``clk``
   * - wrappers
     - ``waxwing_sram``, ``waxwing_clock_gate``, ``waxwing_reset_sync``
     - macro, ICG and reset synchronizer cells

``SCOREBOARD_ENTRIES`` is the one sizing parameter. It may be set from 24 to
40 and is 24. Trial synthesis chose it (*Synthesis and the scoreboard size*
under ``runs/``). Every allowed size comes out above 50,000 instances before
placement adds taps, buffers and spares (S24 has 53,934 cells, S40 59,849), so
the smallest size is the one nearest the target. Fewer entries raise the stall
rate but do not change the throughput. Entry numbers are 5 bits wide up to 32
entries and 6 bits above.

The requirements list an age matrix in the scoreboard. We do not build one. The
scoreboard keeps exactly one entry for each key, holding the youngest pending
write, so two entries never match the same key. Order between writes lives in
the destination queues, and order between a load and a write is fixed at the
egress grant. The one age relation left (a write against an older load to its
block) is found by comparing the write's key with the load FIFO. No case needs
a matrix, and synthesis would remove one that decides nothing. The message
model keeps an age matrix for its checker only, and its invariant "grant
needs no age order" states that no request the arbiter can grant has an older
conflicting request still waiting.

Pipeline
--------

A request takes one stage a cycle. The stages are named I, D and S, and loads
and writes then continue on the forward path or to egress.

I (ingress)
   The two-entry skid at the west pins accepts at most one request a cycle.
   ``req_ready`` comes straight from a flop, and the skid absorbs the request
   that arrives in the cycle in which the pipeline stalls.

D (decode)
   A write takes a slot from the free list, and its 512 data bits are written
   into the eight data macros at the end of D. The window matcher's first stage
   runs here (see Window match).

S (scoreboard)
   The 48-bit key (destination and address bits [43:6]) is compared with every
   scoreboard entry and every load in the load FIFO. The hits are reduced to
   one entry, whose fields decide hold or forward, and the entry is updated or
   allocated, all in this cycle, so that the next request sees the write. The
   matcher's second stage gives the class. A write appends its slot to its
   destination's queue (link and tail), records its entry number beside its
   link, and writes its header and class into the two header macros. A load
   that misses goes to the load FIFO. A load that hits a covering youngest
   write takes a response credit and is forwarded. A fence whose source has
   unacknowledged writes sets that source's fence bit and retires. A request of
   a source whose fence bit is set, or that still has requests in the hold
   queue, is parked in the hold queue. A request with the reserved opcode is
   never parked. It sets ``RESERVED_OPCODE`` and retires as soon as it reaches
   S, whatever the state of its source.

Forward
   The forward read reaches the data macros two cycles after S, and the data
   lands in the response buffer. Without an egress read competing for the read
   port, a forwarded load appears on ``rsp_valid`` 6 cycles after it was
   accepted (the bench's ``forward`` run measures 6 and checks against the
   bound of 7 in *Interface*). The response buffer has four credits, which
   covers the loop from S to the pins and back, so back-to-back forwards run
   at one a cycle while ``rsp_ready`` is high.

Egress
   Each cycle the arbiter makes at most one grant, and only while it holds a
   credit of the east buffer. The buffer has four entries because the loop
   from a grant to the return of its credit is four cycles, and a shallower
   buffer halves the rate. Destination queues are served in round robin over
   their positions in the queue table, which are allocated with the scoreboard
   entries, not over destination numbers. A queue is ready when it is not
   empty and the data write of its head has finished. When loads and writes
   both wait, a load is granted exactly when the previous grant was a write.
   A granted load leaves with data 0. A granted write reads its data and
   header, which land in the east buffer, and from the grant on every transfer
   stays in order to the east pins.

   When a forward read and an egress read want the data macros in the same
   cycle, the one that did not win the last contested cycle goes first, so
   priority toggles on every contested cycle. An egress read also waits while
   a forward of the same slot is still queued, which is how ordering rule 7
   is kept.

Holds
~~~~~

A hold stops its stage and, through the clock-gate enables, every stage behind
it. Nothing is dropped while a stage holds. The S holds that depend on a
structure filling up use its state at the start of the cycle. A load holds
when the load FIFO is full at the start of the cycle, even if a load is
granted in it, and grants and forwards count east and response credits in the
same way. A write holds on a load-FIFO match against the entries at the start
of the cycle, even if that load is granted in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Held request
     - Released when
   * - D
     - a write, with the free list empty
     - a slot returns
   * - S
     - a load whose youngest pending write does not cover it
     - that write is granted
   * - S
     - a load that misses, with the load FIFO full
     - a load is granted
   * - S
     - a load to be forwarded, with no response credit
     - ``rsp_ready`` returns a credit
   * - S
     - a write to a new key, with the scoreboard full
     - an entry is released
   * - S
     - a write whose key matches a load still in the load FIFO
     - that load is granted
   * - S
     - a write whose source counter is at 1023
     - an acknowledgment lowers the counter (the write passes one cycle
       later, below)
   * - S
     - a request that must be parked, with the hold queue full and its head
       not clear
     - the head's source is clear (then the two are exchanged, below)

Fences and the hold queue
~~~~~~~~~~~~~~~~~~~~~~~~~

A fence never stalls the stream. It retires in S into its source's fence bit,
and later requests of that source are parked in the eight-entry hold queue
while the other sources keep flowing. A source is clear when its fence bit is
0. The head of the hold queue re-enters S ahead of new input as soon as its
source is clear. These rules keep the queue correct:

* A fence sets its source's fence bit only if the source counter, after this
  cycle's increments and acknowledgments, is not 0. Otherwise it retires with
  no effect. The fence bit clears in the cycle in which the counter reaches 0.
* A head is clear when its source's fence bit is 0 and no fence of its source
  passes S in this cycle. The fence bit is only set at the end of that cycle,
  so without the second condition a request parked behind a second fence of
  the same source would pass it. A fence that holds in S, or that is itself
  being parked, does not block the head. The protocol model showed that the
  wider rule (any fence of the source in S) deadlocks against the exchange
  below when the queue is full.
* A request that has left the hold queue is never parked again. It may still
  hold in S for any of the reasons above.
* When the hold queue is full, its head is clear, and S holds a request that
  must be parked, the two are exchanged in one cycle. The head enters S and the
  held request takes the freed place at the tail. Without the exchange neither
  request can ever move, and the port stops for every source.

The park decision uses the fence bit as registered at the start of the cycle.
A request that enters S in the cycle in which its source's fence bit clears
is therefore still parked, and, being the head of a clear source, re-enters S
at once.

For example, source 5 has one unacknowledged write, then sends a fence and
nine loads. The fence sets the fence bit, eight loads fill the hold queue, and
the ninth holds in S. When the acknowledgment arrives, the first load enters S
and the ninth takes the tail, so the loads still leave in arrival order.

Ordering rules
--------------

These are the rules by which the implementation meets the ordering in
*Interface* (Ordering, Fences, Windows). The testbench checks the port view on
every run, and the protocol models check the rules themselves.

#. A request's order point is its pass through S. A request that was parked is
   ordered when it re-enters S.
#. Writes to one destination leave in the order in which they passed S, for
   every class. Relaxed order only permits reordering, so keeping relaxed and
   posted writes in order is allowed, and it saves a second queue structure.
#. A load never leaves before an older write to its block, and a write never
   leaves before an older load to its block. The first is kept by the hold on
   a non-covering hit and the second by the hold on a load-FIFO match, and
   both are settled at the egress grant.
#. A scoreboard entry is released in the grant cycle of its youngest write,
   found through the entry-number array, and only if this cycle's S update has
   not made a newer write its youngest. A queue that a grant empties in the
   cycle of an append stays valid, with the appended slot as its head and
   tail. In both cases the S update wins.
#. A load forwards only from the youngest pending write of its block, and only
   when that write's dword mask covers the load's. In B1 the source tags must
   also be equal. A write is pending until the end of its grant cycle, so a
   load that passes S in the grant cycle of its youngest covering write is
   forwarded from it.
#. A fence holds its own source, and no other, until that source's counter is
   zero. The counter rises when a write of that source passes S and falls by
   each acknowledged count, for every class, posted included. It clamps at zero
   and then sets ``UNDERFLOW``. An acknowledgment word reaches the counters two
   cycles after ``ack_valid``. Its count is applied against the counter as it
   was before this cycle's write, the result is clamped, and a write of the
   same source passing S in that cycle then adds 1. ``UNDERFLOW`` is therefore
   set, one cycle later, even when that cycle ends with the counter at 1. The limit of 1023 is
   checked on the registered counter, so a write that holds at 1023 passes one
   cycle after the acknowledgment that lowers it.
#. A slot returns to the free list at the end of the first cycle, no earlier
   than the cycle after its egress read, in which no forward that named the
   slot is still waiting for its read. A fixed delay after the egress read is
   not enough on its own, because a forward can be pushed back by read-port
   alternation while a new write already overwrites the slot. The slot returns
   two cycles after its egress read, and that read waits while a forward of
   the same slot is still queued.
#. Every request is matched against one version of each window (see Window
   match).
#. A register write from AXI4-Lite takes effect at exactly one ``clk`` edge,
   and an event that sets a sticky bit wins over a clear in the same cycle.

Memories
--------

All ten macros are ``fakeregfile_128x64`` from the ASAP7 platform (8.36 x 33.6
um, one read and one write port, 128 words of 64 bits). We use them only
through ``waxwing_sram``. The platform's simulation model does not match the
macro's ports, so the project keeps its own model with exactly the LEF and
Liberty pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents of each of the 128 words
   * - ``u_data_slice_0`` to ``u_data_slice_7``
     - write data bits [64k+63:64k] for slice k
   * - ``u_header_0``
     - header bits [63:0]
   * - ``u_header_1``
     - header bits [95:64], the applied class and spare bits

Each clock pin of a macro takes ``clk`` through a clock gate of its own in
``waxwing_sram``, opened by that port's enable (``ren_in`` for ``rclk``,
``wen_in`` for ``wclk``), so a port is clocked only in a cycle in which it
reads or writes. The macro's Liberty charges an idle edge as much as an
access, and on the workload the ports are busy in fewer than half the cycles
(see Power). In ``shift``, ``scan_enable`` opens these gates as it opens every
other gate in the block. The write mask is tied high.
A read returns the word from before the clock edge at which it is issued, and
the data holds until the next read. The design never reads a slot in the cycle
in which it is written. Data is written at the end of D, and the header
macros are written in every cycle in which a write sits in S, so the class
stored is the one from the cycle in which the write passes. A queue only
becomes ready once both writes have finished. The
Liberty view gives 218 ps from clock to data and 50 ps of setup and of hold, at
the typical corner only.

Window match
------------

The matcher compares the 44-bit address with 16 ternary windows and picks the
first match. It is split over D and S in the way that the two-stage ternary
match of the reference documents splits a long search word. In Chen et al.,
*Dynamic Reconfigurable Ternary Content Addressable Memory for
OpenFlow-Compliant Low-Power Packet Processing* (IEEE Transactions on Circuits
and Systems, 2016), Section III.B (Hybrid-Pipelined TCAM in OpenFlow
Operations) and Section III.C (Analysis of Hybrid-Pipelined TCAM), a short
NAND-type pre-search filter is registered and only the words that pass it
evaluate the long NOR-type compare in the next cycle. The *NAND-NOR TCAM
Circuit Project Report*, Section III (Circuit Design, parts c and e), builds
the same pipeline between its NAND and NOR arrays.

In D, the first stage compares address bits [43:36] of every enabled window
and registers a 16-bit pre-hit vector. In S, the second stage compares all 44
bits of every window, gates the result with the pre-hit, picks the lowest
matching window and gives its class. A window class of 0 is taken as ordered,
and a request with no matching window is ordered. A request's own class in
header bits [79:78], when not 0, overrides the window.

In a TCAM array the pre-hit saves the power of the long compare. In standard
cells the full compare in S costs about the same with or without it, so the
pre-hit saves little here. We keep it for the structure of the reference
method. The S compare has to cover all 44 bits anyway, because a request that
re-enters from the hold queue has an all-ones pre-hit and was never compared in
D against the window version in force. The window entries and the pre-hit register
reset with the core, and the matcher's clock gates take ``scan_enable`` as
their test enable like every other gate.

Software writes a window through a shadow and a commit (registers in
*Interface*). The commit is registered, so it applies the whole window one
``clk`` edge after the edge at which other register writes take effect, still
at exactly one edge. A request
that sits between the two stages at that edge has the committed window's
pre-hit bit set, so it is fully compared against the new version. A request that re-enters S from the hold queue gets an all-ones
pre-hit vector. Every request is therefore matched against exactly one version
of every window, the one in force when it passes S.

Floorplan
---------

Data flows from west to east, and the floorplan follows it. The flow sets the
outline from the netlist that it reads, so that the synthesized standard cells
(before scan, taps, spares and buffering) and the macros fill 52% of the core.
The entry count therefore had to be chosen first.

Outline
~~~~~~~

The plan sized the outline from the estimated cell count in the size table
below. Synthesis came out about 40% larger, so the core is wider than planned.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan estimate
     - Measured
     - Run
   * - synthesized cells
     - 6,400 um2
     - 8,582 um2 (24 entries), 9,006 um2 (32 entries)
     - S24, S32b
   * - macros
     - 2,809 um2
     - 2,809 um2 (10 x 8.36 x 33.6 um)
     -
   * - core height
     - 180 um
     - 180.09 um
     - P1
   * - core width at 32 entries
     - 98.4 um
     - 127.2 um
     - P1
   * - core width at 24 entries
     -
     - about 115 um
     - L1
   * - placed cell area
     - 8,300 um2
     - 10,794 um2 (32 entries)
     - P1
   * - utilization after placement
     - 63%
     - 59.4% (P1), 59.6% (P2), both at 32 entries
     - P1, P2

The height comes from the macros and the west pins. Five macros stacked flush
with the north edge take 168 um and leave a strip of about 12 um at the south
edge for the AXI4-Lite block, the clock and reset entry and the scan ports.
The flow rounds the height up to whole rows and the width up to four sites,
and puts a margin of four rows (1.08 um) between the core and the die edge for
the pins. The width then follows from the area, at 52% of (cells + 2,809 um2).
L1 read a later 24-entry netlist than S24 (about 7,980 um2 of cells), which is
why its core is narrower than S24's figure would give.

Placement adds scan flops, the scan-enable and port buffers, repair buffers,
taps and spares. The plan expected about 8,300 um2 of placed cells and a
utilization near 63%. P1 placed 10,794 um2 at 59.4%, lower than planned
because the outline had grown with the synthesized area.

Pins
~~~~

The west edge carries the request and forward-response ports, the east edge
the egress and acknowledgment ports, and the south edge the AXI4-Lite, clock,
reset and scan ports. The north edge has no pins. Pins on the west and east
edges use the horizontal layers M4 and M6, and pins on the south edge the
vertical layers M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Usable length
     - Tracks
     - Share
   * - west
     - 1,220
     - 180 um
     - 3,750 (M4, 48 nm) + 2,812 (M6, 64 nm)
     - 19%
   * - east
     - 643
     - 155 um (none beside the keep-out)
     - 3,229 + 2,421
     - 11%
   * - south
     - 144
     - 98 um
     - 2,050 (M5, 48 nm) + 1,537 (M7, 64 nm)
     - 4%

The table is worked at the plan outline. The measured south edge is longer
(127.2 um in P1, about 115 um in L1), so its share is lower still.

On the west edge the data bits are ordered by slice, so that slices k and k+4
of ``req_data`` and ``rsp_data`` sit at the height of the macro row that holds
them. One macro row carries the pins of two slices (256 data pins in 33.6 um,
against 1,225 tracks on M4 and M6, or 21%). The 192 header pins and the
handshakes take the rest of the edge, beside the header row and the south
strip. The east edge follows the same order, with ``egr_data`` by slice from
the north and ``egr_header``, the handshakes and ``ack_data`` towards the
south, and it stops 1 um below the keep-out.

Macros
~~~~~~

The ten macros form two columns of five, back to back, flush with the north
edge. The west edge of the west column is at 68% of the core width, rounded
to a site, which puts it at x = 81.0 um on the 117.5 um core. Up to release
1.0 it was at 60% (x = 71.6 um in L8).

* The west column holds slices 0 to 3 and ``u_header_0`` in R0, with its pins
  facing west towards the logic.
* The east column holds slices 4 to 7 and ``u_header_1``, mirrored (MY) so that
  its pins face east.
* Slices k and k+4 share a row, slices 0 and 4 at the top, and the header pair
  is the bottom row, just above the south strip.

Each macro has its 210 signal pins on M4 along 31.8 um of one long edge, one
pin every three M4 tracks. The back-to-back edges carry no pins, so the two
columns need no channel between them.

We put the columns east of the middle because most of the logic belongs
west of them: the skids, scoreboard, matcher, queue table, order control with
its fence state, and the response buffer. The east region holds the east
column's read capture, the east buffer and the acknowledgment input registers.

The order control decides where the columns go. It exchanges 24 signals with
the S stage in the same cycle (the source fields from the ingress, the write
pass and fence execute from the scoreboard, and the saturation and fence-head
flags back into the S-stage hold), while its only input from the east edge is
the 33-bit acknowledgment channel, which is registered at the east pins and
decoded a cycle before it reaches the counters. Its place is therefore west,
beside the scoreboard, and the acknowledgments cross the columns once with a
whole cycle to spare. With the columns at 60% the west region had no room for
its 1,200 um2 of cells, and the placer put it east of the columns (884 of its
886 flops in L8's placement). The S-stage hold then crossed the columns twice
in one cycle, and the path through ``hold_s`` kept only 12 ps above the respin
reserve. At 68% the placer puts it west unaided (51 of 886 flops east of the
columns in the trial placement of commit ``92ca96f``), and both regions sit
near the same density:

.. list-table::
   :header-rows: 1

   * - Columns at
     - West region
     - East region
     - ``u_order_control`` flops east
     - ``hold_s`` reserve at placement
   * - 60% (base placement of ``c7a0cf8``)
     - 58% of 12,700 um2
     - 49% of about 5,000 um2
     - 884 of 886
     - about 162 ps
   * - 68% (trial placement of ``92ca96f``)
     - about 60% (estimate)
     - about 37% (estimate)
     - 51 of 886
     - 167.7 ps

``scripts/check_floorplan.tcl`` checks the column position to within three
points of the target.

Crossing over the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The macro obstructions cover M1 to M4, and M8 and M9 carry power, so M6 is
the only horizontal signal layer over the columns. Signals that cross them:

.. list-table::
   :header-rows: 1

   * - Signals
     - Nets (estimate)
   * - write data for slices 4 to 7
     - 256
   * - header 1 write data
     - 35
   * - slices 0 to 3 and header 0 read data to the east buffer
     - 320
   * - slices 4 to 7 read data to the response buffer
     - 256
   * - east column addresses and enables
     - about 30
   * - total
     - about 900

The columns are 168 um tall, which gives 2,625 M6 tracks, so the crossing uses
about a third of them. The plan therefore kept power straps off M6 over the
macros (see Power grid for the grid as built).

Keep-out
~~~~~~~~

The chip's process and thermal monitor needs a 20 x 25 um area at the
northeast corner of the die. The flow places it at the die corner, so it
reaches 1.08 um less far into the core than it measures. The row segments
under it are cut before tap cells and the grid are built, so no endcap,
filler or rail lands there. It also carries a placement blockage and a
routing blockage on M1 to M3, and no east pin lies beside it. M4 to M7 may
cross it.

The keep-out pinches the east region at the top, beside the pin face of
``u_data_slice_4``. The plan, at a 98.4 um core, left a channel of only
2.6 um between the east column and the keep-out, and put the header macro in
the top row for that reason. With the wider measured outline the channel is
about 15 um in P1 and about 10 um in L1, and the flow put slices 0 and 4 at
the top, next to their pins, and the headers at the bottom. With the columns
at 68% the east column ends at x = 97.7 um and the keep-out starts at 99.7 um,
so the channel is 1.9 um again (from the outline and macro positions, not
measured on the layout). The keep-out blocks only M1 to M3 and the macro pins
are on M4, so the slice 4 pins under it are reached from M4 and M5 over the
keep-out, and the cells that drive them sit south of it.
``scripts/check_floorplan.tcl`` holds the placed design to the keep-out, pin,
macro and layer rules, and passed on P2.

Power grid
----------

The grid has M1 and M2 rails on every row, straps on M5, M6 and M7, and a
mesh on M8 and M9 that carries the block's power pins. Each strap layer
crosses the one below it, because the grid generator only places vias where
two layers cross. No signal routes on M8 or M9. The M5 straps also run over
the macros and reach the macros' M4 power pins, which span their full width.
The M6 straps are a pair every 5.4 um and take about 12% of the M6 tracks.
The plan kept M6 clear over the macros for the crossing signals, but the grid
as built runs its M6 straps over the columns too (L2's layout). The core M7
straps, a pair every 21.6 um, pass on either side of the macro columns, so a
macro's current would run up to 8 um along M6 before it reached M7. The macro
grid therefore adds two pairs of M7 straps over each macro (0.544 um wide, at
a 4.18 um pitch), which take about 3% of the M7 tracks
(``runs/l4_global_route.rst``).

Static IR drop must stay within 3% per rail (VDD and VSS each), measured from
the M8 and M9 pins, with every macro taken at 2 mW or more. At the TT supply of 0.70 V
this is 21 mV. With its port clocks gated, Liberty gives each register file
2.1 to 2.3 mW on the workload (REL14), so the ten macros alone draw about
31 mA. Release 1.1 took 4.7 mW a macro, since both of its clock pins saw
every edge. The
cell power comes from the activity of the workload run at TT. The block is
flat, so the 3% is not shared with a lower level, but the chip's drop to these
pins adds to it.

Power
-----

The block's power is taken at TT in ``func`` on the testbench's workload run
(``+test=workload``), as the sign-off computes it from the activity of that
run on the final netlist and the extracted parasitics. ``make power-report``
splits a sign-off's figure by kind of power, by unit, by macro and by clock
gate (``scripts/power_report.py``), and ``make signoff`` writes that report
after each sign-off. Every macro figure rests on the typical-only Liberty of
``fakeregfile_128x64`` and is an estimate, and so is every total that
contains one.

Release 1.1 is the reference for any later change (run REL13, full report in
``runs/power_rel13.rst``). Of its 65.96 mW, 87% is internal power, 11%
switching and 2% leakage.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (REL13)
     - Share
   * - macros
     - 47.42 mW
     - 71.9%
   * - clock tree (3,263 buffers)
     - 5.30 mW
     - 8.0%
   * - ingress
     - 3.74 mW
     - 5.7%
   * - egress
     - 2.97 mW
     - 4.5%
   * - order control
     - 1.18 mW
     - 1.8%
   * - scoreboard
     - 1.09 mW
     - 1.7%
   * - queue table
     - 0.95 mW
     - 1.4%
   * - write buffer
     - 0.75 mW
     - 1.1%
   * - response
     - 0.53 mW
     - 0.8%
   * - window match, AXI registers, spares, hold buffers
     - 1.24 mW
     - 1.9%
   * - cells that no unit claims (mostly repair buffers)
     - 0.79 mW
     - 1.2%
   * - all but the macros
     - 18.54 mW
     - 28.1%

The macros' Liberty charges 1.345 pJ for every edge on ``rclk`` and on
``wclk``, whether the port reads, writes or idles. With both pins on ``clk``,
each macro took 4.58 mW of internal power in every cycle, although the
workload has the read enables high 40 to 41% of the time and the write
enables 45 to 49%. The 199 clock gates of release 1.1 hold 13,556 of the
16,083 register clock pins (84%), and most of them are open for under 4% of
the cycles. The busiest are the ingress D and S stage gates (71%) and the
egress output, grant and read gates (69%). The 2,527 pins clocked in every
cycle were the 20 macro pins, 2,386 flops on ``clk`` and the 121 flops on
``axi_clk``.

Release 1.2 gates each macro port's clock with that port's enable (see
Memories). The macros fall to 22.03 mW and the block to 40.51 mW, and
everything but the macros to 18.48 mW (run REL14, ``runs/power_rel14.rst``,
``runs/release_1_2.rst``). The saving rests on the fake macro's Liberty,
which charges every edge alike. A compiled memory spends much less on an
edge without an access, so on a real memory the gates would save less.

.. list-table::
   :header-rows: 1

   * - Figure at TT on the workload
     - Release 1.1 (REL13)
     - Release 1.2 (REL14)
   * - block
     - 65.96 mW
     - 40.51 mW
   * - macros
     - 47.42 mW
     - 22.03 mW
   * - all but the macros
     - 18.54 mW
     - 18.48 mW
   * - one macro, data slice and header
     - 4.74 and 4.72 mW
     - 2.23 and 2.09 mW
   * - clock tree, hold buffers
     - 5.30 and 0.29 mW
     - 5.24 and 0.20 mW
   * - register clock pins behind a gate
     - 13,556 of 16,083
     - 13,576 of 16,083

The next milliwatts lie in the clock tree (5.24 mW), the flops that no gate
stops (2,507 flops, 2.65 mW, of which the queue table's 720 and the order
control's 888 take 1.72 mW) and the busy ingress and egress stages, whose
gates are open in about 70% of the cycles because the workload keeps them
full. Release 1.2 changes none of them. Each needs its own RTL or tree
change and a sign-off of its own, and the release target was met without
them (``runs/release_1_2.rst`` gives the reasons one by one).

Each macro must enter the power and IR drop figures at 2 mW or more. In
REL14 the smallest, a header macro, takes 2.09 mW by its Liberty, so the
sign-off needs no ``[power]`` macro addition. ``make check-macro-floor``
holds this after every sign-off and fails if a macro falls below 2 mW, in
which case ``signoff/waxwing.toml`` must add the difference to every macro.

Timing plan
-----------

The S stage is the tight loop. The key is broadcast to every scoreboard entry
and the load FIFO, compared, reduced to one entry, and that entry's fields
decide hold, forward and the update enables, all within one cycle. We expect
about 600 ps for it at SS with OCV and uncertainty (estimate). The budget is
as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``clk`` period
     - 1,176
   * - setup uncertainty
     - -35
   * - LVT flop clock to Q and setup at SS (estimate)
     - -100
   * - 5% OCV on clock and data paths (estimate)
     - -50
   * - left for logic and wires
     - 991
   * - reserve for B1 on the forward and hold paths
     - -150
   * - left on those paths
     - 841

The hold from S fans out to the earlier stages as clock-gate enables, so it
must also meet the setup of the ICG enable pins.

Flops and clock buffers are LVT, and SLVT is used on critical paths only,
within 35% of cells. That Vt plan has no place for RVT, so no RVT cell is ever
placed. Synthesis maps to the LVT and SLVT libraries alone (``ASAP7_USE_VT`` in
``flow/config.mk``), and every stage bars ``*_ASAP7_75t_R`` along with the
other cells on the do-not-use list (``DONT_USE`` in the Makefile,
``dont_use_cells`` in ``flow/setup.tcl``). The RVT buffer library is still
read at every stage, only because the constraints name ``BUFx4_ASAP7_75t_R``
as the driving cell of the input ports. No run has tried RVT cells, so their
effect on leakage and timing here has not been measured.

Timing is signed off on the routed and extracted database. L6
(``runs/l6_signoff.rst``), a ``make signoff`` from a clean checkout at 24
entries, measured +21.6 ps of setup in ``func`` at SS and +2.5 ps of hold at
FF in both ``func`` and ``shift``, after the flow's timing ECO. It kept
172.4 ps of setup slack through ``hold_s`` and ``forward_s``, so the 150 ps
respin reserve is met, and SLVT was 9.1% of 60,830 cells. L7
(``runs/l7_signoff.rst``), the same make on the closing flow, measured +12.5 ps
of setup and +4.4 ps of hold, kept 174.0 ps through ``hold_s``, and missed the
``clk`` port skew at SS on one register of the first skid slot, whose gated
branch came 68.8 ps early. The ECO now puts a delay cell before such a leaf
(L8, ``runs/l8_signoff.rst``), and the release run REL
(``runs/release_1_0.rst``) signed off A0 at +12.1 ps of setup, +1.6 ps of
hold and 43.7 ps of port skew, and B1 at +12.2 ps, +1.4 ps and 43.6 ps, with
60.9 ps left through ``hold_s``. Release 1.1's first release run, REL11
(``runs/release_1_1.rst``), signed off A0 and B1 at +10.8 ps of setup,
+2.0 ps of hold and 44.8 ps of port skew. Its release run REL12 (same
record), with a second ECO round on the first round's own extraction, signed
off A0 at +10.8 ps of setup, +4.5 ps of hold at FF in both modes and 44.8 ps
of port skew, and B1 at +10.7 ps, +4.6 ps and 44.8 ps, with 157.6 ps through
``hold_s`` on A0 and 15.7 ps left on B1. The placement runs
before it (P2 at 32 entries, with ideal clocks) had missed the reserve through
``hold_s`` (118.9 ps), and the three AXI readies had failed by 55 ps through
the core reset, which the ``axi_clk`` copy described under Resets removed.

Port budgets
~~~~~~~~~~~~

The external delays of the requirements are counted from the mean clock
arrival at the port registers, so the clock tree's insertion delay is not
charged to the ports. Only the skew between port registers is. Every port has
a register next to its pin, with nothing between them but a buffer (and the
reset gate on ready and valid outputs), so the budgets below have a large
margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - Left inside the block
   * - ``req_*``, ``rsp_*``
     - west
     - ``clk``
     - 470 ps in and out
     - 1,176 - 470 - 35 = 671 ps
   * - ``egr_*``, ``ack_*``
     - east
     - ``clk``
     - 590 ps in and out
     - 1,176 - 590 - 35 = 551 ps
   * - ``s_axi_*``
     - south
     - ``axi_clk``
     - 1,060 ps in and out
     - 2,352 - 1,060 - 35 = 1,257 ps
   * - ``scan_*`` in ``func``
     - south
     - ``clk``
     - 200 ps in and out
     - 1,176 - 200 - 35 = 941 ps
   * - every port in ``shift``
     - all
     - tester clock
     - 1,060 ps in and out
     - 10,000 - 1,060 - 35 = 8,905 ps

The AXI4-Lite ports are timed against ``axi_clk`` itself, so the chip sees the
divided clock at the boundary. Inputs have a minimum external delay of 0, so
each input path must also cover the port register's hold and the 10 ps hold
uncertainty.

Macro clocks
~~~~~~~~~~~~

The macro clock gates are taken out of the tree builder's balancing and
tapped from the register tree, so that the macro clock pins see their edge
about 60 ps early. The macros need 50 ps of hold (55
ps with the 10% derate) plus 10 ps of uncertainty after their clock edge. An
LVT flop at FF has 30 to 60 ps from clock to Q. With the macro clock on time,
about 800 macro inputs would each need three to five hold buffers. With the
clock 60 ps early, the requirement falls to about 5 ps after the launching
flop's edge, which its clock to Q alone meets. The write paths give up those
60 ps from several hundred of slack, and the read paths gain them. The target
is set in the clock-tree stage and checked at FF in both modes. The clock-tree
and routed run records will report hold at the macro pins and the number of hold
buffers.

Each macro has one tap buffer beside its clock pins. The tap drives the two
clock gates of that macro, and each gate drives its pin through a ``BUFx4`` of
its own, because an ``ICGx1`` alone takes 60 ps at FF into the pin's 23 fF. The
60 ps lead is measured at the macro pins, after the gate and the buffer, so the
gates' enables are captured earlier still, by the delay of the gate and the
buffer. An enable comes
from the same logic as the macro's ``ren_in`` or ``wen_in`` and is timed to
the gate's clock pin like any other clock-gate enable.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in ``constraints/`` carries its reason. The reset pins are
asynchronous, so their path into the first synchronizer flop has a maximum
delay that keeps the wire from the south pins short, and no hold check.
Everything after that flop is timed. In ``func``, ``scan_enable`` and
``scan_mode`` are held at 0 by case analysis. The scan data ports are still
timed there, against ``clk`` with an external delay of 200 ps, which is what
the south pins need for their own wiring, so that every port has a budget.
With ``scan_enable`` at 0, ``scan_in`` reaches no flop through the scan muxes,
and ``scan_out`` reads 0, because each chain's output is ANDed with
``scan_mode``.
In ``shift`` the tester's 1,060 ps applies to the scan ports and the
functional ports alike (``constraints/shift.sdc``).

Test
----

The block has full scan. Chains are stitched by location after global
placement and connect ``scan_in[n]`` to ``scan_out[n]`` for 16 chains. The
``axi_clk`` flops (about 150, plan estimate) are on their own chain, so no
chain crosses between the two clock trees. The other 15 chains share the
``clk`` flops. The plan expected about 15,500 with the spare flops, or about
1,040 a chain. P1 counted 16,713 scan flops at 32 entries, and S24 has 15,581
flops before spares at 24 entries, so a ``clk`` chain holds about 1,050 flops
at 24 entries and one load takes about 10.5 us at 100 MHz.

The four flops of the two reset synchronizers are the only non-scan flops.
``scan_mode`` bypasses the synchronizers, so the reset pins reach the flops
directly in every test mode. Clock gates are ICG cells
(``ICGx1_ASAP7_75t_L``) behind ``waxwing_clock_gate``, with their test enable
on ``scan_enable``, so every gated flop is clocked while shifting. The
window matcher's own clock gates take ``scan_enable`` through a port of
``waxwing_window_match`` for this reason. ``scripts/scan_shift_sim.py`` traces
every chain in the scan netlist and simulates a shift through it, and
``scripts/xcheck_sim.sh`` runs a four-state reset simulation of the RTL or a
netlist.

Spare cells
-----------

Spare groups are placed after global placement on a regular grid, so that
every placed cell has a group within 25 um. A group holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - scan flop (``SDFHx1``)
     - 4
   * - ``NAND2``, ``NOR2``, ``AOI22``, ``OAI22``, ``XNOR2``, ``AO22``, ``INV``
     - 2 each
   * - ``TIEHI``, ``TIELO``
     - 1 each

The ASAP7 library has no 2:1 multiplexer cell, so the ``AO22`` stands in for
one, with one select inverted. Gate inputs and flop D pins are tied to the
group's ``TIELO``. The spare flops are on ``clk`` leaves and on the scan
chains, like every other flop. The gates and ties are marked do-not-touch, so
repair cannot resize or remove them.

Spares must be at least 2% of the placed cell area. The plan, at about
8,300 um2 of placed cells on a 98 um core, chose a 15 um grid of 84 groups
(about 2.7%, plan estimate). The grid pitch is now set at 17 um and scales
with the measured outline:

.. list-table::
   :header-rows: 1

   * - Run
     - Groups
     - Share of cell area
     - Worst distance
   * - plan (15 um grid)
     - 84
     - 2.7% (estimate)
     - 15 um (estimate)
   * - P1 (32 entries, earlier grid)
     - 70
     - 2.06%
     - 19.3 um
   * - L1 (24 entries, 17 um grid)
     - 77
     - 2.5%
     - not yet reported

A group is about 3.2 um2. Sites that fall on a macro or the keep-out move
sideways to the nearest free row space. The worst distance is measured
centre to centre along the rows by the placement report.

Revision B1
-----------

B1 is a metal-only respin of the routed A0 database with two changes. Each is
at most 30 gates, built only from spare and tie cells. No instance is added,
moved or resized, and only routing and via layers change. Each change is a
script on the routed A0 database and is proved equivalent to the patched RTL.
The RTL change is ``eco/b1/rtl.patch``, which ``make b1-rtl`` applies to a copy
of ``rtl/`` in ``build/waxwing/b1/rtl``. B1 has its own sign-off configuration
with the same limits and a ``[frozen]`` table, and a script checks that every
instance's master, location and orientation in B1 match A0. The port view of
both changes is in *Interface*, under Revision B1.

Forward from the own source only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load forwards only from a pending write with its own source tag. The
scoreboard already computes ``same_source_s``, which is 1 when the youngest
write of the hit entry has the load's source tag, whether or not that write
covers the load. B1 puts one AND2 on ``forward_s``, and every load of
``forward_s`` moves to its output (``forward_own_source`` in the patch). That
includes the term that tells S whether its request leaves, so a load that hits
a covering write of another source has no way out of S and holds there, as a
load does whose youngest write does not cover it (the first S row of the Holds
table). It holds until that write is granted. The grant releases the entry at
the end of its cycle, because no newer write can pass S while the load sits
there, and in the next cycle the load misses and goes to the load FIFO (or
holds while the FIFO is full). It never takes a response credit.
``CROSS_SOURCE_FORWARDS`` then stays 0, because its event is the gated forward
with ``same_source_s`` at 0. The counter and its gate stay, because a metal
change removes no cell.

``hold_s`` is not cut. It carries the new hold because the leave term reads
the gated forward. The AND2 adds one gate level and its detour to every path
through ``forward_s``, including those on to ``hold_s``, which is what the
150 ps respin reserve is for. L6 kept 172.4 ps through both nets
(``runs/l6_signoff.rst``). ``same_source_s`` comes from the same reduction as
the cover term of ``forward_s`` and is one gate shallower in the RTL, but in A0
it has no path into ``hold_s``. No A0 figure covers that new path, so the
ECO's own timing must check it.

Fence while full
~~~~~~~~~~~~~~~~

``STATUS`` bit 7 (``FENCE_WHILE_FULL``) is set at the ``clk`` edge that ends
any cycle in which ``fence_in_s`` and ``scoreboard_full`` are both 1.

* ``fence_in_s`` is 1 in every cycle in which S holds a valid fence (opcode 2),
  whatever the fence does in that cycle. A fence that retires counts, and so
  does one that is parked, so a parked fence counts once when it is parked and
  again when it re-enters from the hold queue at its order point. A fence held
  in S (it must be parked, the hold queue is full and its head is not clear)
  counts in every cycle that it holds, and any one of them with the scoreboard
  full sets the bit.
* ``scoreboard_full`` is the AND of the registered valid bits of all
  ``SCOREBOARD_ENTRIES`` entries, as they stand at the start of the cycle. An
  entry whose youngest write is granted in that cycle is released only at its
  end, so it still counts as in use. Only a write in S allocates an entry, so
  no entry is allocated in a cycle in which S holds a fence.

A ``STATUS`` write with ``w_data[7]`` at 1 clears the bit in the cycle of
``status_write_strobe``, which already requires ``s_axi_wstrb[0]``. A set in the
same cycle wins, as for bits 0 to 2 (ordering rule 9). A read returns the bit
if its set cycle ended at or before the first ``axi_clk`` edge after the read
address was accepted, as for the other ``STATUS`` bits (*Interface*, under
Registers). The core reset clears it synchronously, like bits 0 to 2, and it
stays 0 while ``core_reset`` is 1. An AXI reset alone leaves bits 0 to 2 and
bit 7 unchanged, since it clears only the channel registers.

The bit's flop is a spare scan flop on a ``clk`` leaf. No ASAP7 scan flop has
an asynchronous reset, so the reset is a gate on its D input. ASAP7 has no
flop with an enable, and in a Yosys and ABC mapping of the A0 RTL the load
enable of ``read_data`` is merged into the logic ahead of each flop (bit 7
ends in an ``AO32`` that also takes the read strobe). No net is therefore sure
to carry bit 7 of the read word before the enable. B1 ORs the bit, ANDed with
``status_bit7_read_select``, into the D pin of ``read_data[7]`` after the
enable, and the patch writes the RTL in exactly that form, so that the two
agree register by register. ``read_data[7]`` can then also become 1 between
reads, while the last read address was ``STATUS`` and the bit is set. A
response samples ``read_data`` only one ``clk`` cycle after its load, so no
response differs.

Gates
~~~~~

The counts are of the two-input functions as the patch writes them.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Gates
   * - own-source forward
     - ``forward_s`` AND ``same_source_s``, feeding every former load of
       ``forward_s``
     - 1 AND2 (built as an ``INV`` and a ``NOR2`` on the complement, with one
       more ``INV`` for ``same_source_s``, as below)
   * - ``FENCE_WHILE_FULL``
     - set: ``fence_in_s`` AND ``scoreboard_full``. Clear:
       ``status_write_strobe`` AND ``w_data[7]``. Next state: set OR (bit AND
       NOT clear), then AND NOT ``core_reset`` as the reset gate. Read: bit AND
       ``status_bit7_read_select``, ORed into the D pin of ``read_data[7]``
     - 5 AND2, 2 OR2, 2 INV and 1 spare scan flop

The spare groups hold no AND2 or OR2, so each is an ``AO22`` with one input
pair tied (to ``TIELO`` for an AND2, to ``TIEHI`` for an OR2), or a ``NAND2`` or
``NOR2`` with an ``INV``. The spare flop (``SDFHx1``) and the mapped flops
(``DFFHQNx1``) have only a QN output, so the polarity of ``w_data[7]`` and of
the bit may cost one ``INV`` each. Built with ``AO22`` cells alone, the
second change would take 11 gates and the flop. A group holds only two
``AO22`` and two ``INV``, so in the ECO's trial on L6's database
(``flow/b1_eco.tcl``) three of the functions fell back to a ``NAND2`` or
``NOR2`` with an inverter, and the change took 12 gates and the flop, against
the limit of 30.

The first change needs ``same_source_s`` beside ``forward_s``, but A0's only
loads of ``same_source_s`` are the counters in ``u_axi_regs``, so placement
put its last inverter 67 um south of the AND3 that feeds it, and that AND3 sits
15 um from ``forward_s``. The respin reserve covers paths through ``hold_s``
and ``forward_s`` only, not the same-source compare, and an AND fed from the
far end (run B1E on L7's database) missed setup into ``hold_s`` by 91.1 ps.
The ECO therefore takes the AND3's output, the complement, wherever it lies
nearer to ``forward_s``, and builds the forward as a ``NOR2`` of NOT
``forward_s`` and that complement. A third spare ``INV`` beside them drives
``same_source_s`` for the counters, and the old inverter is left with its
input tied low and its output open, so that its long wire no longer loads
the critical net. The first change then takes 3 cells. On placement
estimates for L7's database, setup through ``hold_s`` came to +64.3 ps
against -101.0 ps for B1E's AND, which sign-off read at -91.1 ps. A Yosys synthesis of the A0 and
patched RTL without technology mapping (``read_slang``, ``synth -noabc``)
differs by 9 cells, all in these two functions: 2 AND in ``u_scoreboard``,
and 3 AND, 1 NOT, 2 OR and the new flop with its synchronous reset in
``u_axi_regs``, where ``read_data[7]`` also becomes a flop with a synchronous
set (the OR at its D pin). Mapped to ASAP7 with ABC, the totals also moved in
modules whose RTL did not change (``u_order_control`` by 62 cells), so the
mapped count is no measure of the change.

Placement can also leave the compare itself late. REL14's A0 brought it to
its buffer 190 ps after ``forward_s`` at SS, while every path through
``same_source_s`` (to the counters) kept 151.4 ps, and B1 on that A0 missed
setup into ``hold_s`` by 37.4 ps: a 150 ps reserve through ``same_source_s``
would not have caught it. Since commit ``85b55e3`` the placement, clock-tree
and global-route repairs of A0 bound the compare's arrival at the input of
``same_source_s``'s buffer, where ``flow/b1_eco.tcl`` takes it, by the
latest arrival at ``forward_s`` that keeps the reserve: ``forward_s``'s
arrival plus its slack under the flow's constraints, read in the same stage
(``flow/respin_same_source.tcl``, ``flow/respin_reserve.tcl``; a flow-only
``set_max_delay -probe``), so that B1's gate spends no more than the reserve
kept for ``forward_s``. On the stitched database the compare came 131.9 ps
after ``forward_s``; the placement repair brought it to 24 ps ahead. ``scripts/check_reserve.tcl`` reads
``forward_s``'s slack less the compare's lateness behind it against the
150 ps.

Nets kept for B1
~~~~~~~~~~~~~~~~

A0 is built so that both changes fit:

* The scoreboard already computes ``same_source_s``. A0 counts forwards between
  different sources with it, so the signal exists in the netlist.
* ``STATUS`` bit 7 is reserved and reads 0 in A0. The ``STATUS`` read select
  already gates bits 0 to 2, so B1 only adds bit 7 to its loads.
* The nets below are kept as single-driver nets through synthesis and repair
  (``keep`` and ``dont_touch``), and every consumer of each is fed from that
  one net, so there is a single place to cut.
* Paths through ``forward_s`` and ``hold_s`` keep at least 150 ps of setup
  slack in A0, room for one spare gate level and its detour (172.4 ps in L6).
* Each kept net passes through its own small module (``waxwing_keep_net``),
  so synthesis sees one driver and cannot rebuild the function for each
  consumer. ``scripts/check_respin_nets.tcl`` checks that each net has exactly
  one driver and some loads. On the S32b netlist it failed for
  ``fence_in_s``, which had no load, and the net has since been put behind
  such a module. No run record shows the check on a later netlist yet.

.. list-table::
   :header-rows: 1

   * - Net
     - Meaning
     - B1 use
   * - ``forward_s``
     - a load in S is forwarded in this cycle
     - every load moves to ``forward_s`` AND ``same_source_s``
   * - ``same_source_s``
     - the youngest write of the hit entry has the load's source tag
     - gates the forward
   * - ``hold_s``
     - the S stage holds
     - not cut, carries the new hold
   * - ``fence_in_s``
     - a fence is in S in this cycle, whatever it does there
     - sets bit 7
   * - ``scoreboard_full``
     - every entry's valid bit is 1 at the start of the cycle
     - sets bit 7
   * - ``status_write_strobe``
     - the one-cycle ``clk`` strobe of a ``STATUS`` write with
       ``s_axi_wstrb[0]`` at 1
     - clears bit 7 with ``w_data[7]``
   * - ``status_bit7_read_select``
     - the read select of ``STATUS``, which in A0 gates bits 0 to 2
     - returns bit 7 at the D pin of ``read_data[7]``

Size
----

The plan estimated the size by part, at 32 entries. Synthesis counts cells by
kind rather than by part, so the measured figures are totals.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops (plan estimate)
     - Cells (plan estimate)
   * - skids, buffers and pipeline registers
     - 5,500
     - 11,000
   * - window matcher
     - 1,550
     - 4,500
   * - scoreboard (32 entries)
     - 2,500
     - 8,500
   * - queues, links, entry numbers, free list
     - 2,600
     - 5,500
   * - source counters, fence bits, hold queue
     - 1,600
     - 5,000
   * - egress arbiter, load FIFO
     - 800
     - 2,500
   * - AXI4-Lite and registers
     - 800
     - 2,500
   * - clock tree, buffers, hold, spares
     -
     - 10,000
   * - total
     - 15,350
     - 49,500

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Flops
     - Cells
     - Instances after placement
   * - S24
     - 24
     - 15,581
     - 53,934
     -
   * - S32b
     - 32
     - 16,453
     - 56,155
     -
   * - P1 (from S32a)
     - 32
     - 16,713 scan flops
     - 61,363
     - 64,966
   * - P2
     - 32
     -
     -
     - 64,509

The logic came out larger than planned, and every allowed entry count is
above 50,000 instances before placement. Eight scoreboard entries are worth
about 3,000 cells and 950 flops, so 24 entries (the smallest allowed) is the
size nearest 50,000. *Synthesis and the scoreboard size* under ``runs/``
expects about 61,000 instances after placement at 24 entries.
