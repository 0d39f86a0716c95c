Verification
============

The block is verified at its ports by one self-checking testbench, written from
*Interface* and not from the RTL, and by two Murphi models of the ordering
rules (*Protocol models*). The testbench runs inside ``signoff``'s function
checks, so CI builds and judges it exactly as the sign-off does.

Testbench
---------

``tb/waxwing_tb.sv`` drives the ports and checks every outcome against the
reference model in ``model/waxwing_reference.sv``. Ordering among destinations
is free, so the checker holds each transfer to the rules rather than to one
expected order. The eleven runs are listed in ``design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - random mix over 64 sources, egress bursts, the throughput window, fences
       from every source, register access
   * - ``+test=forward``
     - forward latency, youngest and covering rules, back-to-back forwards,
       cross-source counting, forwards sharing the read port with egress
   * - ``+test=reset_core``
     - core resets in traffic with pending AXI accesses, late acknowledgments
   * - ``+test=reset_axi``
     - AXI resets in traffic and during a commit, a short run with ``scan_mode``
       at 1
   * - ``+test=fence``
     - one source fencing while seven stream, coalesced acknowledgments, a full
       hold queue
   * - ``+test=windows``
     - commits in traffic, every window and class
   * - ``+test=backpressure``
     - random readies, every structure full, 200 writes to one block, queue
       positions and scoreboard entries released at the grant
   * - ``+test=review``
     - the design review's cover cases
   * - ``+test=second_review``
     - the five cases of the second review
   * - ``+test=model_cases``
     - the protocol models' counterexamples
   * - ``+test=stress +seed=2``
     - dense traffic on few blocks with slow readies and commits alongside

AXI4-Lite reset bench
~~~~~~~~~~~~~~~~~~~~~

The testbench in ``tb/`` is locked: the sign-off's lock check compares it, so
it takes no new case. ``tests/bench/waxwing_axi_reset_tb.sv`` is a second
bench of the same top, named in ``signoff/waxwing.toml`` as an
``[[extra_bench]]`` with the one run ``+test=axi_reset``. The sign-off runs it
in its coverage and mutant checks (part of ``make ci``), where a failing run
fails both checks, and ``make check-axi-reset`` builds and runs it alone in
Verilator. It counts towards coverage and mutants only outside a release,
where the bench in ``tb/`` alone binds.

