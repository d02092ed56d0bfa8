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

``make survivor-proofs`` reads the RTL with Yosys (``read_slang``), builds
one copy as written and one with the mutation, and compares them in a miter
at the block's ports. We kept both clocks, the clock gates' latches and the
asynchronous resets (``clk2fflogic``). Each memory macro is replaced by a probe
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

Open
----

- None of the three is proved, so all three stay survivors and weaknesses of
  the bench. ``make survivor-proofs`` fails at its first run until they are.
- ``read_valid_reset`` needs memory models with their contents, at least
  for the two covariance memories of lane 0, in place of the probes.
- The two undecided miters need either more time than 720 seconds or
  invariants that ABC does not find alone. The argument above rests on the
  scheduler starting no launch or take before seeding ends, which an
  assertion on ``chest_sched`` could state for an induction.
- All runs read the working tree, with the register file as it stood at
  the time. The register file is the same in both copies of each miter.
- The release runs (``release_base``, commit ``2ef62a7``) drew the survivor
  at ``chest_clock_gate.sv:9`` in another instance, the test enable of lane
  0's gain gate (``g_gains[0].u_gate_gain``), not lane 3's delay gate that
  the argument and the proof run above cover. That instance was neither
  traced nor proved.
