Closed and open items
=====================

The latest release is 1.5 (``release_1.5.rst``), the layout that the flow builds from ``rtl/`` with release 1.4's
reset gating and the mended start estimate (``start_estimate.rst``). Release 1.4 (``release_1.4.rst``) was a
functional change made on the routed layout of the base-layer release 1.3 (``release_1.3.rst``), which followed the
metal-only release 1.2 (``release_1.2.rst``) and release 1.1 (``release_1.1.rst``). The specification, the interface, the review table and
the integration notes are complete. So are the reference model and its generated cases, the RTL of every unit at full
size, the self-checking bench with its twelve runs, mutants and coverage (run in CI), and the constraints of both
modes. The flow runs from synthesis through scan, clock tree, routing, an ECO stage and fill to GDS and the hand-off
views. ``make views`` writes LEF, Liberty at SS and FF (each from a session of its own), the netlist, SPEF at SS and
FF, and SDC of both modes. The project's own checks of scan chains, reset, utilization, SLVT share, latencies, pin
sides and macro orientation, clock loads and the release margins have each been seen to fail on a bad input.
Sign-off and every release were run from a fresh clone.

Closed
------

Flow and layout
~~~~~~~~~~~~~~~

Synthesis names each flip-flop after its RTL register bit, so the ``rtl`` check pairs them. The staging SRAM pairs
stand 0.48 um apart, and detailed route leaves no marker. A second ECO round on its own extraction mends what the
first round leaves. The outline is fixed at its RTL freeze figures and meets the locked die area goal. The delay
buffers' nets are named apart from the buffers, so the final netlist can be read.

The ECO route runs in one pass, without the DRT-1231 stop or the stale markers (``eco_route.rst``). The markers that a
fresh ``drt::check_drc`` gives on a routed database are artefacts of the check's own work tiles, and none of them is a
rule violation (``check_drc.rst``).

Three changes moved the figures that follow:

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Before
     - After
     - Record
   * - the clock tree aligns the gated branches
     - clock skew
     - 95.3 ps (sign-off 5)
     - 49.3 ps
     - ``clock_spread.rst``
   * - the clock tree aligns the gated branches
     - port registers from the mean arrival
     - 43.5 ps (sign-off 5)
     - within 20.7 ps
     - ``clock_spread.rst``
   * - the scan stitch keeps each gated branch's leaves together
     - hold buffers
     - 5,587 (sign-off 6)
     - about 4,000
     - ``signoff_7.rst``
   * - every port buffer stands at its pin
     - setup of the ``e_ready`` port paths
     - +0.2 ps (sign-off 7)
     - +23.8 ps
     - ``port_buffers.rst``, ``stall.rst``

Start estimate
~~~~~~~~~~~~~~

A clean burst with a preamble of 16 symbols or more, at a level P no lower than its data's largest component level
and within the samples' range, starts within half a sample of its symbol 0 wherever symbol 0 lies from sample 0 to
sample 8, with the stored fraction exact or up to 0.2 sample off. The model gave no start further off in 18,000
bursts at the cases' levels, where the rule of 30a359b gave up to 309 in 3,000, none in any row of 20,000 whose
level meets the condition, and none in 200,000 for each modulation at its data's level with 16 preamble symbols. The
model's unit tests over twelve profiles and six arrival chains pass. The bench checks 21 clean bursts with symbol 0
at 7.0 to 7.5 samples and three modems' arrival chains against the symbols sent, and 30a359b fails five of them
(``start_estimate.rst``).

Tests
~~~~~

The stall comparison against an unstalled run, with its planted fault, and the mid-traffic reset with an access in
the first cycle after reset pass on the RTL and on both netlists (``doc/design_review.rst``). The stall and carrier
loop records (``stall.rst``, ``carrier_loop.rst``) follow the paths from sign-off 5 to release 1.0.

