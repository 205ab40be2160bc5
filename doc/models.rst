Flow-table models
=================

The flow table's compare-and-update rules, and the lookup pipeline that applies them, are checked
with two explicit-state Murphi models in ``model/murphi``. Rumur translates each model into a C
verifier, gcc compiles it with ``-O2 -mcx16``, and the verifier visits every reachable state.
``make model`` runs them. They are not part of CI.

Segment rules
-------------

``fmon_segment_rules.m`` keeps one set of the table as an array of ways, each with a valid bit, a
tag (the flow), an age and an expected sequence number. Segments arrive as messages, one at a time
and in any order. Each is looked up and classified as SYN, in order, behind, ahead or untracked by
the rules of the specification's flow-table section, and the decision forwards, copies or drops
it. Sweep messages free the expired ways, epoch steps advance the epoch, and a core reset starts a
clear in which every segment is untracked. The constant ``LATE_CHANGE`` selects the handling of a
segment behind the expected number. The base revision drops it, and the late change forwards it
without a copy. Every configuration is run with both values.

Sequence numbers are taken modulo 8, and a segment is behind when (seq - expected) mod 8 >= 4.
This keeps the shape of 32-bit serial arithmetic, where exactly half of the distances are behind,
at a size where every distance is searched. Ages are taken modulo 8 with the split at 4 in place of
256 and 128. The timeout is 2 epochs and the epoch may step at most twice between two sweeps of
the set, so a valid age is never more than 3 epochs old, one less than the split. A segment carries
a payload of 0 or 1 and any combination of SYN, FIN and RST.

The model runs in two configurations.

.. list-table::
   :header-rows: 1

   * - configuration
     - flows
     - ways
     - segments
     - core reset
   * - arbitrary segments
     - 3
     - 2
     - any flow, sequence number, payload and flags, at any time
     - yes
   * - connection
     - 1
     - 1
     - from one TCP sender through a lossy network to a receiving host
     - no

In the connection configuration the sender opens with a SYN at sequence number 0, may repeat the
SYN, sends one-byte segments within a window of 2, sends pure acknowledgements at its next number,
retransmits any unacknowledged segment, and closes with FIN or RST. Segments wait in a network of
two places, which reorders them and may lose them before the monitor. A forwarded segment may also
be lost between the monitor and the host. The host accepts only the segment at its next number and
acknowledges cumulatively. A segment leaves the network once it lies more than one window behind
the sender's acknowledged number. This stands for the maximum segment lifetime, which keeps an old
segment from being taken as new after the sequence numbers wrap. The connection has no core reset,
because a reset untracks every flow and would satisfy the liveness property on its own.

The model's handlers switch on their state, and a message that no case expects is an error. The
copy consumer is the handler whose error cases a wrong table would reach. Per flow it waits for a
SYN, and then accepts only a SYN or the segment that starts at its next number.

.. list-table:: Properties of the segment-rules model
   :header-rows: 1

   * - name
     - kind
     - meaning
   * - one way per flow
     - invariant
     - No two valid ways hold the same tag (ownership).
   * - table matches the sequential rules
     - invariant
     - A reference record per flow (tracked, expected number, age) is updated by the rules for the
       segments that the table accepted. A flow is tracked exactly when a valid way holds its tag,
       and that way holds the reference's expected number and age (data).
   * - ages within the serial window
     - invariant
     - Every valid age is less than half the age range behind the epoch, so the pairwise
       oldest-way compare is exact.
   * - lookup result differs from the sequential rules
     - assertion per segment
     - The table's result equals the reference's. The reference computes behind and before by
       enumerating distances, not with the table's subtraction.
   * - eviction and sweep assertions
     - assertion per segment or sweep
     - A SYN evicts only when its flow holds no way and every way is valid, and no tracked flow is
       strictly older than the evicted one. A sweep frees exactly the tracked flows whose age is at
       or before the expiry.
   * - behind segment not handled as the revision requires
     - assertion per segment
     - A behind segment is dropped in the base revision and forwarded without copy in the late
       change.
   * - copy out of sequence, copy before its flow's SYN
     - unexpected message
     - Copies of each flow form one stream in sequence order with no gap or repeat (order). After an
       eviction, expiry or reset the consumer waits for a SYN again.
   * - every connection completes
     - liveness
     - From every reachable state the sender can reach a state with nothing unacknowledged, or
       close (connection configuration only).
   * - deadlock
     - Rumur's default check
     - No reachable state has only rules that leave it unchanged.
   * - covers
     - reachability
     - Each result, a FIN or RST that frees a way, a SYN on a tracked flow, an eviction, a segment
       exactly half the range behind and a sweep that frees a way are all reached. With one flow
       and one way, the eviction and half-range covers hold trivially.

