Start estimate
==============

A burst starts at ``P_0 = (k* + j) 4096 + t``: the correlation peak k*, stepped back by one sample where the parabola
through the peak's metric and its neighbours' puts the peak nearer k* - 1 + t, plus the stored fraction t
(specification, Start state). Up to commit 30a359b two parts of that estimate could start a clean burst a sample
off.

At k* = 8 the one neighbour M7 stood for both neighbours, so D was 0, the estimate was exactly 8 and any t below 2048
chose 8 + t however close M7 was to M8. A burst whose symbol 0 lay between samples 7 and 7.5 often peaked at 8, and
started a sample late. With symbol 0 at 7.45, the 64-QAM burst of 200 symbols built from
``numpy.random.default_rng(150)`` gave M0 to M8 = 1770, 2736, 1500, 994, 3768, 5622, 8596, 12334, 12450, a start at
sample 8.45 and 86 of its 176 data decisions wrong.

The metric ``|Re C| + |Im C|`` varies by up to 41% with the phase of C, and the phases of neighbouring offsets differ,
so the parabola through three metrics could be skewed by a third of a sample. With the stored fraction 0.2 sample
from the arrival, as a modem's arrival moves between its bursts, that was enough to pick the wrong candidate.

The mend
--------

Commit 419cb74 changes the model, the RTL and the cases, and f9842ed the specification.

* The metric is ``max(a, a - (a >> 3) + (b >> 1))`` of the larger and smaller of ``|Re C|`` and ``|Im C|``, which
  lies between 0.970 and 1.008 times ``|C|`` over a full turn of phase. The RTL forms ``|Re|`` and ``|Im|`` in a
  stage of their own ahead of the metric, so the peak scan takes one more cycle per burst.
* At an end of the range the missing neighbour is ``2 M - M_n - rnd(3 M, 2)``, the curvature that the pulse gives at
  the peak, and the slope D is kept at or below 0 at k* = 8 and at or above 0 at k* = 0, so that the estimate stays
  inside the searched range. The preamble unit forms the neighbour, and the context clips D.
* ``j = -1`` is allowed at k* = 0, where the start becomes sample 0.

The first-segment length of error code 5, the carrier loop and the staging read to east port latency do not change.

Model figures
-------------

``runs/start_estimate/stats.py`` draws clean bursts (no noise, no frequency offset) with a random modulation, a
random preamble of 16 to 32 symbols and pattern, and a random carrier phase, places symbol 0 at a uniform position in
the given range and counts the starts more than half a sample from it. Each row is 3,000 bursts with seed 5, run on
the model of 30a359b (before) and of 419cb74 (after).

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Symbol 0 (sample)
     - Stored fraction
     - Before
     - After
     - Worst after
   * - 0 to 8
     - exact
     - 14
     - 0
     - 0.000
   * - 7.0 to 7.5
     - exact
     - 156
     - 0
     - 0.000
   * - 0 to 8
     - up to 0.2 sample off
     - 46
     - 0
     - 0.200
   * - 0 to 8
     - 0.2 sample off
     - 75
     - 0
     - 0.200
   * - 7 to 8
     - 0.2 sample off
     - 303
     - 0
     - 0.200
   * - 0 to 1
     - 0.2 sample off
     - 309
     - 0
     - 0.200

The figures are of the model alone. The RTL gives the model's words in every case of the bench (below). These rows
draw each modulation at the level code of the cases' profiles 0 to 3 and 7 (0, 0, 1, 1 and 3 for QPSK to 64-QAM),
so they never meet a 64-QAM or 32-QAM preamble at level P = 1.

Preamble level
--------------

The correlation at an offset later than the true one reaches past the preamble into the first data symbols, which
count as they are. A 64-QAM data component can be seven times a level-1 preamble component, so a few data symbols can
outweigh a weak preamble and put the peak far from symbol 0. With ``numpy.random.default_rng(60)``, the 64-QAM profile
of pattern 0x54c110e48b25a368, 16 preamble symbols at level code 0 (P = 1), symbol 0 at 0.44 (60 symbols from
``burst_symbols``, 126 samples from ``channel_samples`` at amplitude 0.072 and phase 0) and a stored offset of 1802
(the exact fraction) start at ``P_0`` = 34570, sample 8.44: eight samples late. This follows from the correlator that
the requirements name, nine offsets over the preamble, and not from the metric or the end rule.

