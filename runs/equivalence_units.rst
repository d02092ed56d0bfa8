Equivalence of release 1.2 with release 1.1, unit by unit
==========================================================

Release 1.2 put 120 clock gates on register banks that loaded in every
cycle. ``make equiv-release`` compares the whole 1.2 netlist with the 1.1 RTL
at the block's ports and ended undecided after 2,485 s, and the block-level
survivor proofs timed out at 720 s. We now prove each unit that 1.2 changed
against its 1.1 form at the unit's own ports (``make equiv-units``, rules in
``scripts/equiv/units.mk``), and the two survivors of the output unit at that
unit's ports. Where the checker ends undecided, a shadow proof stands in, and
every job's unit now has one or the other.

Jobs
----

``git diff cf26b40 c47f320 -- rtl/`` names eleven files. The top level only
wires ``scan_en`` to the memory wrappers and ``seed_tap_valid`` to the
regressor, and the lane's own change is the ``scan_en`` of its sequencer, so
the jobs are the three memory wrappers, the sample buffer, the seeding unit,
the regressor, the output unit and the lane with its sequencer and column
(``COLUMNS`` = 1).

- The 1.1 form is ``git archive cf26b40 rtl``. As for ``equiv-release``, its
  memory request registers load only on their request, because the checker
  compares the macro pins in every cycle. It also gets the inputs that 1.2
  added, unread (``scan_en`` and ``seed_tap_valid``).
- The 1.2 form is ``git archive c47f320 rtl``, synthesized unit by unit with
  the gates of the RTL kept and none inferred. The register file did not
  change from 1.1 to 1.2, so no job reads it, and the ``REVISION`` register
  now being added to it enters no job. At the time of the runs every unit
  with a job was the same in the working tree as in ``c47f320``.
- The equivalence checker takes the kit's clock gates for enables, holds
  ``scan_en`` at 0, starts both designs from ``reset_n`` held for two ticks,
  lets an x of the 1.1 RTL take any value and compares registers free. Every
  job has 4 threads and 300 s (600 s for the seeding unit, the regressor and
  the lane), and the jobs run one after another.

At their bare ports three units differ by design, because a gated register
that drives a port holds in the cycles where 1.1 reloaded it:

- a memory wrapper's ``read_data`` after a cycle without a read;
- the lane sequencer's ``command_kind`` in the first cycle after reset, with
  ``command_valid`` low, and the column's ``row_index`` with its valid low;
- the regressor's ``reference_read_address`` with ``reference_read_request``
  low, since the address is formed from the delay copy, which 1.2 loads only
  after a seed write.

No unit reads these ports in those cycles, so each job sees only what its
neighbours read. The memory wrapper jobs see ``read_data`` only in the third
cycle after a read (``scripts/equiv/equiv_sram_*.sv``). The regressor job
(``scripts/equiv/equiv_regressor.sv``) sees the read addresses only with their
requests, because the buffers select ``read_address`` only under
``read_request``. It drives ``tap_delays`` from registers that load only on
the lane's seed write, as the lane's do, and lets no launch of a lane come
before that lane's first seed write after a reset has reached the copy, as
the scheduler seeds before it launches. The lane is proved whole.

Results
-------

All figures are from the runs of ``make equiv-units``, ``equiv-units-bad``,
``survivor-units`` and their shadow jobs on ``c47f320``. The lane's second
checker row is ``make equiv-unit-lane unit_seconds.lane=1800``. State is the
register bits of the 1.1 and 1.2 designs for the checker, and the latches of
the proof's model for a shadow proof.

.. list-table::
   :header-rows: 1

   * - Job
     - Unit
     - State
     - Result
     - Seconds
   * - ``sram_1p_256x32``
     - memory wrapper (window)
     - 77 / 81
     - equivalent
     - 11
   * - ``sram_1p_256x64``
     - memory wrapper (window)
     - 141 / 145
     - equivalent
     - 13
   * - ``sram_2p_256x32``
     - memory wrapper (window)
     - 85 / 89
     - equivalent
     - 11
   * - ``rx_buffer``
     - ``chest_rx_buffer``
     - 211 / 212
     - equivalent
     - 0
   * - ``output``
     - ``chest_output``
     - 436 / 436
     - equivalent
     - 37
   * - ``seed``
     - ``chest_seed``
     - 1,000 / 1,001
     - undecided, no relation found
     - 429
   * - ``regressor``
     - ``chest_regressor`` (harness)
     - 535 / 539
     - undecided, no relation found
     - 493
   * - ``lane``
     - ``chest_lane``
     - 3,686 / 3,652
     - undecided, wall budget
     - 593
   * - ``lane`` (1,800 s)
     - ``chest_lane``
     - 3,686 / 3,652
     - undecided, no relation found
     - 1,345
   * - ``shadow_seed``
     - ``chest_seed``
     - 1,905 latches
     - proved
     - 8
   * - ``shadow_regressor``
     - ``chest_regressor``
     - 567 latches
     - proved
     - 22
   * - ``shadow_lane``
     - ``chest_lane`` (``COLUMNS`` = 1)
     - 6,379 latches
     - proved
     - 39