Lookup pipeline
---------------

``fmon_lookup_pipeline.m`` clocks one set of the table cycle by cycle through slot arbitration and
read address (cycle 5), read data, two-deep bypass and compare-and-update (cycle 6) and write-back
(cycle 7). Each SRAM way is one entry of ``memory``, since every slot addresses the same row. The
timing follows the specification's Flow table section (Ordering and bypass, Sweep, Table clear).

.. list-table:: State of the pipeline model
   :header-rows: 1

   * - variable
     - hardware
     - contents
   * - ``memory``
     - SRAM row of the set
     - one entry per way, undefined from the start of every clear until the clear writes the set
   * - ``compare_stage``
     - cycle-6 registers
     - operation (idle, lookup or sweep), untracked flag, the epoch of the slot, read data of every
       way
   * - ``write_back``
     - cycle-7 write-back register
     - write enable and entry per way, the write in flight
   * - ``edge_write``
     - bypass register
     - the write performed at the edge of the compare-stage operation's read
   * - ``epoch``
     - epoch register
     - current epoch
   * - ``sweep_pending``
     - pending sweep request
     - at most one
   * - ``clear_count``, ``clearing``
     - clear counter and flag
     - cycles since the clear started, and whether it still runs
   * - ``reference``
     - none
     - sequential reference table, updated in slot order

In each cycle the model runs the compare stage, lets the clear take the write port, arbitrates the
slot and then applies the clock edge. The compare stage takes each way from ``write_back`` if that
register writes the way, else from ``edge_write`` if that one does, else from the read data. A
lookup writes its new age, and a sweep forms its expiry, from the epoch of its slot. In each of
the clear's cycles the clear loads the write-back register in place of the compare stage's
result, with all ways freed when the cycle is this set's and no write otherwise, so a write-back
that meets the clear is dropped and the clear's own write passes through the bypass like any
other. At the edge, the read data of every way that the same edge writes is made undefined, and
Rumur stops with "read of undefined value" when the compare stage uses such data. A lookup's
segment fields are chosen when it reaches the compare stage, because no earlier stage of this
model looks at them, which keeps the branching per cycle small.

A lookup may be issued only when none was issued in the previous cycle, since a packet has at
least two beats. A lookup whose slot lies in the clear is untracked, and one in the first slot
after it is explored both tracked and untracked, since the specification leaves that outcome
free. A sweep takes the first slot without a lookup, and is ignored when that slot lies in the
clear. A sweep request may be raised whenever none is pending, which allows every spacing down to
one cycle as long as no request is still waiting. The top keeps four cycles. The epoch may step
once at any edge. A core reset may occur in any cycle and empties the pipeline. A 0-to-1 change of
the effective enable may also occur in any cycle and starts the clear with the pipeline running.
The disabled time before it is left out, so a lookup may still be in flight, which only widens
what is checked. Either start sets the position of this set within the clear. The model has one
set, two ways and three flows, sequence numbers and ages modulo 4 (split at 2), a timeout of 1
epoch, flags none, SYN, FIN or RST, and a payload of 0 or 1. A clear of 3 cycles stands for the
128 cycles of the real clear, and this set is written in any one of them.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - name
     - kind
     - meaning
   * - lookup result, eviction, written way and written entry differ from the reference
     - assertion per slot
     - Each lookup's result, eviction, written ways and written entries equal those of a
       sequential reference applied in slot order (data). The reference is indexed by way, so the
       hit way, the lowest invalid way and the oldest way with its tie rule are all checked. The
       reference is emptied in the clear's first cycle, after the slots issued before the clear.
   * - sweep freed a different set of ways
     - assertion per slot
     - A sweep frees exactly the ways that the reference frees.
   * - table equals the reference
     - invariant
     - After the clear, ``memory`` overlaid with the write in flight equals the reference.
   * - one way per flow
     - invariant
     - The same overlay never holds two valid ways of one flow (ownership).
   * - read of undefined value
     - Rumur run-time check
     - The design never uses data from a read that met a write of the same way at the same edge,
       nor contents that the clear has not yet written.
   * - sweep waited for more than one slot
     - assertion
     - A pending sweep is issued within one slot (no starvation).
   * - deadlock
     - Rumur's default check
     - No reachable state has only rules that leave it unchanged.
   * - covers
     - reachability
     - Both bypass registers are used, including for a read that met a write at its edge, and a
       lookup during the clear, tracked and untracked lookups in the first slot after it, a
       write-back dropped by the clear, an eviction, a SYN on a tracked flow, a freeing FIN or
       RST, behind, ahead, a freeing sweep, a sweep that waits one slot and a sweep ignored in the
       clear are all reached.

