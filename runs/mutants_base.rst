The base draw's accumulator mutant
==================================

Sign-off's mutant draw of the base top (``signoff/tmr_store.toml``) left
mutants 3, 5 and 101 alive, 47 of 50 caught, with the bars met. Mutant 5 is
the one that the warn draw also holds as its mutant 5 (runs/mutants_warn.rst):
``rtl/tmr_class_clock.sv:18``, bit 4 of the value that ``if (reset)``
selects in class 3's ``accumulator`` stuck at 1. That value is the
flip-flop's input, not only its reset value, so every accumulator step
whose sum clears bit 4 gains 16 and class 3 ticks early at rates that end
in 10000 (binary). The base bench never set such a rate.

The base bench (``tb/tmr_store_tb.sv``) now carries the same ``class_rates``
test as the warn bench, after ``apb`` in that run (the sign-off command
allows at most 12 bench runs, and the base already has 12), with the same
``follow_on`` and ``restart_bench`` between the two tests.
``eco/warn/tb.patch`` was written again as the difference from the new base
bench to the warn bench it gave before, so the patched warn bench is the
same file byte for byte (MD5 ``1a821092394e310320d3d724cd6cadec`` before
and after). No RTL, constraint, flow or sign-off configuration changed.

Runs, one at a time beside run s22, on the working tree:

.. code-block:: sh

   signoff run signoff/tmr_store.toml -D rev=base -j 3 --only lock,design,bench,coverage,mutants --out ...
   signoff run signoff/tmr_partition.toml -D rev=base -j 2 --only lock,design,bench --out ...

The first attempt gave ``class_rates`` a bench run of its own and was
refused by the ``design`` check (``bench/runs: 13 runs (at most 12)``),
while its mutants passed with 5 caught; the test then moved into the
``apb`` run. Results of the second::

   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 993 s
         note: survivor 3 (all): rtl/tmr_hit_extract.sv:96: u_part1.reset stuck at 0 as the condition of 'grouped_index <= '0;', ...
         note: survivor 101 (control): rtl/tmr_write_merge.sv:150: u_part3.reset stuck at 0 in 'reset | clearing', ...

and on the partition ``bench`` 15 of 15 passed. Mutant 5 is now caught by
run ``test=apb,seed=4``: in ``class_rates`` the mutated class 3 reports its
one-tick entries while the model still holds it at time 0 ("expiry word
01adae (connection 11694 class 3 lateness 0) matches no arm" at cycle
28,298). 48 of the 50 are caught.

The two survivors are the warn draw's 3 and 104 at the same lines, which
the warn patch leaves as they are. The reasons given for those in
runs/mutants_warn.rst were read again against the base RTL and hold there:
``grouped_index`` (``rtl/tmr_hit_extract.sv``) differs for at most one cycle
after reset, while ``group_valid`` is still reset, so ``take`` and
``candidate_valid`` stay low and ``served`` and ``waiting`` keep their
zeros; and ``pass`` (``rtl/tmr_write_merge.sv``) differs from ``clearing``
only at the first reset edge, since ``clearing`` is set by that edge, and
the bank load of that edge never reaches a macro.