Each bad copy has one gate's enable a cycle early or one enable term
dropped, and every one came out different: the wrappers' capture gate on the
request instead of ``read_return`` (0 s each), the sample buffer's port gate
on ``config_ready`` (1 s), the seeding unit's stage 2 gate on ``queue_pop``
(4 s, and 9 s for its shadow proof), the regressor's delay copy on
``seed_tap_valid`` (1 s, and 2 s), the output unit's token gate without
``token_valid[1]`` (4 s) and the lane sequencer's read gate without
``update_begin`` (17 s, and 41 s for its shadow proof). The lane's shadow
proof also broke on three bad copies of its own (``make
equiv-units-shadow-bad``): the column's PI row tag gate without
``word_valid[2]`` (118 s), the wrappers' capture gate on ``request_read``
(37 s) and the lane's delay gate opened also by ``seed_start`` (34 s).

For the seeding unit the checker reports no relation for the stage 2 and
stage 3 registers and the tag stages, and ends its search before the budget.
Synthesis that kept every register, 600 s, and the intermediate forms of the
unit given as a chain of hints changed nothing (260 to 449 s). For the
regressor it finds no partner for ``delay_written`` and relates neither
copy. The lane reaches the wall budget with the sequencer's schedule and read
registers and the column tags unrelated, as at 400 s before. With a budget of
1,800 s the search for a relation gave up at 1,342 s with none found.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1342 s; no-proof no relation between the registers was found

Shadow proofs
-------------

Where the checker ends undecided, an open model checker stands in
(``make equiv-units-shadow``, ``scripts/equiv/shadow_proof.sh``: Yosys with
the slang front end, sby with ABC's ``pdr``, the gates' latches kept under
``multiclock``). A checker module is bound into the 1.2 unit. Beside each
bank that the other design loads differently it keeps that bank as the other
design loads it, and asserts that the two agree wherever the unit reads the
bank. The unit's other registers are its own, so when every read agrees the
other design acts at the ports exactly as the unit does, from a reset and
from any start of the kept banks.

- Seeding unit (``seed_release_shadow.sv``). 1.1 loads the stage 2 and stage 3
  registers and the tags in every cycle, and ``finish_antenna`` follows stage
  3. The ranking list and ``finish_pending`` read stage 3 only with its
  valid, the masks and ``ranked`` read ``finish_antenna`` only with
  ``finish_pending``, and the lane outputs read the third tag only with its
  valid.
- Regressor (``regressor_release_shadow.sv``). 1.1 copies the delays and
  loads the tags in every cycle, and the first read, the zero flag and the
  read address follow the copy. They are read only with ``request_valid``,
  and each tag only with its valid. The lanes and the scheduler are assumed
  as in the checker's job above.
- Lane (``lane_sequencer_release_shadow.sv``,
  ``lane_column_release_shadow.sv`` and ``sram_2p_release_shadow.sv``, bound
  into the sequencer, the column and both memory wrappers). 1.1 loads the
  banks of the table below in every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - 1.2 loads them on
     - Checked with
   * - sequencer
     - ``command_kind``, ``command_row``, ``command_first``, ``command_last``
     - ``updating``
     - ``command_valid``
   * - sequencer
     - ``pi_row``
     - ``updating``
     - ``pi_load``
   * - sequencer
     - ``schedule_row``, ``schedule_j``, ``schedule_moved``, ``schedule_pi``
     - ``updating``
     - ``schedule_valid``
   * - sequencer
     - ``read_update``, ``read_moved``, ``read_row``, ``read_j``
     - ``updating`` or ``update_begin``
     - ``read_valid``
   * - column
     - read tags, stages 1 to 4
     - the valid of the stage before
     - the stage's valid
   * - column
     - entry tags, stages 0 to 7
     - the valid of the stage before
     - the stage's valid
   * - column
     - ``operand_first``, ``multiplied_first``
     - a bank load, a product
     - x^H pi or H x in that stage
   * - column
     - ``operand_row_start``, ``multiplied_row_start``
     - a bank load, a product
     - a phase A word in that stage
   * - column
     - ``operand_row``, ``multiplied_row``
     - a bank load, a product
     - KF or a tap update in that stage
   * - column
     - ``word_row``, ``word_j``, stages 5 to 7
     - ``word_load``, ``word_valid[1]`` or ``word_valid[2]``
     - the stage's valid
   * - column
     - ``tap_row``, stages 2 and 3
     - the total and shift gates
     - ``tap_valid`` of the stage
   * - memory wrapper
     - ``request_read_address``
     - ``read``
     - ``request_read``
   * - memory wrapper
     - ``request_write_address``, ``request_data``
     - ``write``
     - ``request_write``
   * - memory wrapper
     - ``capture``
     - ``read_return``
     - the third cycle after a read

The columns read the command fields only with ``command_valid`` and the read
words only with ``read_valid``, and the lane reads ``pi_row`` only with
``pi_load`` and ``schedule_pi`` only with ``schedule_valid``. A macro reads its
request registers only while it is enabled. The column's checker also proves
that the column takes a memory's read data only with the third read tag, in
the third cycle after that memory's read.