In every reset that it applies, the bench checks that nothing is offered or accepted from the second edge at which
``rst_n`` is sampled low, that ``w_ready`` rises at exactly edge H + 1, and that the rises checked match the resets
applied. After every reset each word must come from traffic accepted after it. Its mid-traffic reset meets three
queued done reports and a waiting last symbol, and after it each word of a cut tag must be the case's next expected
word of that tag, in order, including tag 33, which the case uses again. The ``reset`` run offers a beat in the
first cycle after the power-up reset, and the report and symbol halves of that check were each seen to fail on a
faulted copy. The rise, the count, the origin rule and the cut-burst check were each seen to fail on faulted copies,
and a copy whose ``w_ready`` rises at edge H + 2, which the earlier bench passed, fails all twelve runs (run record
Reset checks). In the record run of c537967 they passed on the RTL (bench, 15 of 15) and on both netlists
(gatesim, 24 of 24).

Release 1.4
~~~~~~~~~~~

In release 1.3 a reset of one edge let a beat be accepted at edge H and then dropped (run record Reset checks,
One-edge reset). Release 1.4 holds ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid`` at 0 while the west register of
``rst_n`` is 1, so no port makes a transfer from the edge after ``rst_n`` is first sampled low until the internal
reset has ended, whatever the length of the reset. The interface document (Reset) no longer asks for two low edges. The bench now applies one-edge resets (a power-up reset in ``config`` and every reset of the ``reset_one_edge``
pass), and they passed on the patched RTL and on both netlists in the record run of 4c5413c, where release 1.3's RTL
fails them (``runs/release_1.4.rst``). The release run of 45af0d6 from a fresh clone with an empty ``build/`` gave
``SIGNOFF PASS`` with ``--release``, the frozen and lock checks among its 31, the start's checksums equal to release
1.3's, and every project check passing, the margins among them.

Release 1.3
~~~~~~~~~~~

The tree step removes every clock repeater that its edits leave without a load, whoever built it, so the final
stage's own database passes ``make check-clock-loads``; it removed ``clkbuf_leaf_43_clk`` and ``delaybuf_55_clk``,
the two buffers that release 1.2 tied off. Each ECO round routes in sessions of its own from its edited database,
with a new session after a DRT-1231 stop (``eco_route.rst``). The hand-off files repeat byte for byte between two
builds of one commit, the SPEF apart from its ``*DATE`` line, and each release record lists their checksums.
``make signoff`` runs the margin check on the hand-off database, so a release run fails under a margin. The
metal-only stage runs from a committed change list, empty in release 1.3 (``release_1.3.rst``).

Release 1.1
~~~~~~~~~~~

