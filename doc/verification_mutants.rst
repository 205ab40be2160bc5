===============================
Ailanthus-FMON mutant survivors
===============================

The mutant check of the sign-off command draws 30 mutants over all modules of a level and 20 more in its
control logic, and runs the testbench of that level on each. A mutant is caught when a run fails or hangs.
The draw before the changes below left five survivors at ``fmon_top`` (26 of 30 and 19 of 20 caught) and two
at ``fmon_slice`` (28 of 30 and 20 of 20). Each survivor was read in the RTL and in the mutated netlist that
the check writes (``mutants/mutated.v``). One is now caught by a new step of the top testbench. For the
others the reason why no test at the ports can catch them is given below. Neither the RTL nor the draw was
changed. Mutant numbers are those of ``mutants/mutants.csv``, and ``mutants/runs/N.log.cmd`` repeats the
run of mutant N.

.. list-table:: Survivors and outcome
   :header-rows: 1
   :widths: 8 8 44 40

   * - level
     - mutant
     - change
     - outcome
   * - top
     - 3
     - In ``u_slice0.u_flow_table.u_oldest`` the low-bit compare of way 3 against way 7 sees bit 2 of the age of way 3
       as 1.
     - caught by the ``sweep`` run (new step ``victim_phase``)
   * - top
     - 10
     - ``u_snapshot_cdc.stage_q[0]`` is read inverted.
     - survives. It changes only what the interface leaves free.
   * - top
     - 22
     - ``core_run`` is stuck at 1 in ``~core_run``. The net, named after ``u_config_cdc.core_reset``, drives
       only the ring-head reset of the counters.
     - equivalent under the minimum core reset length
   * - top
     - 26
     - The sequence compare of the write in flight is dropped from ``way_behind`` in ``u_slice0``.
     - equivalent
   * - top
     - 107 (control)
     - ``counter_high_q`` of the slave loads when ``load_snapshot`` is low.
     - survives. It needs a counter or the timestamp above 2^32.
   * - slice
     - 9
     - One constant bit of a CRC row is inverted, which inverts one tag bit for every key.
     - equivalent
   * - slice
     - 13
     - ``ren_in`` of the SRAM of way 5 is stuck at 1.
     - equivalent

.. list-table:: Mutant figures after the changes
   :header-rows: 1
   :widths: 30 35 17 18

   * - level
     - run
     - all
     - control
   * - ``fmon_top``
     - ``signoff run signoff/fmon_top.toml --only mutants -j 4 --out build/signoff/surv_top_mut`` (8 min 29 s)
     - 27 of 30 (90 %), one more proved equivalent
     - 19 of 20 (95 %)
   * - ``fmon_slice``
     - ``signoff run signoff/fmon_slice.toml --only mutants -j 4 --out build/signoff/surv_slice_mut`` (58 s)
     - 28 of 30 (93.3 %), one more proved equivalent
     - 20 of 20 (100 %)

Both bars (85 % of all and 70 % of control mutants) are met at both levels. The ``design`` and ``bench`` checks of both levels
pass with the new step (``--out build/signoff/surv_top_bench`` and ``build/signoff/surv_slice_bench``).

Oldest way against a close age (top, mutant 3)
==============================================

``fmon_flow_oldest`` orders every pair of ways with one magnitude compare of the low seven age bits and the
XOR of the top bits. The mutant forces bit 2 of the age of way 3 to 1 in the compare of way 3 with way 7
only. With bit 2 of that age clear, the compare is wrong when the age of way 7 is 1 to 4 epochs later in
the same half of the 8-bit range, and the two ways then swap places in the order. A SYN into a full set
whose oldest way is way 3 evicts way 7 instead. The random refreshes of ``oldest_phase`` seldom leave ages
that close.

The new step ``victim_phase`` of the ``sweep`` run sets EPOCH_SHIFT to 5 (32 cycles per epoch),
SWEEP_INTERVAL to 4 and AGE_TIMEOUT to 110, and re-enables the slices so that the tables start empty. On
every slice it opens eight flows of one set with SYN segments, renews way 3 with an in-order segment in an
epoch whose bit 2 is clear, and renews the other seven ways in the next epoch that the testbench can name
exactly. The testbench fails itself if that epoch is more than 4 after the first. A SYN of a ninth flow of
the set must then evict way 3, and an in-order segment of every flow follows. The reference model expects
flow 3 to pass untracked and flow 7 to be copied. The mutant copies flow 3 and drops the copy of flow 7.