``runs/start_estimate/levels.py`` (``python3 runs/start_estimate/levels.py . 20000 5 --jobs 7``) runs ``stats.py``
with the modulation, the level code and the preamble length fixed a row at a time, 20,000 clean bursts a row with
seed 5, symbol 0 uniform over samples 0 to 8, and its table is ``start_estimate/levels.txt``, on the model of 419cb74
(only its unit tests changed since). A preamble stronger than at those level codes gets a smaller amplitude, so
that the burst's largest symbol component is no larger than at those codes. The rows with a start more than half a
sample off (all others have none):

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Modulation
     - P
     - Stored fraction exact, by preamble length
     - Up to 0.2 sample off, by preamble length
   * - 16-QAM
     - 1
     - none
     - 4 at 16 symbols (worst 0.85 sample), 1 at 20
   * - 32-QAM
     - 1
     - 32 at 16 (worst 8 samples), 1 at 20
     - 69 at 16 (worst 8.1), 3 at 20
   * - 64-QAM
     - 1
     - 693 at 16, 118 at 20, 12 at 24, 1 at 28 (worst 8), 1 at 32 (worst 1)
     - 843 at 16, 182 at 20, 29 at 24, 6 at 28 (worst 8.2), 1 at 32 (worst 0.81)
   * - 64-QAM
     - 3
     - none
     - 1 at 16 (worst 0.80)

Larger draws of 200,000 bursts at 16 preamble symbols with the stored fraction up to 0.2 sample off (``stats.py .
0 8 uniform 200000 5 --modulation M --level V --length 16``) found a start a sample off in rows whose preamble is
weaker than the data's largest component level: 8-QAM at P = 1, 4 (worst 0.87 sample); 32-QAM at P = 3, 1 (0.82);
64-QAM at P = 3, 2 (0.81). At each modulation's data level they found none: QPSK at P = 1, 8-QAM and 16-QAM at
P = 3, 32-QAM at P = 5 and 64-QAM at P = 7, 0 of 200,000 each. 64-QAM at P = 5 gave none, 32-QAM at P = 3 none with
20 symbols or with the stored fraction exact, and 64-QAM at P = 3 none with 20 symbols or the stored fraction exact.
The specification's start figure therefore names a preamble level no lower than the data's largest component level.
These are draws, not a bound: a rare burst at a level that met the condition in these draws could still start off.

Samples saturate at -512 and 511. In these rows some bursts of 8-QAM at P = 3 or more, of 16-QAM, of 32-QAM at P = 5
or more and of 64-QAM reach the limit where the pulses add up (the starred cells of ``levels.txt``). At the data's
level or above none of them started off.

``levels.py --keep-amplitude`` keeps the cases' amplitude at every level, so that a strong preamble's components
pass the samples' full scale: QPSK at P = 3, 5 and 7 (1.05, 1.75 and 2.45 times full scale at amplitude 0.35), and
8-QAM and 16-QAM at P = 7 (1.05 times at 0.15). At 16 symbols, bursts of those rows started a sample off
(``start_estimate/levels_saturating.txt``):

* QPSK at P = 3, 4 of 20,000 with the stored fraction up to 0.2 off,
* QPSK at P = 7, 30 with it exact and 67 with it up to 0.2 off,
* 8-QAM and 16-QAM at P = 7, 3 each with it up to 0.2 off.

Every other row gives the counts of ``levels.txt``. The specification therefore also names a preamble within the samples' range.

Bench
-----

Commit 7cd4d74 adds the start checks to the offsets case before the mend: 21 clean 16-QAM and 64-QAM bursts with
symbol 0 at 7.0 to 7.5 samples, the example above among them, and three modems whose clean 16-QAM bursts each arrive
0.15 to 0.25 sample after the one before, from samples 0, 3 and 6, each reading the offsets that the one before wrote
back. Every case writes ``sent.hex``, and the bench compares the marked decisions with the symbols sent besides
comparing every word with the model's. For each clean burst the generator marks the symbols decided right from every
start in a window of up to half a sample around symbol 0 and wrong from a start a sample either side.

``signoff run signoff/ubr.toml --only lock,design,bench`` on 7cd4d74, whose RTL and model are still the old ones,
failed the offsets run on five bursts and passed the other 14 items. After the mend, ``make function NUM_THREADS=4``
on b1a371e passed lock, design, bench (15 of 15), coverage (99.6% of lines, 97.7% of branches), mutants (28 of 30,
and 18 of 20 in control logic) and faults (2 of 2), and the model's 66 unit tests passed, where 19 failed on 7cd4d74.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Tag
     - Burst
     - Checked wrong on 7cd4d74 (data, preamble)
     - After the mend
   * - 20
     - 64-QAM, symbol 0 at 7.45 (the example)
     - 86 of 176, 4 of 8
     - 0
   * - 25
     - 64-QAM, symbol 0 at 7.42
     - 51 of 136, 6 of 11
     - 0
   * - 2d
     - 16-QAM, symbol 0 at 7.47
     - 0 of 136, 1 of 19
     - 0
   * - 41
     - chain from sample 0, 16-QAM
     - 0 of 136, 1 of 21
     - 0
   * - 5f
     - chain from sample 6, 16-QAM
     - 0 of 136, 1 of 19
     - 0

