Mutants of the warning revision
===============================

Sign-off draws mutants of the warn RTL and runs the warn bench on each. The
top's draw (``signoff/tmr_store_warn.toml``) left mutants 3, 5, 25, 99 and
104 alive, and the partition's (``signoff/tmr_partition_warn.toml``, with the
same bench through ``tmr_store_tb``) left 96 and 102. Both levels passed their
bars, but we went through every survivor to see whether any port can show it.
The design, the mutant draw and the sign-off configurations are unchanged,
and only ``eco/warn/tb.patch`` was edited.

The mutant runs were repeated with the new bench, and the bench alone was run
on both levels at the end, one run at a time with ``-j 3``.

.. code-block:: sh

   signoff run signoff/tmr_store_warn.toml -j 3 --only lock,design,bench,coverage,mutants --out build/mut_top
   signoff run signoff/tmr_partition_warn.toml -j 3 --only lock,design,bench,coverage,mutants --out build/mut_part
   signoff run signoff/tmr_store_warn.toml -j 3 --only lock,design,bench --out build/bench_top
   signoff run signoff/tmr_partition_warn.toml -j 3 --only lock,design,bench --out build/bench_part

Survivors the ports can show
----------------------------

Mutant 25 holds the class-5 term of bit 4 of ``far_end`` at 0 in lane 3 of
``u_part4.u_compare``, so that lane takes a window end 16 ticks short for
class 5 while bit 4 of the window end is set. No run of the bench reached
that lane with a class-5 entry under such a window. The new ``warn_lanes``
test follows ``warn_window`` in its run. Every class is stopped at time 0 with a window
of 3 + 3k ticks, and every lane of every partition gets one entry of each
class at its window and one a tick past it. Each entry at its window must
warn exactly once and each entry past it never. The mutant fails it with
"connection 24796 (partition 4 lane 3 class 5) at its window warned 0
times".

Mutant 5 holds bit 4 of the value that ``if (reset)`` selects in class 3's
``accumulator``. That is the flip-flop's input, so the bit stays high after
reset as well, and every step whose sum clears bit 4 gains 16. No run of
the bench took class 3 out of the model's bounds with it. The new
``class_rates`` test follows ``apb`` in its run. It arms a one-tick entry in
every row of every class and then sets rates of 400 to 624 in steps of 32.
These rates end in 10000 (binary), so the mutant gains 16 on every step and
class 3 (rate 496) ticks about 265 cycles early. The entries then report
while the model still holds the class at time 0 ("expiry word 01a79b
(connection 10139 class 3 lateness 0) matches no arm").

Both new tests were tried first on the top's mutated netlist, built with
the new bench, once with no mutant on (both runs print BENCH
PASS) and once with each mutant on. They add about 22,000 core cycles, and
the top's RTL simulation took 27.9 s for all twelve runs.

Survivors no port can show
--------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 3 (top)
     - ``u_part1.u_extract.grouped_index`` takes ``compared_index`` during
       reset instead of 0
     - It differs for one cycle after reset at most. In that cycle
       ``group_valid`` and ``group_warn`` are still reset, so ``take`` and
       ``warn_take`` are low, ``served`` and ``waiting`` keep their zeros
       and ``candidate_valid`` stays low. The clearing pass then keeps every
       read not live for 64 cycles.
   * - 104 (top)
     - ``pass`` of ``u_part3.u_merge`` is ``clearing`` alone
     - ``clearing`` rises at the first reset edge, so the two differ only
       at that edge. The bank may then load a rearm or clear instead of the
       clearing values, but ``write_enable`` is reset at the same edge and
       the next edge loads the clearing values, so that load never reaches
       a macro.
   * - 96 (partition)
     - ``write_enable`` of every macro follows ``load`` during reset
     - During reset ``load`` is high through ``pass`` and the bank holds the
       clearing values, so the extra writes put zeros under a full mask
       into rows that the clearing pass writes again before its first live
       read.
   * - 102 (partition)
     - ``load`` of macro 9 held at 1
     - Macro 9 is written on every edge, but a write with no rearm or clear
       for it carries an all-zero mask and leaves the macro unchanged.
   * - 99 (top)
     - the byte gate of ``WINDOW[1]`` bits 9:8 ignores ``access & write``
     - The access registers hold the last transfer's address, strobes and
       data, so the byte reloads what the last write put there. Only a read
       of ``WINDOW[1]`` with ``apb_pstrb[1]`` high would write it, and an
       APB4 master drives every strobe low on a read (the bench does too).
       We did not add a test that breaks the protocol.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - tmr_store (warn)
     - all
     - 90 %, 27 of 30 caught
     - 96.667 %, 29 of 30 caught
     - 3
   * - tmr_store (warn)
     - control
     - 90 %, 18 of 20 caught
     - 90 %, 18 of 20 caught
     - 99, 104
   * - tmr_partition (warn)
     - all
     - 100 %, 30 of 30 caught (1 others proved equivalent)
     - 100 %, 30 of 30 caught (1 others proved equivalent)
     - none
   * - tmr_partition (warn)
     - control
     - 90 %, 18 of 20 caught (1 others proved equivalent)
     - 90 %, 18 of 20 caught (1 others proved equivalent)
     - 96, 102

Every check that was run passed. The top's run gave ``PASS mutants 2 of 2
items passed, 775 s`` and the partition's ``PASS mutants 2 of 2 items
passed, 336 s``. Coverage stayed at 100 % of lines and branches at the top.
The bench alone passed on both levels (``PASS bench 16 of 16 items passed``
at the top, ``PASS bench 15 of 15 items passed`` at the partition). ``lock`` was not applicable, because
there is no lock to compare. Gate-level simulation and the layout checks
were not run.