.. list-table:: Mutant 3 in the ``sweep`` run
   :header-rows: 1
   :widths: 40 60

   * - testbench
     - result
   * - before the new step (previous draw)
     - every run passes, survivor
   * - with ``victim_phase`` (``build/signoff/surv_top_mut``)
     - caught, 6 errors, first ``slice 0: packet 421 ... egress 1 client 1, expected [absent 0 forward 1
       copy 0]`` at cycle 14059

The step was also run with the mutant at Verilator seeds 1 to 4, and each run fails (6, 6, 12 and 6
errors), while the runs without the mutant pass. The self-check on the epoch distance fails as intended when
its bound is set to 0 (``bench: the other ways are renewed in epoch 435, 1 after way 3``). The step adds
about 540 ``clk`` cycles to the ``sweep`` run.

Snapshot stage read inverted (top, mutant 10)
=============================================

In ``fmon_snapshot_cdc`` the stage register moves a request from ``stage_q[0]`` to ``stage_q[2]``, and
``stage_q[2]`` loads the snapshot register and returns the acknowledge. With ``stage_q[0]`` read inverted,
``stage_q[2]`` is high in every cycle except the third after a request. The core side then acknowledges
two ``clk`` cycles earlier and reloads the snapshot register in every cycle but one. The loads in the
three ``clk`` cycles after the acknowledge (3.3 ns) hold the counter of the previous selection. The fabric
samples the snapshot at the third ``hclk`` edge after the acknowledge toggles at the earliest, 5 ns later,
so it always takes the addressed counter or timestamp of one ``clk`` cycle between the address phase and the
response.

The outputs differ from the design in two ways only. A snapshot read can complete one ``hclk`` cycle
earlier, and the value is taken a few cycles later within the same window. *Ailanthus-FMON interface*
leaves both free (section "Register access", wait states "about 8", and section "Register map", a snapshot
of one ``clk`` cycle between the address phase and the response). The mutant is therefore not equivalent,
but no test by the interface can catch it. What it breaks is the rule that the snapshot is held stable once
acknowledged (*Ailanthus-FMON specification*, section "Crossings"), which a zero-delay simulation cannot
show. The capture proof of *Ailanthus-FMON formal verification*, run on a copy of the RTL with the change in
place, fails at its first step on the invariant that ties the stage register to the handshake. That is a
failed induction start, not a trace of an output difference. The mutant stays a survivor.

Core reset of the ring head (top, mutant 22)
============================================

The change is reported at ``rtl/fmon_top.sv:212`` (``core_reset = ~core_run``) in the logic of
``u_config_cdc.core_reset``. In the netlist that the check simulates, the registers of ``fmon_config_cdc``
select on ``core_run`` itself, and the inverted net named after ``u_config_cdc.core_reset`` drives only the
reset term of ``head_next`` in the eight ``fmon_counters`` blocks. The mutant therefore leaves the ring head
of every counter block running through a core reset. The configuration crossing is reset as in the design.

This changes no output under the interface's reset rule. ``rst_n`` is low for at least 16 ``clk`` cycles,
so the synchronized core reset lasts at least 15. In that time every ring entry is written with 0 (13
cycles) and every pending count is cleared, whatever the head. A head that starts above 12 at power-up
reaches 0 within three cycles. After the reset each counter block is the design's block with its ring
entries relabelled, because the read position is formed from the head (``read_select - head_next``
modulo 13) and every counter keeps its own entry. A core reset shorter than 13 cycles would show the
mutant, which is why the sign-off proof (any input sequence from a start of zeros) could not replace it.
Its proof log is empty, as the prover stopped at its CPU limit.

The fault that the label suggests, a configuration crossing whose core side ignores the core reset, is
caught already. A copy of ``fmon_config_cdc.sv`` without its reset branch, built into the testbench in place
of the RTL file, fails the ``core_reset`` run with 48 errors (SYN segments copied right after the first
table clear, where the model expects them untracked). No step was added for mutant 22.