The bench fails a run whose count of decisions compared with the symbols sent differs from the count that
``sent.hex`` marks. No case file can make the two differ, so that check was seen to fail on a copy of the bench
whose count leaves out the preamble decisions (9,320 counted against 10,283 marked in the offsets run).

Layout
------

The mend changes the preamble and context units, so the block was laid out again from ``rtl/``, which now also holds
release 1.4's reset gating. Two runs on 2026-12-23 and 24, both at 8 threads, made and signed off the layout.

* Layout run 1 started in a fresh clone with an empty ``build/`` from an earlier version of 419cb74 with the same
  ``rtl/``, flow, constraints and scripts, ran ``make signoff-base NUM_THREADS=8`` (the target that 19c5d0f renames
  ``make signoff``), and was moved to b1a371e before its sign-off step, so that the sign-off command judged the bench
  and cases of b1a371e. From 22:27 to 01:00 (2 h 33 min, peak 15.6 GiB resident), it gave ``SIGNOFF PASS ubr: 30
  passed; not applicable: frozen, antenna, rebuilt, levels``. Every project check passed but ``make check-margins``:
  ``MARGIN func_hold_FF_ps 3.528 >= +5.0 FAILS``, and make exited 2.
* The first ECO round had repaired hold to +10.0 ps at FF, and its route took one endpoint back to +3.5 ps. The
  second round acted only on a negative slack, so it left it. Commit 110daff lets a round act on a ``func`` slack
  under the release margin of 5 ps (``ECO_REPAIR_BELOW_PS``).
* Layout run 2 ran ``make signoff NUM_THREADS=8`` in a fresh clone of 110daff whose ``build/`` was a copy of run 1's.
  Make took every stage up to detailed route from that copy, since their inputs' content had not changed, and ran the
  ECO stage, the final stage and the sign-off again, from 00:07 to 01:31 (1 h 24 min, peak 15.6 GiB, exit 0). The
  first ECO round repeated run 1's. The second saw ``setup 5.9 ps, hold 3.5 ps (func)``, inserted 5 hold buffers and
  routed them with no marker. It gave ``SIGNOFF PASS ubr: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels``, the record check 16 of 16, and every project check passed.

The figures below are layout run 2's unless a column names run 1. Release 1.4's are from its release run of 45af0d6.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Run 1 (b1a371e)
     - Run 2 (110daff)
   * - setup, ``func`` at SS
     - +5.34 ps
     - +5.91 ps
     - +5.92 ps
   * - hold, ``func`` at FF
     - +5.11 ps
     - +3.53 ps
     - +8.80 ps
   * - hold, ``func`` at SS
     - +17.9 ps
     - +27.3 ps
     - +27.2 ps
   * - setup, ``shift`` at SS
     - +5.04 ns
     - +5.05 ns
     - +5.05 ns
   * - synthesized, placed cells
     - 85,225, 88,136
     - 86,148, 88,041
     - 86,148, 88,046
   * - hold buffers
     - 1,622
     - 1,358
     - 1,363
   * - SLVT cells
     - 2,755
     - 2,493
     - 2,493
   * - power outside the macros
     - 38.09 mW
     - 37.63 mW
     - 37.63 mW
   * - clock pin slew at TT
     - 55.3 ps
     - 58.9 ps
     - 58.9 ps
   * - port registers from the mean arrival
     - 24.9 ps
     - 24.2 ps
     - 24.2 ps
   * - clock latency, skew at SS
     - 444.6 ps, 61.0 ps
     - 427.2 ps, 56.7 ps
     - 427.2 ps, 56.7 ps
   * - utilization, floorplan and routed
     - 53.93%, 55.47%
     - 54.12%, 55.54%
     - 54.12%, 55.54%
   * - wire, markers
     - 552 mm, 0
     - 552 mm, 0
     - 552 mm, 0
   * - worst rail drop
     - 1.06%
     - 1.06%
     - 1.06%

Run 2's hold buffers by class are 715 logic, 151 mixed, 392 scan crossing, 37 scan port and 68 SRAM. Its latency
check gave ``staging read to east port: 19 to 19 cycles over 8048 symbols`` and ``carrier loop: 8 to 8 cycles``,
its scan check ``16 chains of 840 to 841 flops, 13441 flops``, and its SDC view check a worst difference of 0.0009
ps at 182 of 183 ports in each view. The hand-off checksums begin ``0d6e0574`` (GDS) and ``3068657c`` (DEF). The
routed block is ``routed_1.5.png``, drawn by ``make final-image`` in run 2.

Layout run 2 reused run 1's stages. The release run of release 1.5 (``release_1.5.rst``) then built the same
layout from an empty folder in one command, with the same final DEF, GDS and database. The clock pin slew at
TT is 58.9 ps against the limit of 60 ps, closer than release 1.4's 55.3 ps.