The release run from a fresh clone of 4da1e39 gave ``SIGNOFF PASS`` with ``--release``, and every project check
passed. The hand-off SDC views hold every port delay as a number resolved from the final layout, and they are read
without any file of the sign-off command. ``make check-views-sdc`` shows that each view gives the port slacks of the
constraints in a plain OpenSTA session. On release 1.1's final database they agree within 0.0009 ps at 182 of 183
ports (``doc/integration.rst``, whose figures are release 1.1's).

Hold buffers are counted by class and stage. The SRAM aim (96 against 150), the aim for logic with global route
(1,032 against 1,950) and the total aim (1,635 against 2,500) are met, as are the SLVT count (2,796 against 4,110) and
the margins (+8.4 and +7.0 ps against +5). The review's findings P1 to P5 stand in ``doc/design_review.rst`` with
their runs. The locked bench and cases are unchanged.

Open
----

Start estimate
~~~~~~~~~~~~~~

- At an end of the search range the missing neighbour comes from the curvature of the 0.25 roll-off pulse at two
  samples per symbol. A burst whose pulse the modem's pre-equalizer leaves distorted moves the estimate at offsets 0
  and 8. Start accuracy was measured on clean bursts only, with no noise and no frequency offset.
- A preamble weaker than its data's largest component level can be outweighed by the first data symbols: with P = 1
  a 64-QAM burst of 16 preamble symbols started up to eight samples off in 843 of 20,000 draws, and with 16 symbols
  8-QAM at P = 1, 32-QAM at P = 3 and 64-QAM at P = 3 started a sample off in 4, 1 and 2 of 200,000. Several of
  the cases' profiles lie below their data's level (8-QAM at P = 1, 32-QAM at P = 3, 64-QAM at P = 5), where the
  bench compares the RTL with the model but no start figure is stated. The figure at the data's level rests on
  draws, not on a bound (``start_estimate.rst``, Preamble level).
- A preamble whose components pass the samples' full scale can start a sample off: QPSK at P = 3, 1.05 times full
  scale, did so in 4 of 20,000 draws with the stored fraction up to 0.2 off.
- The bench sees a start a sample off through its decisions. For 16-QAM such a start can leave as few as one wrong
  checked decision, so the check has little to spare.
- The case generator looks for a window of starts around each clean burst's symbol 0 whose decisions separate the
  two candidates, and stops if a burst has none. The clean bursts draw from a generator of seed 19, for which every
  burst has a window under the old and the mended rule. With each of seeds 20 to 24 a burst had none under one
  rule or both.
- The bench's check that it compared as many decisions with the symbols sent as ``sent.hex`` marks can fail only
  on a faulty bench. It was seen to fail on a copy whose count leaves out the preamble decisions.

Reset checks
~~~~~~~~~~~~

- The bench prints how many of its resets were one edge long but does not check that count against the runs' plan.
- Control mutant 110 (a frozen clock gate's reset term) is caught by one reset of one case, ``reset_frozen``.
- The ``reset`` run stops at its first pass on release 1.3's RTL, so ``reset_one_edge`` and ``reset_frozen`` were
  seen failing there only on a scratch copy of the bench.

Power outside the macros
~~~~~~~~~~~~~~~~~~~~~~~~

Power outside the macros is 37.63 mW in release 1.5 and 38.09 mW in releases 1.4 and 1.3 (38.11 mW in release 1.1) against the aim of 36.4 mW, after
three attempts (Missed aims in
``release_1.1.rst``, and ``power_recovery.rst``). The power recovery step adds hold buffers (46 in release 1.1) and
gives no power on this workload. It stays in the flow for the SLVT count.

Scan and ECO hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan class (329 in releases 1.4 and 1.3, 332 in release 1.1, against 300) and the ECO class (196, 175, against 100) of
hold buffers stand above their aims, the release 1.1 figures after three attempts each. The causes and the attempts are given under Missed aims in ``release_1.1.rst``, with the detail
in ``hold_classes.rst`` and ``rc_correlation.rst``. Release 1.5 has 1,363 hold buffers, 392 of them on
scan crossings and 37 on scan ports, and its classes by stage were not taken.

Clock pin slew
~~~~~~~~~~~~~~

The clock pin slew at TT is 58.9 ps in release 1.5 and 55.3 ps in releases 1.4 and 1.3 (55.2 ps in
release 1.2) against the limit of 60 ps. The limit binds at the gated leaves routed on M2 and
M3, and the tree's leaf split sees only a placement estimate. The record run of 2a77980 failed this limit
(``release_1.1.rst``).

CI time
~~~~~~~

CI aims at 20 minutes. The CI of the landing of 4da1e39 passed in 717 s, and the two landings before it (b822ca4,
f01f518) in 925 s and 1,415 s. The time depends on the CI machine, so landings within the aim do not close the item.
A local ``.ci/run`` of 07b82a2 from a fresh clone with an empty home folder, with nothing else running, passed in
680 s, and global placement took 467 s of it. One of a26ed40 passed in 717 s. One of afcdc62, which runs one configuration's
function checks where its predecessors ran two, passed in 858 s, with nothing else running, and one of 10b882f in
923 s.

The long pole is the flow through global placement. Of global placement's 16 minutes, 12 go into one rebuffering pass
in its first timing-driven iteration, which removes the synthesis buffers. Removing them before placement took global
placement to 5.3 minutes, but it cost 4.1 ps of setup and 440 hold buffers at global route. Moving the timing-driven
iterations did not make the pass faster. Neither change is taken (``ci_time.rst``). The model's unit tests (about
50 s) now run beside the flow rather than ahead of it.

Thin timing margins
~~~~~~~~~~~~~~~~~~~

Release 1.3 holds its ``func`` margins by 0.35 ps of setup at SS (+5.35 ps) and 0.11 ps of hold at FF (+5.11 ps),
against +8.4 and +7.0 ps in release 1.2. The second ECO round repairs only negative slack, so it leaves both as the
first round's route gives them. A rebuild that moves them by a few tenths of a picosecond fails ``make
check-margins`` (``release_1.3.rst``). Release 1.4's change keeps them at +5.34 ps and +5.11 ps (release run of
45af0d6). From 110daff a round also acts on a ``func`` slack under 5 ps, and release 1.5 holds +5.92 ps of setup at SS
and +8.80 ps of hold at FF, so setup stays the thin one (``release_1.5.rst``).

