Mutants: the three survivors of the bench
=========================================

The draw recorded in the bench's fill-in record left three survivors. We
traced each through the RTL to every output port and found no sequence of
inputs that the bench may play which shows it, so none of them got a new
phase or new case data. Each was given to a sequential equivalence run
instead. The bench, the cases and the RTL are unchanged.

Survivors
---------

- ``chest_clock_gate.sv:9``, the test enable of lane 3's delay-register gate
  stuck at 1. The gate then opens in every cycle, and lane 3 writes
  ``delay[seed_tap_index]`` from its channel's seeding outputs, which change
  only while the seeding unit issues taps. In the eight cycles of lane 2's
  taps lane 3 takes lane 2's delays, then its own eight taps follow at once
  and rewrite all eight entries. The delays are read by the regressor at a
  launch and by the snapshot at a take, and the scheduler allows neither
  before seeding has finished. A core reset during lane 2's taps leaves lane
  3 wrong, but after a reset no symbol runs before the next seeding.
- ``chest_column.sv:395``, ``multiplied_tap`` of lane 1 never reset, and
  ``chest_lane_sequencer.sv:298``, ``read_valid`` of lane 0 never reset. With
  ``test_mode`` at 0 the reset synchronizer holds the reset for at least one
  clock edge, and the flop then loads its cleared source. Only a reset that
  ends before the next edge (``test_mode`` at 1) keeps the stale 1. The stale
  bit can update a tap, a covariance word, ``maxm`` or the saturation mark,
  but seeding clears the marks and rewrites all 64 covariance words and all
  eight taps before the next update, and no update runs after a reset
  before a packet has been seeded.

A test for any of the three would have to read lane state between a reset
or lane 2's taps and the next seeding. ``scan_en`` opens every gate and so
the snapshot register, but on the netlist it shifts the scan chains, so a
run that drives it cannot pass the gate-level check.

Proof
-----

``make survivor-proofs-block`` (then named ``survivor-proofs``) reads the
RTL with Yosys (``read_slang``), builds one copy as written and one with the
mutation, and compares them in a miter at the block's ports. We kept both
clocks, the clock gates' latches and the asynchronous resets
(``clk2fflogic``). Each memory macro is replaced by a probe
whose output is a shared input of the miter and whose read strobe, write
strobe, selected address and written data and mask are compared as outputs,
which is sound because a memory with the same accesses gives the same
words. Both copies start from zeros, but the mutated register of a lost
reset starts free. ``scan_en`` is held at 0, the other inputs are free.
ABC then runs ``&scorr`` and ``dprove`` on the miter, and only its line
``Networks are equivalent`` passes. The runs below had 720 seconds each
(``PROOF_SECONDS=720``, the default is 1,200).

``make survivor-proof-bad`` runs the same flow on an ``irq`` register that
loads 1, which must come out different.

.. list-table::
   :header-rows: 1

   * - Miter
     - Latches, ANDs
     - Result
   * - ``delay_gate_test`` (``chest_clock_gate.sv:9``)
     - 65,819, 700,462
     - undecided: no difference in 15 frames of ``bmc2``, then the time-out
   * - ``multiplied_tap_reset`` (``chest_column.sv:395``)
     - 65,819, 700,463
     - undecided: no difference in 15 frames of ``bmc2``, then the time-out
   * - ``read_valid_reset`` (``chest_lane_sequencer.sv:298``)
     - 65,820, 700,466
     - different in frame 1
   * - ``irq_bad``
     - 65,817, 700,439
     - different in frame 1, as it must be

A frame of the miter is one step of the global clock that ``clk2fflogic``
adds, so a core cycle takes two frames and the 15 frames cover about seven
cycles from the start. ``&scorr`` took the latches only from 65,820 to
64,048, so it merged few registers of the two copies, and ``dprove`` was
left with almost the whole miter.

.. code-block:: text

   read_valid_reset  :  i/o = 1438/    2  lat =65820  and = 700466  lev =106
   read_valid_reset  :  i/o = 1438/    2  lat =64048  and = 653864  lev =106
   Output 0 of miter "read_valid_reset" was asserted in frame 1. Time =     0.05 sec
   Networks are not equivalent.
   delay_gate_test   :  No output failed in 15 frames.  Time =     5.18 sec
   irq_bad           :  Output 0 of miter "irq_bad" was asserted in frame 1. Time =     0.06 sec

