Rebuild of main before the west field
=====================================

This run is ``make signoff`` of commit 00aca9d, main as it stood before the west field, from a
fresh clone with an empty build folder. It was started at 02:07 as the fallback for release 1.1,
in case the west field did not reach a signed-off build, at a lower priority than the other
runs.

The flow repeated r38's figures: add insertion 0.925 to 3.733 ns at global route, the same
repair rounds, and a final database whose routed timing met every mode and corner. The sign-off
passed 26 checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 275 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1970 s
   PASS  lvs          21 of 21 items passed, 2584 s
   PASS  rtl          6 of 6 items passed, 3116 s

DRC was still running at 06:55, when a command meant to stop r42's sign-off matched this run's
sign-off as well and ended it. The run has no DRC result and no verdict, and its own checks
after the sign-off did not run.

What failed or went unchecked
-----------------------------

- DRC, the verdict and the supply checks (EM, IR map) did not run to their end.
- The add insertion misses its limit, as in r38, so this build could not have been signed off.
