Reset checks
============

Power-up symbol check on a faulted copy
---------------------------------------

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

Exact w_ready rise and cut bursts
---------------------------------

The interface document gave only the earliest edge at which ``w_ready`` rises after reset, and the bench printed the
edge without bounding it. A fault that delays the rise by one cycle therefore passed the bench. The check on bursts
cut by the mid-traffic reset watched only the tags with no output expected after the reset, so a tag that the case
uses again was not covered by it.

The interface document (Reset) now states that ``w_ready`` rises at exactly edge H + 1 after every reset, and the
bench of this release's working tree checks three things:

- In every reset that it applies, ``w_ready`` must be 1 after edge H + 1. Each run counts the resets that it applies
  against the rises that it has checked and fails if they differ.
- After every reset each word must come from traffic accepted after it. New symbol bursts, done reports and error
  reports of a tag are counted against the first descriptors, ended bursts and descriptors of that tag since the
  reset.
- Every tag with a descriptor or a word between the previous reset and the mid-traffic reset counts as cut. After
  that reset each word of a cut tag must be the case's next expected word of that tag, in order, and a cut tag that
  the case does not use again gives no word. The ``reset`` case uses tag 33 again for a new burst of 260 symbols and
  expects error reports of code 3 for tags 33 and 34.

On the RTL, ``signoff run signoff/ubr.toml --only lock,design,bench`` passed lock, design and bench, with 15 of 15
bench items (SIGNOFF PARTIAL, because ``--only`` leaves the other checks out). Both planted faults of the sign-off
configuration were caught. The bench fault ``tests/faults/ready_waits_for_valid.patch`` had its hunk header moved
from line 773 to 801 to follow the bench. Mutants gave 28 of 30 caught over all modules and 18 of 20 control
mutants. The ``reset`` and ``seven`` then ``compare`` runs print:

.. code-block:: text

   reset point: 8 tags cut by the reset, 2 of them used again by the case after it
   reset point: beat 923, offered from the first cycle after reset, accepted 3 cycles after rst_n rose
   w_ready rose at edge H + 1 after each of 3 resets
   run reset, case reset: 4557 cycles, 1716 of 1716 beats, 980 of 980 symbols in 4 bursts, 6 of 6 reports

   w_ready rose at edge H + 1 after each of 1 resets
   w_ready rose at edge H + 1 after each of 5 resets

Faulted copies
~~~~~~~~~~~~~~

Each fault below was applied to a scratch copy of the working tree, never to the repository, and the bench was run
with ``signoff run signoff/ubr.toml --only design,bench``. The first line of each patch in ``runs/reset_checks/``
says what it plants. Of the twelve bench runs, these failed:

.. list-table::
   :header-rows: 1
   :widths: 20 38 20 22

   * - Fault
     - Plants
     - Runs failed
     - Check that fired
   * - ``w_ready_late``
     - ``w_ready`` rises at edge H + 2
     - 12 of 12
     - rise at H + 1
   * - ``w_ready_early``
     - ``w_ready`` rises at edge H
     - 12 of 12
     - nothing in reset
   * - ``leak_cut_symbol``
     - a symbol word of tag 33 from before the reset is offered again after it
     - ``reset``
     - origin, cut burst
   * - ``leak_report``
     - the done report of tag 38 from before the reset is offered again after it
     - ``reset``
     - origin, cut burst
   * - ``leak_unused_symbol``
     - a symbol word of tag 35 from before the reset is offered again after it
     - ``reset``
     - origin, cut burst
   * - ``error_tag``
     - error reports carry the tag plus 1
     - 5 of 12
     - origin, cut burst
   * - ``done_peak``
     - done reports carry the peak plus 1
     - 12 of 12
     - per-tag comparison, cut burst
   * - ``rise_uncounted``
     - the bench skips the rise check in the ``reset`` run
     - ``reset``
     - rise count

``error_tag`` failed ``stall`` with both seeds, ``reset``, ``errors`` and ``seven`` then ``compare``. The bench
prints tags in hex, so tag 21 is tag 33, tag 22 tag 34, tag 23 tag 35 and tag 26 tag 38. The first lines of the
``reset`` run were:

.. code-block:: text

   w_ready_late
   cycle 11: w_ready still low after edge H + 1 of the reset

   w_ready_early
   cycle 10: in reset: w_ready 1 e_sym_valid 0 e_rpt_valid 0

   leak_cut_symbol
   cycle 1535: tag 21: symbol 211b offered, 0 first descriptors and 0 bursts of the tag since the reset
   cycle 1535: tag 21, cut by the reset: symbol 211b offered, the case expects 21a4 next (sym.hex line 1)

   leak_report
   cycle 1535: tag 26: report 0260825320072648 (code 0 tag 26 entry 65 t 665 f 57 g 50 peak 4) offered, 0 bursts
   of the tag ended and 0 reported since the reset
   cycle 1535: report 0260825320072648 (code 0 tag 26 entry 65 t 665 f 57 g 50 peak 4) offered after reset, its
   burst was cut by the reset

   leak_unused_symbol
   cycle 1535: tag 23: symbol 2313 offered, 0 first descriptors and 0 bursts of the tag since the reset
   cycle 1535: symbol 2313 offered after reset, its burst was cut by the reset
   cycle 1535: tag 23: symbol 2313 not expected, the tag has no symbols left

   error_tag
   cycle 15: tag 22: report 3220500000000000 (code 3 tag 22 entry 40 t 0 f 0 g 0 peak 0) offered, 0 descriptors
   and 0 error reports of the tag since the reset
   cycle 1537: tag 22, cut by the reset: report 3220500000000000 (code 3 tag 22 entry 40 t 0 f 0 g 0 peak 0)
   offered, the case expects 3210500000000000 (code 3 tag 21 entry 40 t 0 f 0 g 0 peak 0) next (rpt.hex line 1)

   done_peak
   cycle 3350: tag 31: report 03171503e00317b0 (code 0 tag 31 entry 906 t 2079 f 24 g 189 peak 8), expected
   03171503e00317ae (code 0 tag 31 entry 906 t 2079 f 24 g 189 peak 7) (rpt.hex line 3)
   cycle 3958: tag 21, cut by the reset: report 021709d34006458e (code 0 tag 21 entry 900 t 3738 f 50 g 44 peak 7)
   offered, the case expects 021709d34006458c (code 0 tag 21 entry 900 t 3738 f 50 g 44 peak 6) next (rpt.hex
   line 4)

   rise_uncounted
   cycle 4557: w_ready rise checked after 0 of 3 resets

Long lines are wrapped here. With the bench from before this change, ``w_ready_late`` passed (15 of 15 items), and
``leak_cut_symbol`` failed only through the per-tag comparison (``cycle 1535: tag 21: symbol 0 of the burst is
211b, expected 21a4``). ``w_ready_early`` is caught by the existing check that nothing is offered or accepted in
reset. ``error_tag`` and ``done_peak`` are also caught by the comparison against the model, and ``leak_report`` by
the existing done report checks in the same cycle. ``leak_unused_symbol`` is also caught by the per-tag comparison in
the same cycle. Each new check was seen to fail. The symbol half of the cut-burst check failed both for tag 33, which
the case uses again (``leak_cut_symbol``), and for tag 35, which it does not (``leak_unused_symbol``).

One-edge reset
~~~~~~~~~~~~~~

``runs/reset_checks/one_edge_reset.patch`` is a probe on a scratch copy of the bench. It holds ``rst_n`` low for one
edge in the reset without traffic of the ``reset`` run, makes the mid-traffic reset with ``e_ready`` high, and
prints ``w_ready`` at the rise check. On the unchanged RTL the one-edge reset failed the existing in-reset check:

.. code-block:: text

   cycle 57: in reset: w_ready 1 e_sym_valid 0 e_rpt_valid 0
   probe: reset 2, w_ready 1 after edge H + 1, e_ready 1, rst_low_run 1

With ``rst_n`` sampled low at one edge only, ``w_ready`` still holds its value from normal operation in the cycle
before edge H, so a beat can be taken at edge H and is then dropped, because reset clears the input queue at that
edge. The rise at edge H + 1 holds. The RTL is not changed in this release. The interface document (Reset) now
requires the reset source to hold ``rst_n`` low for at least two clock edges, and the one-edge case stays open. The
probe's mid-traffic reset with ``e_ready`` high also showed ``w_ready`` at 1 after edge H + 1. The bench's
conditions for that reset then failed (``2 done reports and a last symbol must wait, 0 seen``), because the queues
drain while ``e_ready`` is high, so the probe does not check that reset further.

Open
----

The block accepts and drops a beat at edge H after a reset of one edge. The requirement on the reset source covers
it, and the block neither guards against nor detects such a reset. The bench applies no reset of one edge.

The new checks have run on the RTL only. The netlist simulations and coverage were not run with this bench.