The difference of ``read_valid_reset`` is at a memory pin. The stale
``read_valid`` reaches no port in one cycle, and by the RTL the only compared
pin it reaches is the read strobe of lane 0's covariance memory, whose
request register takes it at the first edge even inside the reset. We did
not dump the trace to confirm the pin. That extra read is real, and it
changes only the memory's output word, which ``raw`` takes three cycles
after its own read. The probes are too strict for it.

Lost resets at the lane's ports
-------------------------------

The draw of the current RTL (CI run ``ci13j``) still leaves the two lost
resets, now reported as ``chest_column.sv:433`` (lane 1) and
``chest_lane_sequencer.sv:309`` (lane 0), the lines of the ``always_ff``
blocks that hold ``multiplied_tap`` and ``read_valid``. The mutant ties the
flop's reset input inactive, so the flop loads its source at every edge. It
keeps its old value from the assertion of a reset up to the first edge
inside it, and at that edge it loads a cleared source: ``operand_tap`` is a
reset register, ``schedule_valid`` too, and ``a_read`` needs ``update_begin``,
which the regressor clears with the same reset. From then on the mutant and
the design agree. What the stale value does at that one edge is:

- ``multiplied_tap`` opens the gate of the totals (``total_re``,
  ``total_im`` and ``tap_row[2]``). The accumulator, z and gain gates that
  it also feeds stay shut, because their tags are in reset.
- ``read_valid`` opens the gates of read tag stage 1, entry tag stage 0 and
  the operand bank, and the request register of one covariance memory takes
  it. The macro then makes an extra read on port A, and the capture register
  loads its word one edge later. This is the memory pin named above for the
  difference of ``read_valid_reset``.

``make survivor-resets`` (rules in ``scripts/mutants/survivors.mk``) proves
each mutant with a shadow checker bound into ``chest_lane`` with
``COLUMNS`` = 1, as the block builds it, from the RTL of the checkout. The
checker keeps the mutated register as the mutant loads it, with a free start
value, and a stale flag for every bank that the mutant loads differently. A
bank turns fresh again when both designs load it from the same inputs. The
checker asserts that the register agrees with the lane's outside that
window and before every edge at which the lane's reset registers load, and
that no stale bank is read:

- the totals are read by the shift stage with ``entry_valid[2]`` or
  ``tap_valid[2]``, and by the result word and the saturation mark with
  ``entry_valid[7]``;
- tag stage 1 is read with ``tag_valid[1]``, entry stage 0 with
  ``entry_valid[0]`` and the operand bank with any operand tag;
- the covariance macros are modelled with a read word that is free in every
  cycle. Two reads of the same address in the same cycle give the same
  word, so a captured word is stale after a read of one design alone or from
  a stale request address. ``raw`` takes the selected memory's capture
  register only with ``tag_valid[3]``, three cycles after its own read;
- a read of one design alone never meets a write on port B, so the extra
  read cannot disturb the contents.

The lane's ``reset_n`` is driven by a copy of ``chest_reset_sync`` with
``test_mode`` at 0, whose input is asserted at the start and free after it.
A reset can therefore be asserted in any cycle and ends two edges after its
input, which is less than the 100 ns minimum of the specification.
``scan_en`` is held at 0, and for ``read_valid`` ``update_begin`` is low
while the reset is asserted.

Each proof has two bad cases in ``make survivor-resets-bad``. The ``_bad``
case sets ``test_mode`` at 1, which bypasses the synchronizer, so a reset can
end before a clock edge. The ``_wrong`` case keeps the legal reset but
checks a wrong register: the tag checker follows ``operand_product``, and
the strobe checker misses the phase E reads (``schedule_valid`` tied low).
Both must break the checker, and the ``_wrong`` cases also show that a legal
reset lets the lane run an update into phase E.

The figures are from ``make survivor-resets`` and
``make survivor-resets-bad`` on the RTL of commit ``f3c96e8``, with one
thread each.

