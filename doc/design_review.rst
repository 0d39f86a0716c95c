Design review
=============

Before design work started, the plan was checked against the requirements by
working concrete cases through it: ordinary operation (A), limits, errors and
mode changes (B), and the area, pin, timing and power budgets (C). A second
set of cases (R) was worked through the plan later, and one more case (M1)
came out of the protocol models after the R fixes were in. Every case below
failed on the plan as it was written at the time, and each fix is now part of
the specification. No requirement was eased.

Bench runs are named by their ``+test`` plusarg, and the review and model
cases inside a run by the label that the testbench gives them (A1, MC4 and so
on). Model runs are named as in ``model/murphi/run.sh``, with the error that a
counterexample variant must stop on, or the property that a fixed
configuration must keep, in quotes. Flow checks are the scripts under
``scripts/``.

The last column says what has been run. Every bench run in ``design.json``
passes in the sign-off bench check (a run from a clean clone: design 14 of 14
items, bench 15 of 15 items, mutants 2 of 2 items). Every model run ended with
its expected result (``make model``, 14 minutes). Placement runs P1 and P2 (32
entries), L1, L2, L4, L5 and L6 (24 entries) have run. L2 was routed and signed
off in both modes twice, the second time as L2E with our own checks corrected,
with slack, slew and IR still open (``runs/l2_signoff.rst``,
``runs/l2e_eco.rst``). L5 was routed from an empty build folder. Its route as
it stands (L5N) left one shift hold endpoint 0.1 ps short, and after a Vt-swap
ECO the full sign-off in both modes gave SIGNOFF PASS (L5E,
``runs/l5_route.rst``). L6 ran ``make signoff`` from a clean checkout with
setup repair no longer swapping pins. Its route as it stands (L6N) missed hold
by 4.8 ps in func and 3.5 ps in shift at FF; after the ECO and its reroute the
same make ended with SIGNOFF PASS (L6, ``runs/l6_signoff.rst``). L7 ran the
closing flow, which repeats exactly and whose ECO times as sign-off does, and
ended with SIGNOFF FAIL on one port register's clock at SS, listed in
``signoff/pending`` (``runs/l7_signoff.rst``).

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
     - ``+test=review`` (A1, spacings swept), ``+test=model_cases`` (MC1,
       MC2), ``pipeline_grant_wins`` ("load went to the load FIFO while a
       write was pending"), ``pipeline_queue_drop`` ("deadlock"),
       ``pipeline_data``
     - bench, model
   * - A2
     - The entry was released a cycle after the grant, from the header macro,
       while the slot was already free. A covered load then forwards from the
       slot that a new write has just taken and returns that write's data.
     - serious
     - The entry is released in the grant cycle from a flop array of entry
       numbers beside the link array, and a slot goes back to the free list
       only after its egress read (see also R1).
     - ``+test=review`` (A2, free list nearly empty), ``+test=model_cases``
       (MC3), ``pipeline_early_return`` ("forward with no pending write" or
       "slot rewritten before a forward read it")
     - bench, model
   * - A3
     - A two-entry skid with a registered ready at the east pins lets the
       arbiter grant only twice in four cycles (about 27 GB/s), because the
       loop from grant to free place is four cycles.
     - serious
     - Grants are made on credits of a four-entry east buffer.
     - ``+test=workload`` (throughput figure), ``+test=backpressure`` with
       ``egr_ready`` toggling
     - bench
   * - A4
     - A fence from source 1 held in S stalls every source for a whole
       acknowledgment round trip, although only source 1 must wait.
     - serious
     - The fence retires in S into a per-source fence bit, and later requests
       of that source are parked in an eight-entry hold queue that re-enters
       S ahead of new input.
     - ``+test=fence`` (one source fencing, seven streaming),
       ``pipeline_fence_in_s`` ("a fence never stalls another source"),
       ``messages`` ("request passed its source's fence")
     - bench, model
   * - A5
     - With the macro clocks 50 ps late, a macro input must hold about 115 ps
       after the launching edge at FF, and about 800 inputs need three to
       five hold buffers each.
     - serious
     - The macro clocks are tapped about 60 ps early, so the launching flop's
       clock to Q alone meets hold.
     - ``scripts/check_clock.tcl`` on the clock-tree and routed databases
       (clock arrival at the macros and port registers), clock-tree and
       routed run records (hold at FF on the macro pins, hold buffer count)
     - L2 clock tree: macro pins 70.3 to 78.3 ps ahead at FF on the
       placement estimate; on the routed and extracted L2 database 60.0 to
       85.4 ps ahead at FF (L2E, check passed), 69.9 to 83.5 ps on L5's
       route (L5E, check passed, sign-off hold met at every macro pin), and
       69.4 to 81.0 ps on L6's route (L6, check passed, sign-off hold met
       at every macro pin), 70.8 to 81.8 ps on L7's (L7, same). An
       earlier reading of 34.9 to 75.7 ps came from a check that had no wire
       parasitics
   * - A6
     - Back-to-back forwards with ``rsp_ready`` low overrun or stall the
       response path.
     - minor
     - A forward takes a response credit in S, and the response buffer is
       credited with four entries, enough for one forward a cycle.
     - ``+test=forward`` (latency figure), ``+test=review`` (A6,
       ``rsp_ready`` low), ``pipeline_data`` ("forward lost"),
       ``pipeline_no_holds``
     - bench, model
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
       after a posted write with a delayed acknowledgment),
       ``+test=model_cases`` (MC11, MC12), ``messages_reset`` ("counter
       counts unacknowledged writes", "acknowledgment of a write that was
       never counted"), ``messages_late_ack`` ("request passed its source's
       fence")
     - bench, model
   * - B2
     - With ``egr_ready`` low for 20 cycles, ``rsp_ready`` low, a 129th write
       to one key or a miss on a full load FIFO, data is lost, because
       entries and slots are already released.
     - serious
     - Credits at the egress and response buffers, a D hold on an empty free
       list and the S holds listed in the specification.
     - ``+test=backpressure`` (long back-pressure on every ready, 130 writes
       to one block with egress stopped), ``+test=model_cases`` (MC5),
       ``pipeline_data`` ("egress transfer lost", "load lost", "write buffer
       overflow"), ``pipeline_no_holds`` (stops on one of them)
     - bench, model
   * - B3
     - A source polls a flag with one load a cycle. With strict load
       priority, misses take every grant and forwards every read, so no write
       ever leaves.
     - serious
     - When loads and writes both wait, loads take every other grant, and
       forward and egress reads alternate. A write that matches a load still
       in the load FIFO holds in S until that load is granted.
     - ``+test=review`` (B3, every write leaves within the egress bound),
       ``+test=model_cases`` (MC6, MC13), ``pipeline_load_first`` ("writes are
       granted within the bound"), ``messages_no_key`` ("grant needs no age
       order")
     - bench, model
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
     - bench
   * - B5
     - Synthesis can merge the same-source signal into the forward logic, and
       repair can clone or buffer the forward, hold and status nets, leaving
       no single net for B1 to cut. The B1 hold also reaches the clock-gate
       enables of I and D, so the slack reserve was too small.
     - serious
     - The seven B1 nets are kept as single-driver nets (``keep``,
       ``dont_touch``, each behind its own ``waxwing_keep_net``) feeding all
       their consumers, and the forward and hold paths keep 150 ps of setup
       slack. The bit-7 flop is a spare on ``clk``.
     - ``scripts/check_respin_nets.tcl`` on each netlist and on the routed A0
       database (``check-respin-nets-negative``: a second driver on
       ``fence_in_s``), ``scripts/check_reserve.tcl`` (150 ps through ``hold_s`` and
       ``forward_s``), routed A0 timing record, the B1 run
     - all seven nets single-driver on the L2 netlist and placement (in CI);
       reserve met on the routed L2 database (150.7 ps through ``hold_s``
       and 159.3 ps through ``forward_s``, L2E; 178.4 ps through both on
       L5's route, L5E; 172.4 ps on L6's, L6; 174.0 and 190.3 ps on L7's,
       L7). B1: bench on the patched RTL passes and its cases fail on A0
       (``make bench-b1``, ``make bench-b1-negative``, in CI); the ECO script
       used 1 and 13 of 30 cells on L7's database, equiv and the instance
       match pass, and setup through ``hold_s`` missed by 91.1 ps at SS
       (B1E, ``runs/b1_eco.rst``), because the reserve did not cover the
       same-source compare, whose last inverter lay 67 um away. With the
       complement taken beside ``forward_s`` (3 and 13 of 30 cells), B1 keeps
       60.9 ps through ``hold_s`` and 141.1 ps through ``forward_s``, and
       signs off (REL, ``runs/release_1_0.rst``)
   * - B6
     - A synchronous-reset ready flop is still 1 at the edge that resets the
       logic behind it, and the AXI readies follow the core reset late, so a
       handshake completes into a reset.
     - minor
     - Every ready and valid output is gated with its domain's reset, and the
       AXI readies with an ``axi_clk`` copy of the core reset as well.
     - ``+test=reset_core``, ``+test=reset_axi`` (reset asserted with valid
       and ready high on each port), ``scripts/xcheck_sim.sh`` (four-state
       reset simulation)
     - bench; four-state simulation passes on the L2 final netlist
       (``runs/l2_signoff.rst``), after it failed on ``scan_out`` in G1
   * - B7
     - The AXI channel registers hold a write for one ``axi_clk`` cycle, which
       ``clk`` sees twice, so a write-one-to-clear can erase an event set in
       the first of the two cycles.
     - minor
     - A register write becomes one ``clk`` strobe, and a set wins over a
       clear in the same cycle.
     - ``+test=review`` (B7, clear swept across an event)
     - bench
   * - B8
     - The reserved opcode and a non-zero acknowledgment status had no
       defined outcome.
     - minor
     - The reserved opcode is consumed with no transfer and sets
       ``RESERVED_OPCODE``. An error lane still counts its writes and sets
       ``ACK_ERROR``.
     - ``+test=review`` (B8)
     - bench
   * - C1
     - Spare groups of 1.11 um2 on a 30 um grid gave 0.36% of cell area
       instead of 2%, and a cell at the centre of a grid square was 30 um
       from a group along the route.
     - serious
     - Groups of about 3.2 um2 (four scan flops, 14 gates, two ties) on a
       grid of at most 20 um. The pitch is 17 um on the measured outline,
       77 groups at 24 entries.
     - spare report of the placement runs (area share, worst distance),
       ``scripts/check_floorplan.tcl`` (spares)
     - P1 (70 groups, 2.06%, worst 19.3 um), L2 (77 groups, 2.49%, worst
       18.1 um)
   * - C2
     - With the macros near the middle, the region west of them, which also
       takes the 1,220 west pins and the west column's pins, comes out near
       60% density, against about 19% in the east.
     - serious
     - The west column's edge is at about 60% of the core width.
     - ``scripts/check_floorplan.tcl`` (macro position), density by region
       in a placement record
     - check passed on P2 and in CI; L2 global route: 68% west of the
       macros, 53% east, so the west is still crowded
   * - C3
     - Blockages do not remove rows, so endcaps, fillers and M1 or M2 rails
       still land under the keep-out.
     - minor
     - The row segments under the keep-out are cut before tap cells and the
       grid.
     - ``scripts/check_floorplan.tcl`` (keep-out rows, blockages, pins),
       with its negative test
     - passed on P2 and on the routed L2, L5 and L6 databases, with M1 to M3
       wires read (L2E, L5E, L6); negative test failed as intended on each
   * - C4
     - The outline was sized before the entry count was chosen.
     - minor
     - The entry count is chosen by trial synthesis, and the flow sets the
       outline at 52% of the synthesized netlist before scan, taps, spares
       and buffering.
     - *Synthesis and the scoreboard size* (S24, S32b, S40),
       ``scripts/check_floorplan.tcl`` (starting utilization)
     - S24, S32b, S40; check passed on P2
   * - R1
     - With the free list empty, loads L1 and L2 hit in consecutive cycles,
       and L2's write W is granted in L2's S cycle. Reads alternate, so L2's
       forward read comes three cycles after W's egress read. W's slot is
       back after two cycles and is overwritten by a new write, and L2
       returns the new data.
     - serious
     - A slot returns only after its egress read and once no forward that
       named it still waits for its read.
     - ``+test=second_review`` (case 1), ``+test=model_cases`` (MC4),
       ``pipeline_rule_five`` ("slot rewritten before a forward read it")
     - bench, model
   * - R2
     - Source 5 has a write pending, then sends a fence and nine loads. Eight
       fill the hold queue and the ninth waits in S. When source 5 clears,
       the head cannot enter S and the ninth cannot be parked, so the port
       stops for every source.
     - serious
     - With the queue full and its head clear, the head and the request held
       in S are exchanged in one cycle.
     - ``+test=second_review`` (case 2), ``+test=model_cases`` (MC8),
       ``pipeline_full_hold`` ("deadlock"), deadlock check of
       ``pipeline_fence``
     - bench, model
   * - R3
     - Parked W2, F2, W3, W4 of source 5 re-enter after a first fence. F2 is
       in S but its fence bit is not yet set, so W3 looks clear and enters.
       W3 then either passes F2 or is parked behind W4 and leaves after it.
     - serious
     - A head whose source has a fence passing S in this cycle is not clear
       (narrowed by M1), and a request that has left the hold queue is never
       parked again.
     - ``+test=second_review`` (case 3), ``+test=model_cases`` (MC9),
       ``pipeline_reentry_exempt`` ("request passed its source's fence"),
       ``pipeline_reentry_park`` ("requests of one source passed S out of
       arrival order")
     - bench, model
   * - R4
     - ``axi_rst_n`` falls just before an ``axi_clk`` edge while an AXI write
       is in the channel registers. The asynchronous assertion reaches their
       D inputs at different times, so the core, still running, can apply a
       wrong register write. RTL simulation and timing both miss it.
     - serious
     - Both resets are synchronized on assertion as well as release, and the
       registered reset drives the flops and the port gates.
     - ``+test=second_review`` (case 4, AXI reset while a window commit is on
       its way to the core), sign-off timing and clock-domain crossing
       checks, which now see every reset path as timed
     - bench; sign-off crossings pass on L2; its timing ran with the slack
       misses listed in ``signoff/pending``, whose worst paths were read and
       are not reset paths
   * - R5
     - A read is accepted, and ``rst_n`` alone is asserted before the core
       replies. The core forgets the read, ``s_axi_rvalid`` never rises, and
       the master hangs. A pending write response hangs the same way.
     - serious
     - Every access pending at a core reset gets exactly one ``SLVERR``, and
       a late core reply is dropped.
     - ``+test=reset_core``, ``+test=second_review`` (case 5, accesses open
       across a core reset)
     - bench
   * - M1
     - The fence-in-S rule of R3, taken literally, deadlocks with the
       exchange of R2. A fence that must itself be parked stays in S while
       the hold queue is full. When its source clears, the head is still not
       clear, because a fence of its source is in S, so the exchange never
       happens.
     - serious
     - Only a fence that passes S in this cycle makes the head of its source
       not clear. A fence that holds in S or is being parked does not.
     - ``pipeline_any_fence`` ("deadlock"), ``pipeline_fence`` and
       ``pipeline_fence_deep`` (fixed rule), ``+test=model_cases`` (MC10)
     - bench, model

Release 1.1
-----------

Release 1.0 was read once more as a chip team would read the hand-off, and
seven cases came out of it. Each was fixed at its cause in the flow or the
views. Run L9 (``runs/l9_release_1_1.rst``) rebuilt A0 with the fixes from an
empty build folder and B1 on it. REL11 (``runs/release_1_1.rst``), the
first release run, at ``c1da7be``, signed off both revisions with
``--release`` but missed H4's hold bar and H5's single route. REL12, the
release run of release 1.1 at ``bf7c2c3`` (same record), signed off both
revisions with ``--release`` and meets every bar; the rows give its figures.
REL13, one uninterrupted make of ``bf7c2c3`` from an empty build folder, gave
the same figures and the same GDS.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - H1
     - Both clock pins were driven by the same ``BUFx4`` cell in the SDC,
       whose delay follows each pin's load, so the two trees were balanced
       for that cell and not for the pins. With aligned edges at the pins,
       hold from ``clk`` to ``axi_clk`` missed by up to 11.1 ps, and the chip
       was asked to hold ``axi_clk`` 11.1 to 30 ps ahead of ``clk``, a window
       that leaves out zero skew.
     - serious
     - Both pins are driven by the same cell with a 30 ps edge, and each pin
       has one load, a ``BUFx12`` beside it, so the driver's delay is equal
       at both and the trees are balanced from the pins. Paths between the
       clocks carry 20 ps of pin skew either way as clock-to-clock
       uncertainty, in both modes.
     - sign-off timing in both modes; the views' crossing report at SS, TT
       and FF with the ``axi_clk`` source 20 ps early and 20 ps late
     - REL12: sign-off passes in both modes with the 20 ps (setup +10.8 ps,
       hold +4.5 ps), ``axi_clk`` mean 2.5 ps from ``clk``'s at SS. Its
       views: every crossing check met at SS, TT and FF with the pins 20 ps
       apart either way, worst hold +6.1 ps at FF, for both revisions
   * - H2
     - The view SDCs sourced sign-off's helper file at its machine path to
       pick the port budgets' reference register, so a chip's tool could not
       read them.
     - serious
     - One SDC a mode and corner, written by ``write_sdc`` from the loaded
       layout with the reference pins resolved
       (``flow/views_sdc_resolved.tcl``).
     - ``make check-view-sdc`` reads each with the view netlist in a plain
       OpenSTA session that has no helper, and
       ``check-view-sdc-negative`` must see it reject ``constraints/func.sdc``
       and a view with one pin renamed
     - tried on the clock-tree database of the base build (placement
       parasitics), where each view read alone gave the same port slacks as
       the mode's SDC with the helper; on REL12's views of both revisions the
       check passed on all six files and its negative target passed
   * - H3
     - REL had 3,503 hold buffers, 5.8% of the cells, 1,962 of them on scan
       links although the chains were reordered by clock leaf.
     - minor
     - The stripes of the placement stitch cut through most leaves, so about
       1.8 chains shared each leaf and the reorder, which stays inside a
       chain, kept 2,868 leaf changes. A link between leaves sees the
       derates of both branches below their common buffer, and a third of
       them missed hold before repair. The chains are now dealt again by
       whole leaves after the tree, and a link into a leaf that is not
       clocked earlier pays a penalty. The 1,218 west inputs that miss hold
       before repair are left as they are: their budget counts from the
       mean register with a minimum of 0, and the 5% derates on both clock
       paths, which share only the root, take about 20 ps at FF.
     - ``make report-hold-buffers`` by group, ``check-scan-final``
       (16 chains shift in simulation)
     - REL11: leaf changes 1,652 against 11,841 in the placement stitch.
       REL12: scan-link hold buffers 1,962 to 927 (53% fewer), 2,934 hold
       buffers in all against 3,503; every chain shifts in simulation, spare
       flops on their chains
   * - H4
     - Hold at FF was +1.6 ps and the clock-pin slew 59.1 ps against 60,
       both from the ECO's delay cell in front of an early skid leaf, whose
       new nets it read without wire parasitics.
     - minor
     - The port register leaves are met in the tree stage, with ``BUFx4``
       in front of a buffer whose port registers are more than 40 ps early
       at SS, and the ECO keeps 4.5 ps of hold margin in both modes. The
       tree stage moves registers off branch nets and leaf buffers to their
       registers (L9's 78.07 ps slew). A second ECO round reads the routed
       first round, whose clock edits reroute tree nets (``323ff6c``).
     - sign-off hold, port skew and clock slew
     - REL11: hold +2.0 ps at FF, short of the +3 ps bar (a macro tap edit
       of the first ECO round rerouted a tree net, 2.4 ps). T7, the second
       round on a copy of REL11's build: +4.5 ps at FF. REL12, the release
       run with it: clock slew 46.6 ps at TT, port skew 44.8 ps at SS, hold
       +4.5 ps at FF in both modes (B1 +4.6 ps)
   * - H5
     - The A0 ECO route took three tries of 31 to 50 minutes. Every routed
       database that is read back shows about 1,330 markers, which the router
       keeps through its three incremental passes.
     - minor
     - The markers come from the clock nets' non-default rule, whose taper
       marks the database does not keep (E1G in ``runs/e1_eco_route.rst``).
       The ECO route holds the rule off routed nets while it runs. The
       DRT-1231 stops come from a routed wire that ends on a flop's pin
       exactly at an edge of the router's first-pass boxes of 7 x 7
       global-route cells, where the box keeps no access point of the pin;
       such nets are freed before the route (``9bee4d4``,
       ``flow/eco_route.tcl``).
     - the ECO route's log (passes and markers), ``make check-layout``, the
       sign-off's DRC and routing checks
     - E1G on the kit's ``gcd`` example; L9: 3 M1 markers in the first pass
       against 546. REL11: ECO route 17 minutes against 117, but one
       DRT-1231 stop. The edge scan finds exactly the stop pins of L9 and
       REL11 in their ECO inputs, and none in two inputs that routed once.
       REL12: the first round freed one net and routed in one try (13.4
       min), the second round and B1 in one try each (12.4 min); DRC and
       routing pass
   * - H6
     - B1's mask cost was not stated, although its route may move wires of
       unchanged nets on any layer.
     - minor
     - ``make b1-mask-diff`` compares A0's and B1's GDS layer by layer
       (shapes only in each, XOR area), and ``b1-mask-diff-negative`` must see
       it report exactly one moved wire's layer and nothing against itself.
     - the B1 record
     - REL12: 13 masks change (M1 to M7, V1 to V6), V0, V7, M8, M9 and the
       front-end layers are equal; the negative target passes (REL11 the
       same)
   * - H7
     - ``u_order_control`` was placed east of the macro columns, where the
       floorplan puts the fence control west.
     - minor
     - It exchanges 24 signals with the S stage in the same cycle and takes
       only the registered acknowledgments from the east, so west is right.
       The columns moved from 60% to 68% of the core width, and the placer
       puts it west unaided.
     - ``scripts/check_floorplan.tcl`` (column at 68%), placement record
     - trial placement of ``92ca96f`` (51 of 886 flops east); REL12: placed
       west (``runs/rel12_units.png``), floorplan check passes, reserve
       157.6 ps

Release 1.2
-----------

Release 1.1's power was read by part for the first time, and five cases came
out of it. The reference is REL13's sign-off of release 1.1
(``runs/power_rel13.rst``), and REL14 (``runs/release_1_2.rst``) is the
first build with the fixes. B1 on REL14's A0 failed setup (K5); REL15 is
the build with K5's fix, in which both revisions passed sign-off, but A0 keeps
146.6 ps of the 150 ps reserve (K8) and one ECO route took two tries, so
release 1.2 is not made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - K1
     - The block's 65.96 mW on the workload had never been split, so no change
       to the RTL or the flow could be judged against a reference.
     - major
     - ``make power-report`` splits a sign-off's power by kind, unit, macro
       and clock gate, and ``make power-corners`` by mode and corner; both
       run after every A0 sign-off. Release 1.1's report is the reference,
       in the specification's Power section.
     - ``power-report-negative`` (a garbled power line, a missing enable's
       activity), ``power-corners-negative`` (a missing SPEF); both reports
       must add up to the sign-off's own total
     - REL13: 65.96 mW, macros 47.42 mW, all else 18.54 mW; REL14: 40.51 mW
   * - K2
     - Every register file's ``rclk`` and ``wclk`` saw every ``clk`` edge,
       and the macro's Liberty charges an idle edge as much as an access:
       4.58 mW a macro, while the workload's read enables are high 40 to 41%
       of the time and its write enables 45 to 49%.
     - major
     - A ``waxwing_clock_gate`` in front of each port clock, opened by that
       port's enable, with ``scan_enable`` on its test pin. The tree stage
       hangs both gates of a macro on its tap, and each gate drives its pin
       through a ``BUFx4``, since an ``ICGx1`` alone took 60 ps at FF (W1).
     - RTL and B1 benches unchanged, gate-level simulation and equivalence
       in sign-off, ``scripts/check_clock.tcl`` (macro pins 45 to 90 ps ahead
       at FF), the power report's clock share of each macro pin
     - REL14: macros 22.03 mW, block 40.51 mW, all else 18.48 mW, macro pins
       72.3 to 82.4 ps ahead at FF, A0 SIGNOFF PASS
   * - K3
     - A gated register file can enter the power and IR drop figures below
       the 2 mW that the specification takes for it.
     - minor
     - ``make check-macro-floor`` after each sign-off. Where a macro falls
       below 2 mW, the revision's configuration adds the difference to
       every macro (``[power]`` ``macro_mw``).
     - ``check-macro-floor-negative`` (a macro at 1.5 mW)
     - REL14: A0 smallest 2.087 mW, no addition; B1 1.995 mW, so B1 now adds
       0.05 mW (not yet run)
   * - K4
     - After the register files, the clock tree (5.30 mW), the 2,507 flops
       that no gate stops (2.64 mW), the hold buffers (0.29 mW) and the long
       wires of the scattered response unit are the next causes.
     - minor
     - None in release 1.2. The power target was met by K2 alone, and each
       of these needs an RTL or tree change with a sign-off of its own
       (``runs/release_1_2.rst``).
     - the power report's unit and flop tables
     - REL14: tree 5.24 mW, ungated flops 2.65 mW, hold buffers 0.20 mW
       (2,384), response 0.53 mW
   * - K5
     - B1 on a new A0 placement missed setup through the same-source compare:
       the respin reserve holds 150 ps through ``hold_s`` and ``forward_s``
       in A0, but nothing bounds ``same_source_s``, whose A0 loads are only
       the ``u_axi_regs`` counters.
     - major
     - Fixed in the flow (``85b55e3``, ``0ee62e8``). The placement, tree and
       global-route repairs bound the compare's arrival at the input of
       ``same_source_s``'s buffer by ``forward_s``'s arrival plus its slack
       under the flow's reserve (``flow/respin_same_source.tcl``), since a
       150 ps reserve through ``same_source_s`` would not have caught REL14's
       case (compare 190 ps behind ``forward_s``, every path through it
       151.4 ps). ``scripts/check_reserve.tcl`` reads ``forward_s``'s slack
       less the compare's lateness against the reserve; its negative target
       sees it fail on the stitched database.
     - ``scripts/check_reserve.tcl`` on A0 and B1 (``check-reserve``,
       ``check-reserve-final``, ``check-b1-reserve``), B1's sign-off
     - REL14 B1: -37.4 ps at SS, SIGNOFF FAIL; REL15: compare 6.6 ps behind
       ``forward_s`` on A0, B1 +98.4 ps through ``hold_s``, SIGNOFF PASS
   * - K6
     - The resizer's gate cloning, like its pin swap, does not honour
       dont_touch: REL15's ECO setup repair cloned a gate onto
       ``u_scoreboard.forward_s`` and stopped with ODB-0373.
     - major
     - ``-skip_gate_cloning`` on the ECO's setup repairs (``516f2b6``). The
       placement, tree and global-route repairs still clone; none of them has
       met the case so far.
     - the ECO stage itself, which stops on the error
     - REL15 (stopped, then ran on from its stamps)
   * - K7
     - ``scripts/check_macro_floor.py`` took the sign-off's instance table to
       hold the ``[power]`` macro addition where it does not, and failed B1's
       second header macro at 1.995 mW, which the sign-off takes at 2.045 mW.
     - minor
     - The two cases swapped; the check passes on REL15's A0 and B1 folders,
       and its negative target still fails with a macro at 1.5 mW.
     - ``make check-macro-floor``, ``check-macro-floor-negative``
     - REL15 (failed in the make, passes after the fix by hand)
   * - K8
     - With the same-source bound, A0 keeps 146.6 ps through ``hold_s`` and
       148.3 ps through ``forward_s`` (REL14 155.4 and 180.6 ps); the routed
       database before the ECO had 104.7 and 135.1 ps.
     - major
     - Open. REL16's ECO reports show the first round's setup repair
       splitting a load on the ``hold_s`` path with a hold delay cell
       (``HB1xp67``, 83.5 ps once routed), which the ECO releases from
       dont_use for its hold repairs: the path fell from +1.2 ps to -45.5 ps
       in the flow's timing once routed, and the second round resized the
       cell and stopped at -4.0 ps. No fix tried yet. B1 on this A0 kept 98.4 ps.
     - ``check-reserve-final``
     - REL15, REL16: check-reserve-final FAIL (146.6 ps)
