==================================
Ailanthus-FMON formal verification
==================================

A counter is 40 bits wide and is read in two AHB accesses. The COUNTER_LO read takes a snapshot of the
whole counter in the core domain, and a COUNTER_HI read of the same counter that follows is served from
that snapshot, so a carry between the two reads cannot tear the value (*Ailanthus-FMON specification*,
section "Register access", and *Ailanthus-FMON interface*, section "Register map"). A carry into bit 32 needs
2^32 events, which no simulation reaches, so the rule is proved on the RTL with SymbiYosys. This covers
item R8 of *Ailanthus-FMON design review* for the snapshot path.

Proofs
======

The rule is proved in two parts that meet at the snapshot register ``snapshot_q`` of
``fmon_snapshot_cdc``. Each part has a wrapper in ``tests/formal`` that instantiates the RTL modules
unchanged and wires them as ``fmon_top`` does. Both parts run with the two clocks free (``multiclock on``),
so every order of ``clk`` and ``hclk`` edges is covered.

.. list-table:: Proof tasks of ``tests/formal/fmon_snapshot.sby``
   :header-rows: 1
   :widths: 14 20 30 36

   * - task
     - wrapper
     - RTL modules
     - result
   * - ``capture``
     - ``fmon_capture_formal``
     - ``fmon_counters``, ``fmon_snapshot_cdc``, ``fmon_sync``
     - every load of the snapshot register for a counter holds that counter's 40-bit value in the capture
       cycle, with bits 63 to 40 zero
   * - ``readout``
     - ``fmon_readout_formal``
     - ``fmon_ahb_slave``, ``fmon_snapshot_cdc``, ``fmon_sync``
     - a COUNTER_LO read returns the low word of one snapshot taken for it, and a COUNTER_HI read of the
       same counter that follows returns bits 39 to 32 of that snapshot, with no new snapshot in between

The counter under proof is any one counter of any slice. The wrapper inputs ``chosen_slice`` and
``chosen_counter`` are free in the first state and held from then on. The value of the counter in a cycle
is the wrapper's reference count. It starts at any value, adds every pulse at the inputs of
``fmon_counters`` (``event_pulse``, or the value of ``event_expired`` for counter 12) two cycles later,
because the event register and the ring update take one cycle each, and is 0 after a core reset. The
capture cycle is the cycle in which the read registers of ``fmon_counters`` sample the ring, which is the
cycle with ``stage_q[1]`` set in the crossing. The snapshot register loads two edges later.