.. list-table::
   :header-rows: 1

   * - Job
     - Case
     - Latches
     - Result
     - Seconds
   * - ``shadow_multiplied_tap``
     - legal reset
     - 128
     - proved
     - 14
   * - ``shadow_read_valid``
     - legal reset
     - 283
     - proved
     - 15
   * - ``shadow_multiplied_tap_bad``
     - ``test_mode`` at 1
     - 124
     - assertion broken, step 1
     - 24
   * - ``shadow_multiplied_tap_wrong``
     - ``operand_product`` in place of ``operand_tap``
     - 128
     - assertion broken, step 197
     - 82
   * - ``shadow_read_valid_bad``
     - ``test_mode`` at 1
     - 279
     - assertion broken, step 1
     - 21
   * - ``shadow_read_valid_wrong``
     - ``schedule_valid`` tied low
     - 284
     - assertion broken, step 195
     - 76

.. code-block:: text

   shadow_multiplied_tap        [proof] engine_0: Property proved.  Time =     0.35 sec
   shadow_read_valid            [proof] engine_0: Property proved.  Time =     0.13 sec
   shadow_multiplied_tap_bad    [proof] summary:   failed assertion chest_lane._witness_.check_2153 at checker.sv:86.5-86.48 step 1
   shadow_multiplied_tap_wrong  [proof] summary:   failed assertion chest_lane._witness_.check_2158 at checker.sv:88.7-88.45 step 197
   shadow_read_valid_bad        [proof] summary:   failed assertion chest_lane._witness_.check_2208 at checker.sv:146.5-146.48 step 1
   shadow_read_valid_wrong      [proof] summary:   failed assertion chest_lane._witness_.check_2216 at checker.sv:151.7-151.27 step 195

A clock cycle takes at least two steps of the model. Each ``_bad`` case
breaks at the first clock edge: the reset has ended before it, so the reset
registers take the stale bit. Each ``_wrong`` case breaks when the first
update reaches phase E. Most of the seconds of a bad case go into writing
its trace.

Both mutants therefore act at the lane's ports as the lane does after every
legal reset, from any power-up state, so no test at these ports or at the
block's can kill them. They stay survivors of the draw and need no new
test.

The proofs rest on these facts, which the runs do not cover:

- The lane's reset is ``core_reset_n`` from ``chest_reset_sync``, and
  ``test_mode`` is 0 in ``func``. A reset in ``shift`` or with ``test_mode``
  high can leave the stale bit, as the ``_bad`` cases show.
- ``update_begin`` is a register of the regressor on the same reset, so it
  is low while the lane is in reset.
- A read of the covariance macro returns the addressed word and changes
  nothing in the macro.
- The reader lists of the checkers are taken from the RTL, so a new reader
  of ``multiplied_tap``, the totals, ``read_valid`` or the banks that it
  loads must be added to its checker.
- ``COLUMNS`` = 2 was not run.

Open
----

- ``delay_gate_test`` is not proved. Its miter needs more time than 720
  seconds or invariants that ABC does not find alone, and its argument rests
  on the scheduler starting no launch or take before seeding ends, which an
  assertion on ``chest_sched`` could state for an induction. It is not a
  survivor of the current draw, which left the two lost resets and the two
  gate enables of the output unit.
- With ``test_mode`` high a lost reset keeps its stale bit. The argument
  above that no port shows it then rests on the same fact about the
  scheduler and was not proved, since that case is outside ``func``.
- The block-level miters stay in ``make survivor-proofs-block``.
  ``multiplied_tap_reset`` is undecided there and ``read_valid_reset``
  different, because the probes compare the extra read strobe, whose word
  the lane-level proof shows is never taken. The lane-level proofs replace
  both.
- All runs read the working tree, with the register file as it stood at
  the time. The register file is the same in both copies of each miter.
- The release runs (``release_base``, commit ``2ef62a7``) drew the survivor
  at ``chest_clock_gate.sv:9`` in another instance, the test enable of lane
  0's gain gate (``g_gains[0].u_gate_gain``), not lane 3's delay gate that
  the argument and the proof run above cover. That instance was neither
  traced nor proved.