A checker takes the 1.1 words of the unit that feeds it as its own only where
another checker shows them equal, and leaves them free otherwise. The macros'
read data is free in every cycle (``sram_2p_256x32_free.v``) and every input
of the lane is free, so the job assumes nothing of the lane's neighbours. The
same job proves what the regressor's checker assumes of a lane
(``lane_delay_check.sv``): its delays change only in the cycle after its seed
write.

.. code-block:: text

   shadow_lane: [proof] engine_0: Property proved.  Time =    11.86 sec
   shadow_lane_bad: [proof]   failed assertion chest_lane._witness_.check_170 at lane_sequencer_release_shadow.sv:101.11-101.57 step 3
   shadow_lane_column_bad: [proof]   failed assertion chest_lane._witness_.check_2158 at lane_column_release_shadow.sv:185.11-185.55 step 143
   shadow_lane_memory_bad: [proof]   failed assertion chest_lane._witness_.check_1070 at sram_2p_release_shadow.sv:66.9-66.41 step 9
   shadow_lane_delay_bad: [proof]   failed assertion chest_lane._witness_.check_2491 at lane_delay_check.sv:22.7-22.42 step 1

Mutant survivors
----------------

- ``chest_output.sv:198``, ``!token_gain[2]`` stuck at 1 in ``delay_load``.
  The delay gate then also opens on a gain tag and writes the gain word's low
  bits into ``delay[w]``, in the same edge in which the queue takes
  ``delay[w]`` for that gain. The next read of ``delay[w]`` comes only after
  the next bank read's delay tag has written it again, because a bank read
  issues the 16 delays before the 16 gains.
- ``chest_output.sv:181``, ``read_active`` inverted in the token gate's
  enable. The gate then stays shut at an issue after two idle cycles of a
  bank read, but the first tag stage already holds the step being issued:
  ``read_step`` moves only on an issue and is 0 whenever no bank read runs,
  which is when the mutant's gate is open.

The checker's jobs of each mutant against the 1.2 output unit (``make
survivor-units``) ended undecided (169 and 191 s), also from alike power-ups
after the reset (176 and 267 s) and against the 1.1 output unit (192 and
243 s). Their bad case, the delay gate never opened, came out different in
6 s. The shadow proofs (``make survivor-proofs``, checkers in
``scripts/mutants/survivor_*_shadow.sv``) keep the mutant's bank beside the
unit's. The delay checker also proves why the word is never read while it
differs: the step held in each tag stage, and a flag per word from its gain
tag to its next delay tag.

.. list-table::
   :header-rows: 1

   * - Job
     - Latches
     - Result
     - Seconds
   * - ``shadow_delay_load``
     - 553
     - proved
     - 197
   * - ``shadow_token_gate``
     - 132
     - proved
     - 2
   * - ``shadow_delay_load_bad`` (the gate on gain tags only)
     - 553
     - assertion broken
     - 13
   * - ``shadow_token_gate_bad`` (the gate on ``token_valid[1]`` only)
     - 132
     - assertion broken
     - 5

.. code-block:: text

   [proof] engine_0: Property proved.  Time =   194.52 sec
   [proof] engine_0: Output 31 of miter "model/design_aiger" was asserted in frame 95.  Time =     6.36 sec
   [proof]   failed assertion chest_output._witness_.check_493 at checker.sv:78.11-78.54 step 95

Both mutants act at the output unit's ports as the unit does for every input
sequence from a reset with ``scan_en`` low, so no test at these ports or at
the block's can kill them. They stay survivors of the draw and need no new
test.

Open
----

- The checker leaves the seeding unit, the regressor and the lane undecided,
  so ``make equiv-units`` still fails on those three jobs, and their shadow
  proofs (``make equiv-units-shadow``) stand in for them.
- The harnesses and the shadow checkers rest on facts of the neighbouring
  units read from the RTL and not proved here: every consumer of a
  single-port memory wrapper takes ``read_data`` only in the third cycle
  after its read, the buffers take a read address only with its request, and
  the scheduler launches a lane only after its seeding. The lane's job proves
  the same fact for the two-port wrappers, whose only consumer is the column,
  and that a lane's delays change only in the cycle after its seed write. The
  top level gives the regressor the lanes' own ``seed_tap_valid``, which we
  read from the RTL.
- The reader lists in the shadow checkers are taken from the RTL, so a new
  reader of a checked bank must be added to its checker. The lane's job also
  takes from the macro's description that a macro ignores its address while
  not enabled and its write data while not writing.
- The top level's new connections have no job of their own, and
  ``COLUMNS`` = 2 was not run, neither by the checker nor by the lane's shadow
  proof.
- The unit netlists are synthesized for these jobs alone. The block's
  netlist against the 1.2 RTL is ``make equiv``, and the block-level
  ``equiv-release`` stays undecided.
- Of the other three survivors of the 1.2 draw, ``s_floor`` bit 2 is
  killed by a DIAG packet of the bench, and the two lost resets are proved
  at the lane's ports (``make survivor-resets``, in the mutants record).