Sequence compare of the write in flight (top, mutant 26)
========================================================

The flow table compares each lookup with the stored ways and with two writes in flight, the write-back of
the slot one cycle earlier (``write_data_q``, "latest") and that of the slot two cycles earlier
(``prior_data_q``). The mutant drops the "behind" result of the latest write from ``way_behind``.

That result is used only through ``way_late = way_hit & ~way_equal & way_behind``, so it matters only when
the latest write holds a valid entry that hits. A lookup writes a valid entry, but two lookup slots are
never adjacent. Every frame that can be TCP has at least two beats (14 + 20 + 20 = 54 bytes), a frame that
ends on its first beat is marked truncated by the parser (``s2_truncated``) and gets no lookup, and each
lookup has its slot in cycle 5 of its packet. The slot one cycle before a lookup is therefore a sweep, a
clear or no slot, and each of them writes an entry with the valid bit 0. The latest entry then never hits
at a lookup, and no output can change. The comment at ``bypass_age`` in ``fmon_flow_table.sv`` relies on the
same spacing. The sign-off proof would need this property of the parser, several stages upstream, and its
log is empty (stopped at the CPU limit).

Counter high word record (top, mutant 107)
==========================================

With the condition inverted, ``counter_high_q`` takes ``snapshot_data[39:32]`` in every cycle without
``load_snapshot`` while the captured address is not a timestamp register, and keeps its value in the load
cycle. A COUNTER_HI read served from the record returns ``counter_high_q``. When no other snapshot has been
taken since the paired COUNTER_LO, the snapshot register still holds that counter's snapshot and the record
is the same. After a timestamp snapshot and a later access to a register that is not a timestamp register,
the record holds bits 39 to 32 of the timestamp.

The values differ only when bits 39 to 32 of a counter or of the timestamp are not 0. A counter reaches that
after 2^32 events, and the timestamp after 2^32 ``clk`` cycles from the core reset (4.8 s at 900 MHz). A run
of the top testbench lasts at most about 21 us, so no run can reach it, which is the case of long counters
that the bar allows for. The readout proof of *Ailanthus-FMON formal verification*, run on a copy of the RTL
with the change in place, fails at its first step on an invariant of the slave's record, again a failed
induction start and not a trace. The mutant stays a survivor.

Tag bit inverted for every key (slice, mutant 9)
================================================

Bit 278 of the CRC row of this CRC bit is 0, so the term ``key[278] & ROW[278]`` is a constant 0. The mutant
makes it 1, which inverts that CRC bit for every key. In the netlist it is bit 18 of ``lookup_tag`` (CRC bit
25). The tag is used only in the equality compare with stored tags and in the write data, and every stored
tag comes from that write data, since clear and sweep writes carry the valid bit 0. Inverting one bit of
every tag keeps every equality, so hits, misses and aliasing are as in the design and no output changes.
The sign-off proof cuts out the SRAM instances, so stored tags are free inputs to it. It found no difference
in 7 frames and stopped at its frame limit.

SRAM read enable stuck at 1 (slice, mutant 13)
==============================================

The SRAM of way 5 reads at every edge instead of only in a slot. Its data are used only in the compare
cycle, which follows a slot (``slot_lookup_q`` or ``slot_sweep_q``), and every result, victim choice and
write-back is gated by those two. ``read_enable`` is high at exactly the slot edges in the design, so in
every compare cycle both read the same address at the same edge, with the same write in flight, and the
data are the same, including the unknown value of a read that meets a write of its own address. The other
reads reach no output. The sign-off proof found the networks different in frame 0. The only change is at
the macro pin ``ren_in``, which the proof sees as an output because the instance is cut out. The check did
not set the mutant aside as a read that no output uses.

Not checked
===========

The top mutant runs use the check's single seed, and the new step was repeated at four seeds only by a
local build of the mutated netlist. Mutants 10 and 107 remain survivors that the testbench cannot catch
within the interface. The reasons given for mutants 22, 26, 9 and 13 are arguments from the RTL and the
netlist, not proofs by a tool. Gate-level runs of the changed testbench were not made.
