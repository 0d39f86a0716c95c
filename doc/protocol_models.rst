Protocol models
===============

The ordering rules are the block's main job, so we check them with two small
Murphi models before and beside the RTL. Both are in ``model/murphi`` and are
checked with rumur. The message model looks at the protocol between the
accelerator side, the block and the transaction layer, one decision at a time.
The pipeline model looks at the same rules cycle by cycle, with the tables that
the RTL keeps and only the holds and bypasses that the specification states.
Both are kept at the smallest size at which requests still collide, and each
rule that the plan first stated wrongly stays in the pipeline model as a
constant, so that its counterexample can be run again.

Running the models
------------------

``make model`` calls ``model/murphi/run.sh``. For every configuration the script
copies the model into ``build/model``, sets its constants, generates the
verifier with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 -pthread``
and runs it under an 8 GB address-space limit and a 300 s time limit. A fixed
configuration must end with "No error found". A counterexample variant must
end with one of the errors named for it in the script. Anything else, a build
failure or the time limit included, fails the run. The limits can be changed with
``MODEL_THREADS``, ``MODEL_MEMORY_KB`` and ``MODEL_TIME_LIMIT``, and the
verifier's full trace is kept in ``build/model/NAME.log``.

Message model
-------------

``waxwing_messages.m`` has three requesters (tokens) that each carry one
request at a time. A request has an opcode (load, write or fence), a source, a
block and a dword mask. The engine is atomic: one rule accepts the head of the
request channel or re-enters the hold-queue head, decides its outcome at the
order point and updates the scoreboard, the slots, the destination queues, the
load FIFO, the hold queue, the fence bits and the counters. Other rules grant
the load FIFO head or a destination queue head to egress, pass egress
transfers and forward responses to their receivers, acknowledge one or two
writes in one word (two lanes, or one lane with a count of two) after any
delay, and reset the core.

A message that the receiving state does not expect is an error. The
transaction layer rejects an egress transfer of a request that was never
granted, and the engine rejects an acknowledgment that would take a counter
below zero while the transaction layer is reset with the core.

The checker keeps an age matrix of the requests that passed their order point.
The engine never reads it.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - slot has one owner, pending write owns a slot
     - invariant
     - every owned slot belongs to exactly one pending write, and every free
       slot to none
   * - one entry per block, entry points at the youngest pending write,
       pending write is tracked by an entry
     - invariant
     - the scoreboard holds one entry per block, naming the youngest pending
       write by the checker's age order
   * - counter counts unacknowledged writes
     - invariant
     - each source counter equals the writes that passed S and are not yet
       acknowledged
   * - grant needs no age order
     - invariant
     - no request that the arbiter can grant (the load FIFO head or a queue
       head) has an older conflicting request still waiting
   * - write overtook an older write to its destination, load overtook an
       older write to its block, write overtook an older load to its block
     - assertion at the egress port
     - ordering rules 1 and 2 of *Interface*
   * - forward returned other data than the youngest earlier covering write,
       load missed while a covering write was pending, load forwarded without
       a covering youngest write
     - assertion
     - ordering rule 3
   * - request passed its source's fence
     - assertion at the order point
     - a fence holds its own source until every earlier write of that source
       is acknowledged
   * - drains
     - liveness
     - from every reachable state, a state with every request retired and no
       fence bit set can be reached

The invariant "grant needs no age order" is the answer to the age matrix that
the requirements mention. If it holds, the arbiter may grant any candidate
without age information, so the design needs no matrix. It holds in every
configuration that keeps the hold of a write whose block is named by a load in
the load FIFO. With that hold removed, a load to block X that waits in the load
FIFO and a later write to X both become grantable, and the invariant fails in
four steps. That hold is therefore the one age relation that the design must
keep.

Pipeline model
--------------

``waxwing_pipeline.m`` fires one rule per ``clk`` cycle. The rule's parameters
are this cycle's port inputs: the request offered (or none), ``egr_ready``,
``rsp_ready`` and an acknowledgment of one write of one source. The body first
decides every stage from the state at the start of the cycle and then applies
the updates, in the order in which the plan resolves same-cycle conflicts.

The state holds the D and S stage registers, the slot states with the key,
source, entry number and link of each slot, the free list, the scoreboard
(valid, key, youngest slot and mask), one queue per destination (valid, head
and tail), the load FIFO, the hold queue, the fence bits and source counters,
the east buffer with its credits, the response buffer with its credits, the
round-robin pointer, the grant alternation bit and the read-port alternation
bit. Forward reads issue no earlier than two cycles after S, and egress reads
no earlier than the cycle after the grant. Reads return the data from before
the edge, and a slot that D takes is written at the end of that cycle.

