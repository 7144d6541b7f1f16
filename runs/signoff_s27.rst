s27: make signoff of both revisions at 6b19a71
==============================================

s26's build folder was lost with its machine (runs/signoff_s26.rst, "End of
the run"), so both revisions are laid out again. Commit 6b19a71 was cloned
into an empty folder under ``/var/cache``, and ``make signoff`` began there
at 22:37 UTC on 2026-12-31, as root with an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME, PYTHON_EXE and TMPDIR in the environment, at ``nice
5``. The build folder was empty. Against e04a5cc, s26's commit, 6b19a71
changes only the README, the run records, ``runs/signoff.csv`` (the warn
partition's figures of s26) and ``signoff/pending`` (s26's goal figures), so
every layout should repeat s26's.

The machine has 15 cores of a 2.0 GHz Xeon and 47 GB. s14's clean-checkout
run of the base (RTL before F2) took 30 minutes from the partition's
placement to its hold ECO and 62 minutes of top detailed route on 12
threads; s26 took 94 minutes and 3 h 15 min for the same steps with F3's
RTL, each beside the warn partition's chain. From a clean checkout the base
top's sign-off is therefore more than one working session away.

Two watches run beside ``make signoff``, as in s26:

- The warn top's steps start as soon as the warn partition's are built and
  would route beside the base top's detailed route (some 30 GB at its
  peak) or take the top route lock ahead of the base top's routing repair.
  A watch stops each process of a ``warn-tmr_store-*`` step (SIGSTOP) until
  the base top's ``tmr_store-final`` step is recorded, and then only the
  warn top's locked detailed route until the base top's routing repair is
  recorded. A stop is not a step's end, so the step records are as ``make
  signoff`` writes them.
- While the base top's detailed route runs, a second watch ends the
  largest other OpenROAD process if the machine's available memory falls
  under 4 GB, so that the kernel does not end the route.

Progress
--------

Times are UTC, from the step records.