The clear counter advances in every cycle, so the end of the clear needs no liveness property. A
trial run with one took 152 s instead of about 55 s and passed.

Runs
----

The figures below come from one run of ``make model model-faults model-findings`` on 2026-12-25
with Rumur v2025.02.02-1 and gcc 12.4.0, with 4 verifier threads for the models and 1 for the
faults and findings. The machine has 15 cores and was shared with other jobs (load average 5 to
6). The whole run took 2 min 30 s of wall time.

.. list-table:: Model runs (``make model``)
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
   * - ``segment_rules``
     - arbitrary segments, base revision
     - 16,048
     - 6,201,856
     - 10 s
   * - ``segment_rules_late``
     - arbitrary segments, late change
     - 16,048
     - 6,201,856
     - 11 s
   * - ``segment_connection``
     - connection, base revision
     - 573,504
     - 4,270,216
     - 10 s
   * - ``segment_connection_late``
     - connection, late change
     - 573,504
     - 4,270,216
     - 10 s
   * - ``lookup_pipeline``
     - one set, two ways, three flows
     - 944,664
     - 23,453,612
     - 50 s

Both revisions give the same state counts because a behind segment changes no state of the table
in either. Every run ended with "No error found", every cover was hit, and the liveness
property of the connection configuration was proved.

Each model was also seen to fail. ``make model-faults`` builds a copy with one fault (a sed script
into ``build/model/faults``) and passes only if the verifier stops with the expected error.

.. list-table:: Seeded faults (``make model-faults``)
   :header-rows: 1

   * - run
     - fault
     - error reported
     - states
   * - ``segment_hit_ignored``
     - a SYN ignores the hit way
     - invariant "one way per flow" failed
     - 25
   * - ``segment_behind_boundary``
     - behind starts one past half the range
     - lookup result differs from the sequential rules
     - 25
   * - ``segment_sweep_round``
     - 3 epoch steps between sweeps, one beyond the bound
     - invariant "ages within the serial window" failed
     - 4,120
   * - ``pipeline_no_in_flight_bypass``
     - no bypass from the write in flight
     - sweep freed a different set of ways
     - 1,910
   * - ``pipeline_no_edge_bypass``
     - no bypass of the write at the read's edge
     - read of undefined value
     - 552
   * - ``pipeline_bypass_order``
     - the older bypass entry wins
     - lookup result differs from the reference
     - 3,972
   * - ``pipeline_clear_early``
     - the clear flag falls one cycle early
     - lookup result differs from the reference
     - 252
   * - ``pipeline_victim_ignores_validity``
     - a SYN miss takes the oldest way although a way is free
     - eviction differs from the reference
     - 473

With several threads a fault can stop on another of its errors first (the clear fault was once
reported as a read of undefined value), so the faults run on one thread.

``make model-findings`` reproduces the two rule gaps below. The duplicate-SYN run (late change,
epoch never steps) and the downstream-loss run (base revision, epoch never steps, no duplicate SYN,
sender stays open) must stop on a liveness violation, and the downstream-loss run with the late
change must pass. They explored 12,664, 5,523 and 5,523 states in about a second each. These runs
drop the covers, which the switched-off features leave unreachable.

What the models leave out
-------------------------

- Other sets. Operations on other sets appear only as idle slots, so the bypass's set compare is
  not checked.