ECO routing sessions
~~~~~~~~~~~~~~~~~~~~

The crossing rule of the ECO lowers the risk of a DRT-1231 stop, but the router recreates such crossings. Since
release 1.3 a stop ends the routing session and make starts a new one from the round's edited database. That path
ran only on a scripted stop (``make eco ECO_FORCE_STOP=1``); no round has stopped on its own since 26146eb, and a
marker left after a round and three sessions that all stop were run only against a stand-in for ``openroad``
(``eco_route.rst``).

Cell count
~~~~~~~~~~

The block is 70% above the planned 52,000 cells, with 88,046 placed in release 1.5 (86,148 synthesized), 88,136 in release 1.4, 88,129 in release 1.3, 88,151 in release 1.1, 92,000 in
release 1.0 and 85,346 synthesized. The state of eight contexts, the pipeline registers and the hold buffers account for it, and no function
was cut. The choice of ``EQ_TAPS`` = 4 is in ``first_synthesis.rst``.

Surviving mutants and an uncaught fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 30 mutants drawn over all modules, two survive that change nothing at the ports. One is an equalizer
saturation compare bit that no value can reach, and the other is the reset of a written-beat counter that is cleared
again before any use. Of the 20 control mutants, two survive for the same reason. One is a clock gate enable that
only adds loads of the same data, and the other is a CORDIC half-step that gives the same phase.

A planted fault in which the carrier loop's frequency integrator ignores the registered ready cannot be caught at the
ports, because the integrator stores the same value again.

Repeated stage registers
~~~~~~~~~~~~~~~~~~~~~~~~

The per-stage valid and context registers with their clock gates are written out again in the interpolator,
equalizer, carrier and timing loop units (about 50 lines each). One common stage module would serve them all.

64-QAM acquisition limit
~~~~~~~~~~~~~~~~~~~~~~~~

With the cases' loop gains, the case generator finds a 64-QAM frequency acquisition limit of 94 phase units per
symbol, against 1,400 for QPSK and 920 for 16-QAM. The acquisition case documents the limits that it uses
(``tests/cases/acquisition/README.txt``).

SRAM views and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM timing and power rest on the kit's typical-only SRAM views and the stated macro power, so they are estimates.
The GDS holds the SRAMs as empty cells, which the sign-off command takes as black boxes by their LEF pins. The SS and
FF SPEF views come from one extraction, since the kit has one set of rules (``doc/integration.rst``).

DRC deck coverage
~~~~~~~~~~~~~~~~~

The DRC deck of the sign-off command ran on 115 of the die's 575 windows, and the other windows were not checked. In
release 1.1 it found no violation in the windows that it ran on.
