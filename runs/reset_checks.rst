Power-up symbol check on a faulted copy
=======================================

The ``reset`` run offers a beat in the first cycle after the power-up reset. The beat is a continuation descriptor
with no open tag, so the block must give exactly one error report (code 3) and no symbol. The report half of that
check had been seen to fail on a faulted copy; the symbol half had not.

The fault in ``runs/reset_checks/power_up_symbol.patch`` makes every error report push a word into the east symbol
queue as well. It was applied to a clone of commit c34f27a and the bench was run through the sign-off command:

.. code-block:: text

   git apply runs/reset_checks/power_up_symbol.patch
   signoff run signoff/ubr.toml -j 2 --only design,bench --out build/signoff/pu

The ``reset`` run failed at the power-up beat, on the symbol and not on the report:

.. code-block:: text

   run reset, case reset: 1716 beats, 980 symbols in 4 bursts, 4 done and 2 error reports, period 0.9766 ns
   cycle 15: power-up: output offered besides the beat's report: sym 1 0000 rpt 1 3210500000000000
   power-up: beat 923, offered in the first cycle after reset, accepted 3 cycles after rst_n rose

Four more runs failed on the same fault (``stall`` with two seeds, ``errors`` and ``seven`` with its comparison),
and 10 of 15 bench items passed. The patch is not one of the sign-off configuration's planted faults, so it is not
run again in CI.

Still open in the reset checks: the bench prints the edge at which ``w_ready`` rises after reset but does not bound
it, since the interface gives only the earliest edge, and its check on bursts cut by a reset watches only tags with
no output expected after the reset.