- The tag width, the hash and false hits. A tag is the flow itself.
- The configuration enables, non-TCP packets, the checksum, the credit count and the event pulses.
  Every SYN or in-order result is copied, so a copy stream never has the gaps that
  ``event_no_credit`` marks.
- More than two ways. The rules for six to twelve ways differ only in the priority and oldest-way
  searches, which two ways already exercise.
- Two connections at once. The connection configuration with two flows exceeded 22 million states
  within five minutes, so it was cut to one flow and one way. Eviction, ties and two-way behaviour
  are covered by the arbitrary-segment configuration, where liveness has no meaning.
- A new connection on the same tuple in the connection configuration. The arbitrary-segment
  configuration sends any SYN at any time.
- The register rule in the pipeline model. Its epoch steps without regard to the sweeps, and its
  reference uses the same serial compare, so it checks equivalence with the reference and not
  the exactness of the oldest-way choice, which the segment model checks.
- Wider ranges in the pipeline model. A run with sequence numbers modulo 8 explored 5,619,928
  states in 444 s without error on the same day. It runs past five minutes, so ``make model``
  keeps the range of 4.
- Pin timing. The sweep request's registering at the pins, its spacing of four cycles and the
  latency of ``event_expired`` are abstracted to the pending flag and the one-slot wait. The
  epoch steps at most once per edge, as the epoch register does.
- Reset length and the disabled time. A core reset is one cycle that empties the pipeline, a
  re-enable starts the clear at once, and the SRAM row is undefined from either until the clear
  writes it.
- Fairness. Liveness means that completion can be reached, so a stall that some path escapes (for
  example through a sweep) passes. The findings runs switch the escape off to expose the stall.

What the models found
---------------------

Two counterexamples show gaps in the rules.

- Duplicate SYN. A repeated SYN of a tracked flow is treated as a SYN hit and re-allocates the
  way with the expected number of the SYN, so the flow's expected number moves back. In the
  ``findings/duplicate_syn`` trace the sender sends its SYN twice, the first copy and the data at
  sequence numbers 1, 2 and 3 are accepted (expected 4), and then the second SYN arrives and sets
  the expected number back to 1. Every later segment of the connection is ahead and dropped in
  both revisions. Nothing in order arrives to renew the age, so only the sweep ends the stall, up
  to the age timeout plus one sweep round later.
- Loss behind the monitor. A segment that the monitor accepted and forwarded, and that was then
  lost before the host, comes back as a retransmission behind the expected number. The base
  revision drops it every time. In the ``findings/downstream_loss`` trace the segment at sequence
  number 0 is lost behind the monitor (expected 1, host at 0), and no path completes the
  connection. With the late change the same configuration passes. The stall is worse than the
  trace shows, because every in-order segment renews the age, including a pure acknowledgement at
  the sender's next number and any new data. While the connection keeps sending them the sweep
  never frees the way, and the stall lasts until the sender's FIN or RST arrives in order, which
  frees the way.

The other counterexamples were errors of the model.

- "host acknowledged data that was never sent" (first connection run). A data segment stayed in
  the network while the sender's sequence numbers went once round the range, and the host took it
  as new data. The network now drops a segment that lies more than a window behind the sender's
  acknowledged number.
- No liveness violation with expiry switched off (the epoch never steps). A core reset untracks
  every flow and so releases every stalled connection. The connection configuration now has no
  core reset.
- "deadlock" with expiry switched off. After a completed connection only the sweep was
  enabled, and it changed nothing. A quiet end is not a deadlock, so the findings runs use Rumur's
  stuck check, which needs a state with no enabled rule.
- No liveness violation for the base revision with expiry and the duplicate SYN switched off.
  The sender's FIN is in order at the monitor, frees the way, and the retransmissions then pass
  untracked. This is correct, and is noted in the second gap above. The ``SENDER_CLOSES`` switch
  keeps the sender open in that findings run.

Rumur v2025.02.02 generated C that gcc rejects (an undeclared temporary) for an invariant that
called a record-valued function inside a quantifier. The invariant calls a boolean function
instead. The first arbitrary-segment version explored 221,824 states in 150 to 186 s, because the
copy consumer kept the next number of flows that had lost their way. The consumer now forgets it on
eviction, expiry and reset, which also makes its check stricter, and the run explores 16,048 states.

