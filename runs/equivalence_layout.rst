Equivalence of the routed 1.3 base
==================================

``make equiv-layout`` proves the last netlist of the flow equal to the RTL.
The routed netlist keeps its scan chains, so the scan outputs are taken off
both designs and ``scan_en`` and ``test_mode`` are held at 0. Registers are
free, and every power-up of the netlist must act as some power-up of the RTL
at the outputs and at the memory pins. Release 1.2's routed base was proved
this way. On the routed 1.3 base the proof ended undecided at its budget,
and CI took over an hour for it.

Cause
-----

The checker lists as registers the flops and the latches of the clock
gates. It counts 697 registers without a partner on the whole routed
netlist, in run ``ci13b`` and in ours, and lists only the first 256. The
count is the sum of these:

- 372 spare flops and 209 spare clock gates (186 in the islands, 23 on the
  taps), which the RTL does not have;
- 76 register bits of the RTL that nothing reads, which synthesis removes;
- 40 clones of the operand and product gates of the lane columns.

Only the clones stop the proof. With the spare cells left out of the netlist
(``drop_spares.py`` of commit ``c8d209a``) the run still lists the 40 clones,
as clock gates without a partner, and the 76 unread bits. Of the 538 points
left undecided at the budget it names bits of the ``wide`` and ``product``
banks of the columns (``u_column.product[0]`` first). These are among the
1,208 registers that placement moved onto the clones.

Every clone takes the same enable, test enable and clock as its original
when traced back through buffers. The checker gives each latch a power-up
value of its own, so a clone's latch can start open while its original's
is shut. At the first edge part of a bank would then load and the rest
would not, and no single latch of the RTL matches that. The cell's latch
takes its enable while the clock is low, so its power-up value never reaches
a rising edge. A case of one gate and one clone behaves the same way, and a
copy of the routed netlist with the registers of every clone moved back onto
its original was equivalent in 28 s with the job unchanged. That copy served
only to find the cause.

These were not the cause. The 20,609 functional registers keep their names
from synthesis. A spare flop's output reaches only scan inputs (of 318
functional flops and 54 spare flops), and the test enable of every
functional flop comes from ``scan_en`` through buffers. The metal bits of
``REVISION`` are tie cells in the RTL too.

Fix
---

- The layout job in ``tools/tools.mk`` lets one tick of ``core_clk`` and
  then one of ``fab_clk`` pass after power-up before the ports count, and
  the checker names this in its result. In that tick a reset that ends and
  a power-on reset of unset registers are let off too, and the memories
  count as powering up in the state that the tick leaves.
- The spare cells stay in the proof, so no cell of the routed netlist is
  removed. With ``scan_en`` at 0 the scan input that reads a spare flop is
  not selected, and the proof itself shows that no spare reaches a register
  or a port. ``scripts/equiv/drop_spares.py`` is gone.
- The layout job's budget is 900 s, so an undecided run ends within CI's
  aim.

Results
-------

The runs (``eqlay``, apart from ``ci13b``) are on the routed 1.3 base of the flow of commit ``42a3840``, with 4 threads, beside a whole sign-off. CI proves the layouts of later commits with the same rule (``runs/README.rst``).
Register bits are the golden's and the netlist's.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Register bits
     - Without a partner
     - Undecided points
     - Result
     - Seconds
   * - CI ``ci13b``
     - all cells
     - -
     - 697
     - 524
     - undecided, budget
     - 3,595
   * - spares left out
     - spare cells removed by name
     - 21,135 / 21,099
     - 116
     - 538
     - undecided, budget of 1,200 s
     - 1,191
   * - clones folded (cause only)
     - clones' registers on their originals
     - -
     - none
     - 0
     - equivalent
     - 28
   * - ``make equiv-layout``
     - all cells
     - 21,135 / 21,680
     - none
     - 0
     - equivalent
     - 108

The same tick on the netlist without its spares gave equivalent in 112 s,
so the spares cost the proof nothing. ``make equiv-layout`` takes 110 s in
all, reference included, and the checker replays its own proof before it
reports equivalent.

Bad copies
----------

``make equiv-layout-bad`` (``tests/cases/equiv_layout_bad``) writes two
copies of the routed netlist and runs each through the same make rule.
Only a difference counts.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
     - Seconds
   * - ``and_to_or``
     - the AND on the D of ``g_channel[0].u_sched.g_stats[0].fewest[0]``
       becomes an OR
     - different at ``hrdata[0]`` after 2,576 frames, the OR named as the
       suspect
     - 206
   * - ``spare_on_d``
     - the D of ``u_regs.hrdata[8]`` moves onto the output of
       ``spare_000_flop_0``
     - different at ``hrdata[8]`` after 2 frames
     - 151

A first spare copy moved the D of a reference buffer entry instead, whose
data reaches a port only through a lane, and ended undecided (no relation
found) after about 7 minutes. The bad case therefore takes the register of
a port.

Not checked
-----------

- The first tick of each clock after power-up is not compared.
- The strip revision and the placed netlist (``LAYOUT_STAGE=place``) were
  not proved with the new job.
- A difference deep in the lanes can end undecided rather than different.
  The rule fails on it all the same.
- CI was not run with the change.