The checker keeps the last write of every block (pending, slot and mask), the
order of pending writes for every destination, a guard for every fenced
source, and for every request the count of earlier requests of its source that
have not yet passed S. It checks at each cycle:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - write left ahead of an older write to its destination, write left
       that was never ordered
     - ordering rule 1, at the grant
   * - load went to the load FIFO while a write to its block was pending,
       write left ahead of an older load to its block
     - ordering rule 2
   * - covered load was not forwarded, forward from another write than the
       youngest, forward from a write that does not cover the load, forward
       with no pending write
     - ordering rule 3, at S
   * - slot rewritten before a forward read it
     - forward data, checked when D takes a slot that an unread forward still
       names
   * - request passed its source's fence, requests of one source passed S out
       of arrival order
     - fences and the hold queue
   * - egress transfer lost, forward lost, load lost, write buffer overflow
     - every full structure holds
   * - a fence never stalls another source
     - a fence that does not itself park never holds S while another source
       waits behind it
   * - writes are granted within the bound, egress reads are served within
       the bound
     - with a credit free, a waiting write is granted and a waiting egress
       read is served within two cycles
   * - one entry per block, slot has one owner
     - table consistency
   * - deadlock
     - rumur's stuttering check: no reachable state in which every input
       leaves the state unchanged

The model runs in two configurations, because one model with both the data
path and the fences at the sizes below ran past the five-minute limit.

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline, data
     - Pipeline, fence
   * - sources
     - 2
     - 1
     - 2 (fences from source 0)
   * - blocks (destinations)
     - 3 (2)
     - 2 (1)
     - 1 (1)
   * - dword masks
     - partial, full
     - partial, full
     - full
   * - scoreboard entries
     - 2
     - 1
     - 1
   * - write buffer slots
     - 3
     - 2
     - 2
   * - load FIFO
     - 2
     - 1
     - 1
   * - hold queue
     - 2
     - 2
     - 2
   * - east buffer, response buffer
     - 2, 1
     - 2, 2
     - 2, 2
   * - counter maximum
     - 2
     - 2
     - 1
   * - requests in flight
     - 3
     - bounded by the tables
     - bounded by the tables

Results
-------

The figures below come from one run of ``sh model/murphi/run.sh`` with 4
threads, which took 14 minutes of wall-clock time. Times are wall-clock
seconds of each verifier alone. A passing run explores the same states every
time, give or take the small spread of rumur's heuristic symmetry reduction.
A failing run stops at the first error that one of the threads meets, so its
state count, and for some variants its error, change from run to run. The
script therefore accepts any of the errors listed for a variant.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and setting
     - Result
     - States
     - Time (s)
   * - messages
     - message model
     - pass
     - 2,251,879
     - 121
   * - messages_reset
     - with core resets, transaction layer reset with the core
     - pass
     - 2,251,879
     - 129
   * - messages_b1
     - B1 forward rule (same source only)
     - pass
     - 2,196,859
     - 122
   * - messages_late_ack
     - core reset without resetting the transaction layer
     - request passed its source's fence
     - 929,491
     - 13
   * - messages_no_key
     - no hold of a write against a load in the load FIFO
     - grant needs no age order
     - 1,416
     - 0
   * - pipeline_data
     - pipeline, data configuration
     - pass
     - 557,305
     - 61
   * - pipeline_grant_wins
     - grant release wins over the S update of an entry
     - load went to the load FIFO while a write to its block was pending
     - 7,358
     - 0
   * - pipeline_queue_drop
     - a grant that empties a queue drops the same-cycle append
     - deadlock
     - 25,518
     - 0
   * - pipeline_early_return
     - entry released a cycle after the grant, slot returned at the read
     - forward with no pending write
     - 790
     - 0
   * - pipeline_rule_five
     - slot returned two cycles after its egress read
     - slot rewritten before a forward read it
     - 475,283
     - 47
   * - pipeline_no_holds
     - no credit or full-buffer holds
     - write buffer overflow (egress transfer lost in other runs)
     - 1,255
     - 0
   * - pipeline_load_first
     - loads and forwards always first, load FIFO of 2
     - writes are granted within the bound
     - 185,698
     - 6
   * - pipeline_fence
     - pipeline, fence configuration
     - pass
     - 1,166,592
     - 112
   * - pipeline_fence_deep
     - fence configuration, one source, hold queue of 3
     - pass
     - 231,777
     - 9
   * - pipeline_fence_in_s
     - fence waits in S until its source is clear
     - a fence never stalls another source
     - 662
     - 0
   * - pipeline_full_hold
     - full hold queue holds S, no exchange
     - deadlock
     - 70,870
     - 1
   * - pipeline_reentry_exempt
     - no bypass for a fence in S, re-entered requests never parked
     - request passed its source's fence
     - 594,232
     - 30
   * - pipeline_reentry_park
     - no bypass, re-entered requests parked again on a fence bit, one
       source, hold queue of 3
     - requests of one source passed S out of arrival order
     - 73,706
     - 2
   * - pipeline_any_fence
     - any fence in S blocks the head, even one that must park
     - deadlock
     - 79,736
     - 1