The pipeline model reported no counterexample while it was written, nor when it was brought to
the specification's clear and epoch timing. That rework first explored 5.9 million states in
380 s and then spent more than 500 s on its liveness property, because the epoch could step any
number of times between two cycles and a disabled period doubled every state. The epoch now steps
at most once per edge, the disabled period is left out, and the liveness property is dropped as
above. The pipeline model's checks are shown to work by the seeded faults.

Decisions about the rules
-------------------------

The pipeline model takes these rules from the specification's Flow table section and checks them:
SYN takes precedence over FIN and RST, a lookup writes the epoch of its slot and a sweep forms its
expiry in its slot, a pending sweep is served in the next slot without a lookup, a sweep whose
slot falls in the clear is ignored, lookups with a slot in S to S + 127 are untracked, the slot in
S + 128 is free and later slots see the cleared table, and the clear uses the write port and its
bypass and drops a write-back that meets it.

The models also needed the rules below, which the specification does not state yet. Each must be
added to it.

1. A SYN of a tracked flow re-allocates its way with the expected number of the SYN, whatever the
   way held. A delayed duplicate SYN therefore rewinds the flow, and its later segments are ahead
   until the sweep frees the way (the duplicate-SYN gap, bench case 1).
2. FIN and RST free the way only when in order. A FIN or RST behind or ahead is dropped like data
   and leaves the way.
3. Every in-order segment renews the age, a zero-length one included. In the base revision a
   flow whose retransmissions are behind therefore stays tracked, and stalled, while it sends
   anything in order (the gap of a loss behind the monitor, bench case 2).
4. A behind segment never changes the way, in either revision. With the late change it is
   forwarded without copy and still counted as behind, so a flow that only retransmits is freed by
   the sweep.
5. Eviction, expiry, a clear and a reset end a flow's copy stream without a FIN. The next copy of
   that flow is a SYN.
6. A way is freed when its age is at or before epoch - timeout, so it can be freed as soon as the
   epoch has stepped timeout times after its last renewal, which can be (timeout - 1) x 2^shift + 1
   cycles. A timeout of 0 frees every valid way at each sweep, including one allocated in the same
   epoch. The pipeline model also passed with a timeout of 0 (961,560 states) on the same day.
7. Let R be the most epoch steps between two sweeps of one set. Every valid age lies less than 128
   epochs behind the epoch exactly when timeout + R <= 128. At the model's scale (bound 4) the
   pairs (1, 3), (2, 2) and (3, 1) of timeout and R passed, and (2, 3) and (3, 2) failed "ages
   within the serial window" on the same day. The first of these is the fault
   ``segment_sweep_round``. Because a sweep may be served one cycle late, R is at most
   ceil(128 x I / 2^shift) + 1, and the specification's register rule leaves one epoch of margin.
8. The bypass works per way. The write in flight (the slot one cycle earlier) takes precedence
   over the write at the read's own edge (two cycles earlier), which takes precedence over the
   read data. A lookup writes at most one way, and a sweep writes only the ways that it frees. The
   reversed order fails (fault ``pipeline_bypass_order``).
9. When a clear starts without a reset, an operation whose slot came before the clear completes
   on the table as it was, with its result and events, and only its write-back is dropped.
10. An untracked lookup in the clear still reads the SRAM, and its data is never used.

Cases for the benches
---------------------

Each case uses one TCP flow (one tuple) on an enabled slice with copies enabled and credits
granted, after the clear has ended, unless it says otherwise. Sequence numbers are 32-bit, and
payload is in bytes.

1. Duplicate SYN rewinds a tracked flow (both revisions).

   a. A SYN at seq 1000 without payload gives ``event_syn`` and is forwarded and copied.
   b. seq 1001 with 100 bytes gives ``event_in_order`` and is forwarded and copied.
   c. A SYN at seq 1000 without payload gives ``event_syn`` without ``event_evict`` and is
      forwarded and copied.
   d. seq 1101 with 100 bytes gives ``event_ahead`` and is dropped.
   e. seq 1001 with 100 bytes gives ``event_in_order`` and is forwarded and copied a second time.
   f. seq 1101 with 100 bytes gives ``event_in_order`` and is forwarded and copied.

   The slice testbench holds this case at the end of its ``churn`` run.