It checks *Interface* (Resets) with a master that is reset with the AXI side
and so forgets its access. The fall of ``axi_rst_n`` is swept over one write
to ``SHADOW_VALUE_LO`` and one read of ``ID``, from 8 ``clk`` cycles before
the access is offered to 7 after, with the pin low for 12 cycles. For 16
cycles after the release, any write or read response fails the run, since
nothing is outstanding. An access answered before the reset acted must have
answered ``OKAY`` (with ``ID``'s value for the read). Then a write of a new
value to ``SHADOW_VALUE_LO`` must answer ``OKAY`` and a read must return it,
and ``ID`` must read its value. A forgotten write may or may not have reached
the core, which the ports cannot tell, so the register is written again
before it is read. The core side is idle throughout. On the RTL of this
commit the run makes 129 accesses, and 24 of the 32 swept ones are forgotten
at the reset (``make check-axi-reset``).

The bench in ``tb/`` offers an access again after an AXI reset. A response
that the AXI side sends after the reset for an access from before it is then
taken as the answer to the repeated access (in the run ``reset_axi``, two
cycles after its acceptance instead of six), and a repeated write carries the
value of the first, which had reached the core. So the AXI reset leaving
``write_request`` set (``rtl/waxwing_axi_regs.v``, the AXI reset branch of the
write channel) passed every run there. This bench fails on it, with ``AXI
write response with no write outstanding`` at the two sweep steps at which the
reset meets the request, and so do the sign-off's coverage and mutant checks
through it. ``tests/faults/axi_write_request_reset.patch`` plants that change,
and the sign-off's faults check requires ``make check-axi-reset`` to fail on
it with that message (``[[fault]]`` in ``signoff/waxwing.toml``, run by ``make
ci``). The same change on the read channel's ``read_request`` fails the run
too, with ``AXI read response with no read outstanding``; that copy is not
kept.

Results
-------

The figures below are from ``signoff run signoff/waxwing.toml --only
lock,design,bench,coverage,mutants``, which is the first half of ``make ci``,
on the frozen RTL (commit ``4a1d877``, ``runs/rtl_freeze.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 15 of 15 items, 2.3 s for all runs
   * - throughput
     - 54.42 GB/s (limit at least 54.0)
   * - forward latency
     - 6 cycles (limit at most 7)
   * - mutants
     - 30 of 30 drawn caught, 19 of 20 in control logic
   * - coverage
     - 99.8% of lines (490 of 491) and 99.1% of branches (222 of 224),
       limit 90% of each; part of CI since the RTL freeze

Gate-level simulation of the synthesized netlist passed every run from three
random starts and from all ones once, on the netlist of run L1. On routed
netlists, the sign-off's gate-level check passed 22 of 22 items on the final
netlists of runs L5E, L6N and L6 (``runs/l5_route.rst``,
``runs/l6_signoff.rst``), and our own scan shift and four-state reset
simulations passed on each.

Known weaknesses
----------------

* Mutant 104 (``read_request_seen`` held at 0 in ``waxwing_axi_regs``)
  survives. It captures the read data a second time in the second ``clk``
  cycle of an AXI read, which changes no port while ``axi_clk`` is ``clk``
  divided by two, as the interface requires.
* The order point of a request of a recently fenced source cannot be seen at
  the ports, so its order against other sources' requests is not checked.
* The exact-cycle hazards (review A1 and A2, second review case 1, model cases
  MC1, MC3 and MC4) are swept over a range of request spacings. The ports
  cannot show that the intended internal cycle was reached.
* A W1C clear in the same cycle as an event (review B7) cannot be placed on an
  exact cycle from the ports, so status bits near a clear are left unchecked.
* A window class passes if it matches any version in force between acceptance
  and departure. Only a mix of two versions is caught.
* An AXI write lost and one applied at an AXI reset look alike, because the
  bench in ``tb/`` repeats the access and the AXI4-Lite reset bench writes the
  register again before it reads it.
* The bench in ``tb/`` takes a response that comes after an AXI reset as the
  answer to the access that it offers again. Only the AXI4-Lite reset bench,
  whose master forgets its access, fails on a response left from before the
  reset, and it does not count at a release.
* The four-state reset simulation (``make check-xcheck``) makes no AXI access
  after the reset. Run in Icarus Verilog, the AXI4-Lite reset bench shows that
  a ``write_request`` without its AXI reset starts unknown and leaves every
  write unanswered; the four-state simulation does not, since it only watches
  the handshake outputs with every input idle.
* ``CROSS_SOURCE_FORWARDS`` saturation and the counter limit of 1023 on more
  than one source are not reached.
* The scan-mode case checks normal operation with ``scan_mode`` at 1. It does
  not check that the reset pins reach the flops directly.

Revision B1
-----------

The B1 testbench is the A0 bench with ``eco/b1/tb.patch`` applied, which
``make b1-bench-files`` writes to ``build/waxwing/b1/tb``. It builds the
reference model with its ``REVISION_B1`` parameter set, and the A0 bench keeps
the default of 0, under which the model behaves exactly as before (the eleven
A0 runs print the same logs with either model source). With the parameter set,
the model fails any forward from a write of another source, expects
``CROSS_SOURCE_FORWARDS`` to read 0, and expects egress instead wherever a run
asks for a forward whose youngest pending write has another source. For
``FENCE_WHILE_FULL`` it counts the blocks that have a write between acceptance
and egress, which is never fewer than the scoreboard entries in use. While a
fence that may still be in S meets that count at ``SCOREBOARD_ENTRIES``, the
bit is left open. A case states when its fence meets a full scoreboard, and the
bit must then read 1. Where no fence could have met one, it must read 0.

``eco/b1/design.json`` names the twelve runs that the sign-off allows: the
eleven A0 runs and ``+test=b1``. Where an A0 run forwards between sources with
egress stopped, its load would hold S for good in B1, so the patch gives that
load the write's own source. This touches the latency sweep, back-to-back
forwards, scoreboard sweep and mixed stream of ``forward``, the scoreboard
capacity check used by ``workload``, ``backpressure`` and ``stress``, and the
counter section of ``review``. Random traffic keeps its mixed sources, so every
random run still meets covering writes of other sources.

``+test=b1`` runs the cases below in turn, and ``+test=b1 +case=NAME`` runs one.
They are written in SystemVerilog alone and read no file. To stop every grant
with egress low, the status cases send eight loads that miss, which take the
four credits of the east buffer and fill the four-entry load queue.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``cross_source``
     - A load hitting a covering write of another source, egress stopped
       behind eight writes and the load queue empty. The load stays in S for
       100 cycles, nothing behind it leaves (a load of the write's own source
       included), and once egress resumes it leaves on egress after the write
       and before a later write to its block. Then a partial write of another
       source over an older write of the load's own source, and the hit swept
       over eight spacings with egress running. ``CROSS_SOURCE_FORWARDS``
       reads 0.
   * - ``same_source``
     - Forwards from the load's own source in three shapes (whole, partial, the
       youngest of two writes) at six spacings, uncontended, each within 7
       cycles of acceptance
   * - ``status``
     - Bit 7 stays 0 for a fence with one entry free and for a full scoreboard
       without a fence, and is set by a fence with every entry in use. It holds
       after the scoreboard drains and through writes with bit 7 at 0 or with
       ``s_axi_wstrb[0]`` at 0, and a 1 in bit 7 clears it. A fence held in S
       behind a full hold queue keeps it set through a clear while the
       scoreboard is full, and sets nothing once the writes have left. A fence
       parked with entries free sets nothing until it re-enters S with the
       scoreboard full, and a fence parked with the scoreboard full sets it.
   * - ``status_clear``
     - A clear of bits 0 and 7 swept over 24 steps across a reserved request
       and a fence one cycle behind it, with the scoreboard full. Exactly one
       step may read bit 7 without bit 0: the step at which the clear meets the
       fence and loses to it, while it cleared the reserved request's bit one
       cycle earlier.
   * - ``status_read``
     - A ``STATUS`` read swept across the same pair. Exactly one step may see
       bit 0 without bit 7, so bit 7 is sampled at the same edge as bits 0 to 2.
   * - ``resets``
     - Bit 7 set, then an AXI reset alone in traffic without fences. The first
       read after it and one after the drain return the bit set. Bit 7 set
       again, then a core reset in traffic with the full scoreboard and its
       fence still in place. A read and a write held over the reset go in the
       first cycle after it, and that read and a later one return 0.

B1 results
~~~~~~~~~~

On the B1 RTL (``eco/b1/rtl.patch`` of commit ``e3bb7c3``, built by ``make
b1-rtl``), ``signoff run signoff/waxwing_b1.toml --only design,bench`` passed
the design check (14 of 14 items) and the bench (16 of 16 items, 12 of 12
runs), at 54.42 GB/s and a forward latency of 6 cycles. The clear sweep read
``000000233333333333333333`` and the read sweep ``333333100000000000000000``
(bit 0 plus twice bit 7 at each step). The lock check passed in a run of its
own. ``make bench-b1`` as one command has not been run yet.

``make bench-b1-negative`` runs each case alone on the A0 RTL and requires its
own error. Its first errors there:

.. list-table::
   :header-rows: 1

   * - Case
     - On A0
   * - ``cross_source``
     - ``response: load 9 must not be forwarded``
   * - ``status``
     - ``a fence with the scoreboard full: FENCE_WHILE_FULL reads 0, expected 1``
   * - ``status_clear``
     - ``status clear step 7: bit 0 set but bit 7 clear, though the fence came
       later``
   * - ``status_read``
     - ``status read sweep: 7 steps saw bit 0 alone, expected exactly 1``
   * - ``resets``
     - ``before the AXI reset: FENCE_WHILE_FULL reads 0, expected 1``
   * - ``same_source``
     - passes, as it must, since B1 keeps A0's own-source forwards

Nine of the eleven A0 runs of the B1 bench also fail on A0, each on a forward
from a write of another source, and ``fence`` and ``reset_axi`` pass there.
Eight copies of the B1 RTL, each with one rule broken by hand, were each caught
by the case that covers the rule: a clear that wins over a set
(``status_clear``), a set without a full scoreboard, a set only when the fence
leaves S, a parked fence not counted and the byte lane ignored (``status``), bit
7 read one cycle late (``status_read``), no core reset of the bit
(``resets``), and a cross-source hit sent to the load queue instead of held
(``cross_source``). These copies are not kept.

Not covered in B1:

* The edge of a full scoreboard at a grant (an entry whose youngest write is
  granted in the fence's cycle still counts) is not placed on an exact cycle.
* The clear and read sweeps hold bit 7 to bit 0, not to absolute cycles, so a
  fault shared by both bits would pass, as in A0's review case B7.
* That bit 7 stays 0 while the core is in reset cannot be seen at the ports,
  where every read in that time answers ``SLVERR`` with data 0.
* Grants are stopped through the four-entry east buffer of *Specification*
  (Pipeline, Egress). A deeper buffer would make the status cases fail, not
  pass.
* In random traffic the model only bounds bit 7 from above. A missed set is
  caught only in the cases that state one.
* A ``STATUS`` clear in flight at an AXI reset is not tried for bit 7.
* Coverage, mutants and gate-level runs of the B1 bench are not run yet.