What the models found
---------------------

Every first version of a rule fails as the design review describes (A1, A2,
A4, B2, B3, R1 to R3), and every fixed rule passes at the sizes above. The
early entry release of A2 fails first on the outcome (a load is forwarded from
a write that was already granted), a step before the stale data. The
strict load priority of B3 cannot starve writes with a one-entry load FIFO,
because a load in S holds while the FIFO is full at the start of the cycle, so
its counterexample is run with two entries.

The fence-in-S rule, as first fixed for R3, deadlocks together with the
full-queue exchange of R2. A fence that must itself be parked stays in S while
the hold queue is full. When its source clears, the head is still not clear,
because a fence of its source is in S, so the exchange never happens. The rule
is narrowed: only a fence that passes S in this cycle makes the head of its
source not clear.

In the message model, a core reset without a reset of the transaction layer
lets a late acknowledgment of a write sent before the reset count down a write
sent after it. A fence then releases its source while that write is still
unacknowledged, and ``UNDERFLOW`` is set only when the last acknowledgment
arrives, after the fence has released. The integration rule that resets the
transaction layer with the core is therefore needed for fences, not only for
the counters.

Rules for the specification
---------------------------

Writing the models needed these decisions. Each is a rule that the
specification must state and the RTL must follow.

#. A write is pending until the end of its grant cycle. A load that passes S
   in the grant cycle of its youngest covering write is forwarded from it.
#. A scoreboard entry is released in the grant cycle of its youngest write,
   through the entry-number array, unless this cycle's S update names the
   same entry. A queue that a grant empties in the cycle of an append holds
   the appended slot as head and tail.
#. A slot returns to the free list at the end of the first cycle, no earlier
   than the cycle after its egress read, in which no forward that named it is
   still waiting for its read.
#. A fence sets its source's fence bit only if the source counter, after this
   cycle's increments and acknowledgments, is not zero. Otherwise it retires
   with no effect. A fence bit clears in the cycle in which the counter
   reaches zero.
#. The hold-queue head is clear when its source's fence bit is 0 and no fence
   of its source passes S in this cycle. A fence in S that must itself be
   parked does not block the head.
#. When the hold queue is full, its head is clear and the request in S must
   be parked, the two are exchanged in one cycle. The head enters S and the
   request in S takes the tail.
#. A request that has left the hold queue is never parked again. It may be
   held in S for any other reason.
#. A write whose block is named by any entry of the load FIFO at the start of
   the cycle holds in S, even if that load is granted in the same cycle. This
   hold is the only age relation the design keeps.
#. A load in S holds while the load FIFO is full at the start of the cycle. A
   grant uses a credit of the east buffer counted at the start of the cycle,
   and a forward a response credit counted the same way.
#. When loads and writes both wait, the grant goes to the kind that did not
   take the previous grant. When a forward read and an egress read both wait,
   the read port goes to the kind that did not take the previous read.
#. In B1, a load whose youngest covering write has another source tag holds
   in S until that write is granted. The message model checks this reading of
   "until that write leaves the buffer".
#. The transaction layer must be reset with the core, or a fence can release
   early after a core reset.

What the models leave out
-------------------------

Neither model has the window matcher, classes, the AXI4-Lite registers, the
reserved opcode or acknowledgment status. Classes change no ordering rule, so
every request is treated alike. The pipeline model has no ingress skid, so its
D stage takes the request in the cycle after it is offered, and it has no core
reset and no B1 rule, which the message model covers. Its queue table has one
row per destination instead of rows allocated with the scoreboard. Its
acknowledgments count one write per cycle, and the coalesced and two-lane
acknowledgments are in the message model only.

The pipeline model has no liveness property. Rumur's liveness pass over the
data configuration had not finished after five minutes, so deadlock is checked
as a stuck state, together with the bounded waits for grants and egress reads
and the order checks, which catch a write that is lost from its queue as soon
as a later write to that destination leaves. A livelock in which requests
circle through the hold queue without passing S is not caught by the pipeline
model. The message model's liveness property is checked without core resets,
because a reset makes every state drain trivially.

The sizes are far below the design's (32 entries, 128 slots, a load FIFO of 4,
a hold queue of 8, an east buffer of 4). The data configuration has one
destination, so round robin between destinations is not exercised, and one
scoreboard entry. The fence configuration has one block and full masks only,
and only source 0 fences. The out-of-order case of re-parked requests needs a
hold queue of 3, and the fixed rules were run at that depth with one source
only. The starvation bound for writes is checked by the fixed data
configuration with a one-entry load FIFO, at which even strict load priority
cannot starve writes, so the alternation itself is checked only through its
counterexample.