2. Retransmission after a loss behind the monitor, with the age renewed by an acknowledgement.
   ``cfg_age_timeout`` is 2, and the epoch is given for each step.

   a. At epoch 10 a SYN at seq 5000 gives ``event_syn`` and is forwarded and copied.
   b. At epoch 10 seq 5001 with 100 bytes gives ``event_in_order`` and is forwarded and copied.
   c. At epoch 11 seq 5001 with 100 bytes gives ``event_behind``. The base revision drops it. The
      late change forwards it without copy, uses no credit and gives no ``event_no_credit``.
   d. At epoch 12 seq 5101 without payload gives ``event_in_order`` and is forwarded and copied.
   e. At epoch 12 a sweep of the flow's set gives ``event_expired`` = 0. Without step d it would
      free the way.
   f. At epoch 12 seq 5001 with 100 bytes gives ``event_behind`` and is handled as in step c.
   g. At epoch 14 a sweep of the flow's set gives ``event_expired`` = 1.
   h. seq 5001 with 100 bytes gives ``event_untracked`` and is forwarded without copy in both
      revisions.

   The slice testbench holds this case, for the base revision, at the end of its ``aging`` run.

3. Sweep between two lookups of one flow (both bypass registers and their order).
   ``cfg_age_timeout`` is 0, and the packets are two beats long and back to back.

   a. A SYN of flow A at seq 7000 has its lookup in slot t, and a sweep request for A's set is at
      the pins in cycle t - 1, so it is offered in slot t. The SYN gives ``event_syn`` and is
      forwarded and copied.
   b. The sweep takes slot t + 1 and gives ``event_expired`` = 1.
   c. seq 7001 of flow A has its lookup in slot t + 2. It gives ``event_untracked`` and is
      forwarded without copy.

   A design without the bypass from the write in flight frees nothing in step b. A design that
   prefers the older bypass entry finds A in step c.

   The slice testbench holds this case near the end of its ``churn`` run.

4. Lookups of one flow two cycles apart (the bypass of the write at the read's edge).

   a. A SYN of flow A at seq 9000 with its lookup in slot t gives ``event_syn``.
   b. seq 9001 of flow A with 10 bytes and its lookup in slot t + 2 gives ``event_in_order``.
   c. seq 9011 of flow A with 10 bytes and its lookup in slot t + 4 gives ``event_in_order``.

   The slice testbench holds this case as the last steps of its ``churn`` run.

5. The end of the clear after a core reset, with the link busy. S is the clear's first cycle.

   a. A SYN of flow A at seq 100 with its lookup in cycle S + 127 gives ``event_untracked`` and is
      forwarded without copy.
   b. seq 101 of flow A with 10 bytes and its lookup in cycle S + 129 gives ``event_untracked``,
      because step a allocated nothing.
   c. After a second core reset, a SYN of flow A at seq 100 with its lookup in cycle S + 129 gives
      ``event_syn``.
   d. seq 101 of flow A with its lookup in cycle S + 131 gives ``event_in_order``.

   A lookup in cycle S + 128 may give either outcome, and a bench that places one there must
   accept both.

   The slice testbench holds this case at the end of its ``clear`` run. There ``cfg_enable`` stays
   high through both resets, so S is the cycle R + 2 (R as in *Ailanthus-FMON interface*, Resets),
   in which the enable in force restarts the clear.

Running the models
------------------

``make model`` checks that ``rumur`` (Debian package ``rumur``) and gcc are present, installs
nothing, and fails with a message if either is missing. It writes each configuration as a copy of
its model into ``build/model`` (``NAME.m``, with the constants set by a sed script that must change
exactly one line per substitution), generates and compiles the verifier and runs it with a limit
of ``MODEL_TIME_LIMIT`` (300 s). A run passes only if the verifier exits 0 and reports "No error
found". A time-out, a crash or an uncovered cover fails it. ``MODEL_CFLAGS`` holds the compile
flags and ``MODEL_THREADS`` the verifier threads (4). ``build/model/summary.txt`` collects one line
per run, and ``NAME.log`` holds the verifier's output with any counterexample trace.
