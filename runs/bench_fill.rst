Testbench: full banks, a full reference memory and four survivors
=================================================================

The first CI run (``ci_first``) left the hold of updates with both
snapshot banks full and the reference memory near its ``LATE`` limit
untested, and six mutants alive. The bench already has the twelve runs
that the sign-off bench takes, so the new checks are phases of two runs.

- ``longpacket``: on both channels tap ready is held low from the first word
  of symbol 1 of packet 0, so symbols 1 and 2 fill both banks and symbol 3
  must wait. The samples pause two short of the ``LATE`` limit and the
  reference runs on until it stalls (sample 428 on both channels). The run
  checks that the word holding sample 181 is never overwritten while
  symbol 3 waits, that the reference stops for at least 256 cycles, that
  all 32 words of symbols 1 and 2 come out within 100 cycles of the release,
  that symbol 3's first word comes no earlier than 464 cycles after it, and
  that every tap word equals the model's.
- ``zeros``: after the zeros case the run clears ``STATUS``, pulses the core
  reset and plays the new case ``cancel`` (two taps of +7.5 and -7.5 against
  a constant reference), whose partial error sums leave their range while
  the final error does not. ``STATUS`` must read 0.

A local variant of the scheduler without the bank hold fails ``longpacket``
and passes ``backpressure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - simulated time, all runs
     - 2,533 us
     - 2,591 us
   * - line coverage
     - 98.36%
     - 98.81% (1,323 of 1,339)
   * - branch coverage
     - 95.94%
     - 96.49% (523 of 542)
   * - mutants, all
     - 26 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 19 of 20

Caught now: ``chest_sched.sv:466`` (``protect_valid`` inverted) and
``chest_ref_buffer.sv:144`` (``buffer_room`` stuck at 1) by ``longpacket``,
and ``chest_lane_sequencer.sv:320`` (``error_final`` stuck at 1) by
``zeros``.

Survivors, listed as weaknesses of the bench:

- ``chest_clock_gate.sv:9``, the test enable of lane 3's delay-register gate
  stuck at 1. Lane 3's delays are wrong only while lane 2 is seeded, when
  no update runs, and lane 3 rewrites all eight delays before the next
  symbol, so the ports do not show it in any sequence that the bench plays.
- ``chest_column.sv:395`` (``multiplied_tap`` never reset) and
  ``chest_lane_sequencer.sv:298`` (``read_valid`` never reset). Both reload
  every cycle from cleared signals, so a stale value lasts one cycle after
  the reset, and seeding rewrites what that cycle can touch before any
  update runs. A trial that timed the reset on the cycle where each flop is
  1 disturbed run ``reset_core``'s own first-flag check alike with and
  without the mutant, so it decided nothing and was not kept.

The names ``longpacket`` and ``zeros`` no longer describe all that the two
runs do; renaming them means changing ``design.json`` with the bench.
