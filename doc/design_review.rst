Design review
=============

Before design work started, the plan was checked against the requirements by
working concrete cases through it: ordinary operation (A), limits, errors and
mode changes (B), and the area, pin, timing and power budgets (C). A second
set of cases (R) was worked through the plan later. Every case below failed on
the plan as it was written, and each fix is now part of the specification. No
requirement was eased.

Bench runs are selected with the ``+test`` plusarg of the testbench, and model
properties are named as they appear in the message model and the pipeline
model. The last column says whether the cover has been run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - A1
     - Writes W1 and W2 to one block arrive back to back, and W1 is granted in
       the cycle in which W2 is in S. If the grant's release of the entry and
       the queue wins over W2's update, a covered load then misses and leaves
       ahead of W2 with stale data, or W2 is never granted.
     - serious
     - The S update wins. An entry is released only if it still points at the
       granted slot after this cycle's update, and a queue that a grant
       empties during an append stays valid with the new slot as head and
       tail.
     - ``+test=review`` (spacings swept), pipeline model ("forward from
       another write than the youngest", "write left ahead of an older write
       to its destination")
     - not yet run
   * - A2
     - The entry was released a cycle after the grant, from the header macro,
       while the slot was already free. A covered load then forwards from the
       slot that a new write has just taken and returns that write's data.
     - serious
     - The entry is released in the grant cycle from a flop array of entry
       numbers beside the link array, and a slot goes back to the free list
       only after its egress read (see also R1).
     - ``+test=review`` with the free list nearly empty, pipeline model
       ("slot rewritten before a forward read it")
     - not yet run
   * - A3
     - A two-entry skid with a registered ready at the east pins lets the
       arbiter grant only twice in four cycles (about 27 GB/s), because the
       loop from grant to free place is four cycles.
     - serious
     - Grants are made on credits of a four-entry east buffer.
     - ``+test=workload`` (throughput at least 54 GB/s),
       ``+test=backpressure`` with ``egr_ready`` toggling
     - not yet run
   * - A4
     - A fence from source 1 held in S stalls every source for a whole
       acknowledgment round trip, although only source 1 must wait.
     - serious
     - The fence retires in S into a per-source fence bit, and later requests
       of that source are parked in an eight-entry hold queue that re-enters
       S ahead of new input.
     - ``+test=fence`` (one source fencing, seven streaming), pipeline model
       ("a fence never stalls another source"), message model ("request
       passed its source's fence")
     - not yet run
   * - A5
     - With the macro clocks 50 ps late, a macro input must hold about 115 ps
       after the launching edge at FF, and about 800 inputs need three to
       five hold buffers each.
     - serious
     - The macro clocks are tapped about 60 ps early, so the launching flop's
       clock to Q alone meets hold.
     - clock-tree and routed run records (hold at FF on the macro pins, hold
       buffer count)
     - not yet run
   * - A6
     - Back-to-back forwards with ``rsp_ready`` low overrun or stall the
       response path.
     - minor
     - A forward takes a response credit in S, and the response buffer is
       credited. Full-rate forwards are not required.
     - ``+test=forward`` and ``+test=review`` with ``rsp_ready`` low,
       pipeline model ("forward lost, no response credit")
     - not yet run
   * - B1
     - After a core reset alone, late acknowledgments of 40 writes of source
       5 wrap its counter to 984, and its next fence waits for ever. Counting
       posted writes down at the grant as well as at their acknowledgment
       does the same, and lets a fence pass a posted write that is still
       unacknowledged.
     - serious
     - Every write, posted included, is acknowledged exactly once and counted
       down only then. Counters clamp at zero and set ``UNDERFLOW``, and the
       integration notes require the transaction layer to be reset with the
       core.
     - ``+test=reset_core`` (late acknowledgments), ``+test=fence`` (fence
       after a posted write with a delayed acknowledgment), message model
       ("counter counts unacknowledged writes", and "acknowledgment of a
       write that was never counted" with the transaction layer not reset)
     - not yet run
   * - B2
     - With ``egr_ready`` low for 20 cycles, ``rsp_ready`` low, a 129th write
       to one key or a miss on a full load FIFO, data is lost, because
       entries and slots are already released.
     - serious
     - Credits at the egress and response buffers, a D hold on an empty free
       list and the S holds listed in the specification.
     - ``+test=backpressure`` (long back-pressure on every ready, 130 writes
       to one block with egress stopped), pipeline model ("egress transfer
       lost, east buffer full", "load lost, load FIFO full", "write buffer
       overflow")
     - not yet run
   * - B3
     - A source polls a flag with one load a cycle. With strict load
       priority, misses take every grant and forwards every read, so no write
       ever leaves.
     - serious
     - When loads and writes both wait, loads take every other grant, and
       forward and egress reads alternate. A write that matches a load still
       in the load FIFO holds in S until that load is granted.
     - ``+test=review`` (polling source, every write leaves within a bound),
       pipeline model ("writes are granted within the bound", "egress reads
       are served within the bound")
     - not yet run
   * - B4
     - A window takes several register writes, so in traffic it holds a mix
       of old and new value and mask, and the two match stages can read
       different versions. An ordered write can leave as posted.
     - serious
     - Windows are written through a shadow and applied by a commit at one
       ``clk`` edge, and the request between the stages at that edge is
       matched again. A request that matches no window is ordered.
     - ``+test=windows`` (windows moved under traffic, each class checked
       against one version)
     - not yet run
   * - B5
     - Synthesis can merge the same-source signal into the forward logic, and
       repair can clone or buffer the forward, hold and status nets, leaving
       no single net for B1 to cut. The B1 hold also reaches the clock-gate
       enables of I and D, so the slack reserve was too small.
     - serious
     - The seven B1 nets are kept as single-driver nets (``keep``,
       ``dont_touch``) feeding all their consumers, and the forward and hold
       paths keep 150 ps of setup slack. The bit-7 flop is a spare on
       ``clk``.
     - kept-net check of the B1 ECO on the routed A0 database, routed A0
       timing record, the B1 run
     - not yet run
   * - B6
     - A synchronous-reset ready flop is still 1 at the edge that resets the
       logic behind it, and the AXI readies follow the core reset late, so a
       handshake completes into a reset.
     - minor
     - Every ready and valid output is gated with its domain's reset, and the
       AXI readies with the core reset as well.
     - ``+test=reset_core``, ``+test=reset_axi`` (reset asserted with valid
       and ready high on each port)
     - not yet run
   * - B7
     - The AXI channel registers hold a write for one ``axi_clk`` cycle, which
       ``clk`` sees twice, so a write-one-to-clear can erase an event set in
       the first of the two cycles.
     - minor
     - A register write becomes one ``clk`` strobe, and a set wins over a
       clear in the same cycle.
     - ``+test=review`` (clear in the cycle of an event)
     - not yet run
   * - B8
     - The reserved opcode and a non-zero acknowledgment status had no
       defined outcome.
     - minor
     - The reserved opcode is consumed with no transfer and sets
       ``RESERVED_OPCODE``. An error lane still counts its writes and sets
       ``ACK_ERROR``.
     - ``+test=review``
     - not yet run
   * - C1
     - Spare groups of 1.11 um2 on a 30 um grid gave 0.36% of cell area
       instead of 2%, and a cell at the centre of a grid square was 30 um
       from a group along the route.
     - serious
     - Groups of about 2.8 um2 (four scan flops, about 14 gates, ties) on a
       grid of at most 20 um. At 20 um this core still gets only 45 groups
       (125 um2), short of 2% of about 8,300 um2, so the grid is 15 um (84
       groups).
     - spare-cell script after placement (area share, worst distance)
     - not yet run
   * - C2
     - With the macros near the middle, the region west of them, which also
       takes the 1,220 west pins and the west column's pins, comes out near
       60% density, against about 19% in the east.
     - serious
     - The west column's edge is at about 60% of the core width.
     - first placement record (density by region)
     - not yet run
   * - C3
     - Blockages do not remove rows, so endcaps, fillers and M1 or M2 rails
       still land under the keep-out.
     - minor
     - The row segments under the keep-out are cut before tap cells and the
       grid.
     - ``scripts/check_floorplan`` in CI
     - not yet run
   * - C4
     - The outline was sized before the entry count was chosen.
     - minor
     - The entry count is chosen by trial synthesis, the RTL is frozen, and
       the outline is set at 52% of the frozen netlist before scan, taps,
       spares and buffering.
     - freeze record under ``runs/``
     - not yet run
   * - R1
     - With the free list empty, loads L1 and L2 hit in consecutive cycles,
       and L2's write W is granted in L2's S cycle. Reads alternate, so L2's
       forward read comes three cycles after W's egress read. W's slot is
       back after two cycles and is overwritten by a new write, and L2
       returns the new data.
     - serious
     - A slot returns only after its egress read and after every forward
       decided up to and including its grant cycle has read the macros.
     - ``+test=second_review``, pipeline model ("slot rewritten before a
       forward read it")
     - not yet run
   * - R2
     - Source 5 has a write pending, then sends a fence and nine loads. Eight
       fill the hold queue and the ninth waits in S. When source 5 clears,
       the head cannot enter S and the ninth cannot be parked, so the port
       stops for every source.
     - serious
     - With the queue full and its head clear, the head and the request held
       in S are exchanged in one cycle.
     - ``+test=second_review``, pipeline model (deadlock check and liveness
       "drains")
     - not yet run
   * - R3
     - Parked W2, F2, W3, W4 of source 5 re-enter after a first fence. F2 is
       in S but its fence bit is not yet set, so W3 looks clear and enters.
       W3 then either passes F2 or is parked behind W4 and leaves after it.
     - serious
     - A head whose source has a fence in S is not clear, and a request that
       has left the hold queue is never parked again.
     - ``+test=second_review``, pipeline model ("requests of one source
       passed S out of arrival order", "request passed its source's
       fence")
     - not yet run
   * - R4
     - ``axi_rst_n`` falls just before an ``axi_clk`` edge while an AXI write
       is in the channel registers. The asynchronous assertion reaches their
       D inputs at different times, so the core, still running, can apply a
       wrong register write. RTL simulation and timing both miss it.
     - serious
     - Both resets are synchronized on assertion as well as release, and the
       registered reset drives the flops and the port gates.
     - ``+test=second_review`` (AXI reset while a window commit is on its
       way to the core), sign-off timing and clock-domain crossing checks,
       which now see every reset path as timed
     - not yet run
   * - R5
     - A read is accepted, and ``rst_n`` alone is asserted before the core
       replies. The core forgets the read, ``s_axi_rvalid`` never rises, and
       the master hangs. A pending write response hangs the same way.
     - serious
     - Every access pending at a core reset gets exactly one ``SLVERR``, and
       a late core reply is dropped.
     - ``+test=reset_core`` and ``+test=second_review`` (accesses open
       across a core reset)
     - not yet run