.. list-table:: Properties
   :header-rows: 1
   :widths: 14 86

   * - task
     - assertion
   * - ``capture``
     - From each load of the snapshot register for the chosen counter until the next load, ``snapshot_q``
       equals {24'd0, value of the counter in the capture cycle}.
   * - ``readout``
     - Every snapshot request is made while the channel is idle.
   * - ``readout``
     - A COUNTER_LO read of the chosen counter that ends with OKAY made a request in its data phase, exactly
       one capture followed it, that capture was of the chosen counter, and ``hrdata`` is bits 31 to 0 of
       ``snapshot_q``.
   * - ``readout``
     - A COUNTER_HI read of the chosen counter is paired when the last read that took a snapshot was of the
       same counter and ended with OKAY, with no fabric reset and no core reset seen by the fabric since. A
       paired read makes no request, sees no capture after the read it pairs with, and returns bits 39 to
       32 of the value that read saw.
   * - ``readout``
     - Any other COUNTER_HI read of the chosen counter that ends with OKAY takes a fresh snapshot, checked
       as for COUNTER_LO.

The capture proof assumes that requests come only while the channel is idle, which the readout proof
asserts. The readout proof takes the counter values as free inputs and ties every read to one load of the
snapshot register, which the capture proof ties to the counter value. Together they show that a COUNTER_LO
read followed by a COUNTER_HI read of the same counter returns {HI[7:0], LO} equal to the value of that
counter in one cycle, whatever events arrive between and after the reads. A single model with both parts
did not finish within ten minutes, so the two parts are composed by this argument.

Environment
===========

.. list-table:: Inputs of the wrappers
   :header-rows: 1
   :widths: 28 72

   * - input
     - constraint
   * - ``clk``, ``hclk``
     - free, any order of edges
   * - counter start value
     - any 40-bit value, with the ring head, ring entries and pending counts in the bounds the invariants give
   * - ``event_pulse``, ``event_expired``
     - free in every cycle
   * - core reset
     - a ``clk`` register standing for the output of the ``rst_n`` synchronizer, asserted at any time. In
       ``capture`` it stays asserted for at least 16 cycles. In ``readout`` any length is allowed. The fabric
       sees it through ``fmon_sync`` as in the top.
   * - ``hresetn``
     - held high, and the first state is out of the fabric reset
   * - AHB master (``readout``)
     - any sequence of transfers, addresses, sizes and directions. ``hready`` equals ``hreadyout`` during a
       data phase of this slave and is free otherwise.
   * - other counter lanes, timestamp
     - free. In ``capture`` one ``fmon_counters`` instance sits in the lane of the chosen slice. In
       ``readout`` every lane is free.
   * - snapshot request (``capture``)
     - free, only while ``idle`` is high, with any index

Method
======

Both proofs are k-induction by ``smtbmc`` with z3 at depth 2. The first state is any state that satisfies
the invariants written in each wrapper, and the invariants are proved as assertions together with the
properties. That first state includes every counter value and, with suitable values of the wrapper's own
registers, the state that both resets leave with no snapshot in flight (by inspection, not checked by a
run). With depth 2 the base case checks one step from such a state, so a broken property
shows as a trace and not only as a failed induction step.

The invariants state the ring position of the chosen counter, its pending count (at most 13 minus the
position, or 15 times that for the expired counter), the clearing of the ring during a core reset, one
request in flight at a time, the read pipeline of ``fmon_counters``, the agreement of the bus with the
slave's data phase, and the slave's record of the last counter snapshot. One request in flight is stated
as the ring of ``request_q``, its two synchronizer stages, ``seen_q``, ``acknowledge_q`` and the two
acknowledge synchronizer stages changing value at most once along the ring. The wrappers read these
signals, the ring and the capture moment by hierarchical names. Only the formal wrappers do so.

``fmon_counters`` reads ``pending_q`` with a 4-bit index that can exceed the array (values 12 to 15, which
the RTL masks), which gives x bits. The script maps memories and turns every x bit into a free input
(``memory_map``, ``setundef -anyseq``), which can only widen the behaviour.

Two cover tasks show that the assumptions leave the cases of interest open. They start with no snapshot in
flight (wrapper parameter ``START_IDLE``), run both clocks on one step (``multiclock off``) to stay short,
and must reach every cover statement.

.. list-table:: Cover tasks
   :header-rows: 1
   :widths: 18 62 20

   * - task
     - cover
     - reached in step
   * - ``capture_cover``
     - a snapshot register load of the chosen counter in the cycle in which it carries into bit 32
     - 6
   * - ``readout_cover``
     - a COUNTER_LO read of the chosen counter, then a COUNTER_HI read paired with it
     - 11 and 12

Running
=======

``make formal`` runs the four tasks into ``build/formal``, two at a time, and fails unless every task ends
in PASS. A missing status, an error or an undecided induction counts as a failure. ``make formal-fault``
copies the RTL into ``build/formal/fault``, places each fault with a sed script from ``tests/formal``, runs
the proof task that covers the changed module, and fails unless that task fails with a trace.

.. list-table:: Run of ``make formal`` on the shared 15-core machine at a load of about 7
   :header-rows: 1
   :widths: 22 18 60

   * - task
     - result
     - elapsed
   * - ``capture``
     - PASS
     - 40 s
   * - ``readout``
     - PASS
     - 2 s
   * - ``capture_cover``
     - PASS
     - 3 s
   * - ``readout_cover``
     - PASS
     - 35 s, most of it waiting for a job slot
   * - whole target
     -
     - 41 s

.. list-table:: Run of ``make formal-fault`` (9 s)
   :header-rows: 1
   :widths: 10 38 12 10 30

   * - fault
     - change
     - task
     - result
     - failing assertion
   * - tear
     - ``record_hit`` tied to 0 in ``fmon_ahb_slave``, so every COUNTER_HI takes a fresh snapshot of the live
       counter (``fault_tear.sed``)
     - ``readout``
     - FAIL
     - no snapshot request during a paired COUNTER_HI
   * - carry
     - the pending count is added to bits 31 to 0 only in ``fmon_snapshot_cdc``, so its carry into bit 32 is
       lost (``fault_carry.sed``)
     - ``capture``
     - FAIL
     - the capture property, which the invariants restate. In the trace the ring entry 0x7F_FFFF_FFC0 with
       a pending count of 0x40 is captured as 0x7F_0000_0000 instead of 0x80_0000_0000.

Limits
======

The following is not covered by these proofs.

* A fabric reset after the first state. A fabric reset that interrupts a snapshot read sets ``request_q``
  to 0 while the core may still answer the interrupted request. By reasoning, that answer could be taken
  for the answer to the first request after the reset if it reached the fabric late. With ``hresetn``
  low for its minimum of 4 ``hclk`` cycles, at 900 MHz and 400 MHz the answer reaches the fabric's
  acknowledge synchronizer 0.56 ns before the edge that decides the first possible new request, less
  than a quarter of an ``hclk`` period, and a ``clk`` slower than 831 MHz with ``hclk`` at 400 MHz would
  remove that margin (*Ailanthus-FMON specification*, Minimum reset lengths). This case is not proved.
* The release of the two resets at power-up. The proofs start from a state with no snapshot in flight.
* The values of timestamp snapshots. TIMESTAMP_LO and TIMESTAMP_HI reads enter the readout proof only as
  reads that end a pair.
* The event path from the slice pins through ``fmon_slice_link``. The reference count starts at the inputs
  of ``fmon_counters``. Only one instance of it is in the model, which holds for all eight because they are
  identical and share ``read_select``.
* The ``rst_n`` synchronizer, which is replaced by a register with a minimum length of 16 cycles, and
  metastability, because synchronizer flops are ideal in the model.
* Error responses, the bound of 16 ``hclk`` cycles on every access, the other registers and the
  configuration crossing.
