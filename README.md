# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs.

Release 1.1 is commit 4da1e39 (tag `v1.1`). From a fresh clone of that commit with an empty `build/`, `make
signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` ran as one command (03:15 to 05:15 on 2026-12-22, 2 hours) and gave
`SIGNOFF PASS` (30 checks passed, 4 not applicable, nothing pending), all 16 recorded figures within 2% of the
record `runs/signoff.csv`, and every check of the project's own passed (`runs/release_1.1.rst`). The block is
signed off at 1.024 GHz with +8.4 ps of setup slack at SS and +7.0 ps of hold slack at FF. Release 1.1 keeps the
function, outline, constraints and margins of release 1.0 and holds 1,635 hold buffers against 4,217, with 38.11 mW
outside the macros against 40.41 mW. The commits after 4da1e39 add run records, documents and analysis scripts, and
change nothing that `make signoff` reads.

Release 1.0 is commit c34f27a (tag `v1.0`). From a fresh clone of that commit with an empty `build/`, `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--release` ran as one command and gave `SIGNOFF PASS` (30 checks passed, 4 not
applicable, nothing pending), compared within 2% with the record of sign-off 7, and every check of the project's own
passed (`runs/release_1.0.rst`): +8.5 ps of setup slack at SS and +8.3 ps of hold slack at FF. Later commits change
the flow, so release 1.0 is built from its own commit.

![Routed block of release 1.1 (4da1e39): staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed_1.1.png)

The specification is in `doc/specification.rst`, the port-level interface in `doc/interface.rst`, the review
findings with their covering runs in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are in `runs/`; `runs/runs.rst` lists every run that decided something.

## Targets and results

Figures come from release 1.1 (fresh clone of 4da1e39, `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`, 03:15
to 05:15 on 2026-12-22). Release 1.0's are in `runs/release_1.0.rst` and set against these in
`runs/release_1.1.rst`. The block is flat, so its flat timing is the timing of this level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +8.4 ps (`func`, SS); hold +7.0 ps (FF), +25.3 ps (SS); `shift` setup +5.04 ns, hold +7.0 ps; 55,222 endpoints timed | release 1.1 |
| Outline | die of at most 54,300 um2, about 1.1 tall to 1 wide, 54% utilization at the start | 222.156 x 244.350 um (54,284 um2), fixed at RTL freeze; 53.93% at the floorplan | release 1.1 |
| Stall test | random `e_ready` patterns give the symbols and reports of an unstalled run | three stalled passes equal the unstalled pass on the RTL and on both netlists; a planted fault in one carrier stage's gate is caught | release 1.1 (`+test=seven +then=compare`) |
| Throughput | at least 1,000 symbols per 1,000 cycles with eight bursts tracking | 1,000 | release 1.1, bench run `workload` |
| Bench | every run passes on the RTL, the synthesized and the final netlist | 12 of 12 runs on the RTL; 24 gate-level items on both netlists | release 1.1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | release 1.1 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | release 1.1 |
| Equivalence with the RTL | final netlist against the RTL (`rtl`) and the synthesized netlist (`equiv`) | both pass with `scan_en` at 0 (scan outputs not compared); 316 of 40,807 compare points of `rtl` rest on 20,000 random cycles, the rest proved | release 1.1 |
| Carrier loop latency | at most 8 cycles | 8 cycles | `make check-latency`, release 1.1 |
| Staging read to east port | at most 20 cycles, the same for every symbol | 19 cycles for all 8,048 symbols | `make check-latency`, release 1.1 |
| Control outputs after reset | never unknown, also with `e_ready` low | none unknown in 4,000 cycles | `make check-reset-x`, release 1.1 |
| Clock tree | port registers within 5% of the period (48.8 ps) of the mean arrival, clock pin slew at most 60 ps at TT | port registers within 31.9 ps of the mean at SS (24.6 at FF); clock pin slew 55.2 ps at TT; mean insertion 443.9 ps at SS, skew 64.9 ps | release 1.1 |
| Scan | 16 chains from `scan_in` to `scan_out`, shifted at 100 MHz | 16 chains of 837 or 838 flip-flops shift through on the final database | `make check-scan`, release 1.1 |
| Routing | no overflow, no marker, M1 to M7 | overflow 0 at global route; 0 router markers after detailed route and after the first ECO round (the second had nothing to repair); no DRC deck violation in the 115 windows that the deck ran on; 552 mm of wire | release 1.1 |
| Power | from the workload's activity | 81.3 mW over the workload run (internal 44.4, switching 15.7, leakage 1.2; clock network 6.7, flip-flops 9.1, combinational 22.3, macros 43.2) | release 1.1 |
| Static IR | at most 3% per rail, with sources at the assumed chip M8 crossings (24 um pitch) | 1.06% (7.4 mV), worst rail | release 1.1 |
| Utilization | 54% of the core at the floorplan | 53.93% at the floorplan, 55.47% routed with taps (limit 58%) | `make check-utilization`, release 1.1 |
| SLVT share | at most 32% of cells | 3.17% of 88,151 cells (2,796 SLVT) | `make check-slvt`, release 1.1 |
| Size | about 52,000 placed cells | 88,151 placed cells (85,346 synthesized, 13,404 flip-flops, 1,635 hold buffers) with `EQ_TAPS` = 4 | release 1.1, `runs/first_synthesis.rst` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, with `--release` and the record compared | release 1.1 |

## Release 1.1 aims

Release 1.0 and release 1.1 are the final databases of their release runs. The record run of 96566bc, which the
release run of 4da1e39 compared with, gave the same figures. Hold buffers are
counted by the endpoints that they reach and by the stage that added them (`make hold-reports`,
`runs/hold_classes.rst`); the power split is the sign-off command's, on the same workload
(`runs/power_recovery.rst`).

| Aim | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|
| Hold buffers, all | 4,217 | 1,635 | at most 2,500: yes |
| Scan inputs, tree stage and recovery | 686 | 332 | at most 300: no |
| SRAM inputs, tree stage and recovery | 1,978 | 96 | at most 150: yes |
| ECO rounds | 329 | 175 | at most 100: no |
| Logic between gates before routing, with global route's repair | 1,224 | 1,032 | at most 1,950: yes |
| Power outside the macros | 40.41 mW (clock 9.15, flip-flops 9.01, combinational 22.24) | 38.11 mW (clock 6.71, flip-flops 9.10, combinational 22.30) | at most 36.4 mW: no |
| SLVT cells | 4,110 | 2,796 (3.17% of 88,151) | at most 4,110: yes |
| Worst setup at SS, worst hold at FF (`func`) | +8.5 ps, +8.3 ps | +8.4 ps, +7.0 ps | at least +5 ps: yes |
| Placed cells, cell area | 92,000, 13,483 um2 | 88,151, 13,012 um2 | |
| Clock skew, port registers, clock pin slew at TT | 49.3 ps, 20.7 ps, 40.8 ps | 64.9 ps, 31.9 ps, 55.2 ps | port registers within 48.8 ps, slew at most 60 ps: yes |
| Wire, static IR | 532 mm, 1.06% | 552 mm, 1.06% | IR at most 3%: yes |

Three aims stand missed with their best figures and causes:

- Scan inputs, 332 (best 274, in the record run of 2a77980, which failed the clock pin slew limit). The crossings
  between gated branches pay the 5% derates on both unshared subtrees below the gates, which no order of the chains
  removes. Five band orders were judged, and the kept one (each crossing leaves a branch's latest flip-flop and
  enters the next one's earliest, leaves by arrival, branches of a band from the latest to the earliest) took the
  crossings under the margin from 446 to 208 on run 2's tree, for 31 mm more scan wire.
- ECO rounds, 175 (best 116, run 2). The ECO mends what extraction finds under the margin and the global route
  estimate does not. On the record run of 96566bc (whose databases equal release 1.1's by every figure) the
  estimate missed 188 of the extraction's 195 endpoints under the margin. Split along the 196 paths, the estimate's
  data paths are close (+0.6 ps on average on logic paths, +6.9 ps on SRAM inputs), but it puts the launch clock
  about 5 ps later than the capture side: the missed endpoints are those where its clock arrivals at the two
  registers err in opposite directions (`runs/rc_correlation.rst`). Three remedies were tried. A layer-by-layer
  correlation of the estimates with release 1.0's extraction found only 80 of that extraction's 222 endpoints and
  read setup 11 ps optimistic. Repairing hold at global route on both the kit's and the correlated values took the
  ECO's buffers from 175 to 123 but added 111 at global route. Routing the clock nets in detail before global
  route's repair, judged at global route, would find 69 of the 195 (15 with the estimate), invent 31 and read setup
  22 ps pessimistic, since the clock routed alone lacks its neighbours' coupling; by the record's ratio about 117
  ECO buffers would remain (an estimate, not a routed run). Even the finished layout's clock parasitics put into the
  estimate find only 105 of the 195. None was taken.
- Power outside the macros, 38.11 mW (best 37.62, the record run of 2a77980). The recovery step
  (`repair_timing -recover_power`) moved it by under 0.1 mW; regrouping each clock gate's registers under fewer
  buffers, then larger groups, took the clock network from 9.15 to 6.71 mW. The rest is the flip-flops' clock pins
  behind enabled gates and combinational logic already at the smallest sizes the flow allows; only an RTL change
  could move it, and none was made.

The SRAM class met its aim once the hung SRAM clocks took repeaters (run 3, `runs/hold_classes.rst`): a long
unbuffered wire has the same delay at FF as at SS and had left the table SRAMs behind the register mean at FF. The
record run of 2a77980 failed the clock pin slew limit at TT (61.3 ps at six registers of one leaf routed on M2 and
M3); 96566bc splits leaf nets above 40 ps of estimated slew rather than 45, which passed at 55.2 ps but cost 343 hold
buffers and 0.5 mW, and moved the gated branches' means at FF apart (37.2 ps against 25.4), for a cause not traced.

## Closed and open

Closed: the specification, the interface, the review table and the integration notes; the reference model and its
generated cases; the RTL of every unit at full size; the self-checking bench with its twelve runs, mutants and
coverage (in CI); the constraints of both modes; the flow from synthesis through scan, clock tree, routing, an ECO
stage, fill, GDS and the hand-off views (`make views`: LEF, Liberty at SS and FF each from a session of its own,
netlist, SPEF at SS and FF, SDC of both modes); the project's own checks of scan chains, reset, utilization, SLVT
share, latencies, pin sides and macro orientation, each seen to fail on a bad input; sign-off and releases 1.0 and
1.1 from a fresh clone.

On the way there: synthesis names each flip-flop after its RTL register bit, so the `rtl` check pairs them; the
staging SRAM pairs stand 0.48 um apart, and detailed route leaves no marker; a second ECO round on its own
extraction mends what the first leaves; the outline is fixed at its RTL freeze figures and meets the locked die area
goal; the clock tree aligns the gated branches, which brought the clock skew from 95.3 ps (sign-off 5) to 49.3 ps
and the port registers from 43.5 to within 20.7 ps of the mean (`runs/clock_spread.rst`); the scan stitch keeps each
gated branch's leaves together, which took the hold buffers from 5,587 (sign-off 6) to about 4,000; the ECO route
runs in one pass without the DRT-1231 stop or the stale markers (`runs/eco_route.rst`); the delay buffers' nets are
named apart from the buffers, so the final netlist reads; every port buffer stands at its pin, which took the
`e_ready` port paths from +0.2 ps (sign-off 7) to +23.8 ps (`runs/port_buffers.rst`, `runs/stall.rst`). The stall
comparison against an unstalled run, with its planted fault, and the mid-traffic reset with an access in the first
cycle after reset pass on the RTL and both netlists (`doc/design_review.rst`). The stall and carrier loop records
(`runs/stall.rst`, `runs/carrier_loop.rst`) follow the paths from sign-off 5 to release 1.0. The markers that a
fresh `drt::check_drc` gives on a routed database are artefacts of the check's own work tiles, none a rule violation
(`runs/check_drc.rst`). The bench checks that nothing is offered or accepted from the second edge at which `rst_n` is
sampled low, in every reset that it applies; its mid-traffic reset meets three queued done reports and a waiting
last symbol, and the `reset` run offers a beat in the first cycle after the power-up reset, whose report and symbol
halves were each seen to fail on a faulted copy (`runs/reset_checks.rst`).

Closed for release 1.1: the release run from a fresh clone of 4da1e39 (`SIGNOFF PASS` with `--release`, every
project check passed). The hand-off SDC views hold every port delay as a number resolved from the final layout and
read without any file of the sign-off command, and `make check-views-sdc` shows that each gives the port slacks of
the constraints in a plain OpenSTA session (on release 1.1's final database, within 0.0009 ps at 182 of 183 ports;
`doc/integration.rst`, whose figures are release 1.1's). Hold buffers are counted by class and stage, and the SRAM
(96 against 150), logic with global route (1,032 against 1,950) and total (1,635 against 2,500) aims, the SLVT count
(2,796 against 4,110) and the margins (+8.4 and +7.0 ps against +5) are met. The review's findings P1 to P5 stand in
`doc/design_review.rst` with their runs. The locked bench and cases are unchanged.

Open:

- Release 1.1's missed aims: power outside the macros is 38.11 mW against the aim of 36.4 mW, and the scan (332
  against 300) and ECO (175 against 100) classes of hold buffers stand above their aims, each after three attempts
  (section above). The power recovery step adds hold buffers (46 in release 1.1) and gives no power on this
  workload; it stays for the SLVT count. The clock pin slew at TT is 55.2 ps against the limit of 60: the limit binds
  at the gated leaves routed on M2 and M3, and the tree's leaf split sees only a placement estimate.
- Two clock tree buffers of release 1.1, `clkbuf_leaf_43_clk` and `delaybuf_55_clk` (BUFx12), drive nets with no
  load in the final database. Their inputs load the tree and they take power for no use. The cause, read from
  `flow/cts.tcl` and the final netlist: when the tree step moves a clock gate's clock pin up to its driver's input
  net (`earlier_gate`), it removes the driver only if it is one of the flow's own delay buffers; these two were the
  tree builder's, and the gates `u_equalizer.g_ctx[3].u_history_gate` and `u_equalizer.g_ctx[2,4,5].u_history_gate`
  now sit on their input nets. They were found after the release run, so they stay in release 1.1; removing any
  buffer that a move leaves without a load is the fix, not made or run.
- CI time against the aim of 20 minutes: the last landing's CI (4da1e39) passed in 717 s, the two before (b822ca4,
  f01f518) in 925 s and 1,415 s, so the time depends on the CI machine and landings within the aim do not close it. A
  local `.ci/run` of 07b82a2 from a fresh clone with an empty home folder, with nothing else running, passed in
  680 s, global placement taking 467 s of it, and one of a26ed40 in 717 s. Its long pole is the flow through global placement, and 12 of global placement's 16 minutes go into one rebuffering pass in its first timing-driven
  iteration, which removes the synthesis buffers. Removing them before placement took global placement to 5.3
  minutes but cost 4.1 ps of setup and 440 hold buffers at global route, and moving the timing-driven iterations
  did not make the pass faster, so neither is taken (`runs/ci_time.rst`). The model's unit tests now run beside the
  flow rather than ahead of it (about 50 s).
- The reset bench prints, but does not bound, the edge at which `w_ready` rises after reset, since the interface says
  only that it can rise after edge H + 1; its check on bursts cut by a reset watches only tags with no output
  expected after the reset.
- The crossing rule of the ECO lowers the risk of a DRT-1231 stop but the router recreates such crossings (244 kept
  nets in release 1.0's first round). The in-session retry stays as a fallback; it reuses the router's stale
  state, so if it acts, only the second round's fresh session clears its markers. It did not act in sign-offs 6 and
  7 or in release 1.0.
- The block is 70% above the planned 52,000 cells (88,151 placed in release 1.1, 92,000 in release 1.0, 85,346
  synthesized). The state of eight contexts, the pipeline registers and the hold buffers account for it; no function
  was cut.
- Two mutants survive that change nothing at the ports (an equalizer saturation compare bit that no value can
  reach, and the reset of a written-beat counter that is cleared again before any use). Two control mutants
  survive for the same reason (a clock gate enable that only adds loads of the same data, and a CORDIC half-step
  that gives the same phase). A planted fault in which the carrier loop's frequency integrator ignores the
  registered ready cannot be caught at the ports, since it stores the same value again.
- The per-stage valid and context registers with their clock gates are written out again in the interpolator,
  equalizer, carrier and timing loop units (about 50 lines each); one shared stage module would serve them all.
- The case generator's 64-QAM frequency acquisition limit with the cases' loop gains is 94 phase units per symbol
  (QPSK 1,400, 16-QAM 920); the acquisition case documents the limits it uses.
- SRAM timing and power rest on the kit's typical-only SRAM views and the stated macro power, so they are estimates;
  the GDS holds the SRAMs as empty cells, which the sign-off command takes as black boxes by their LEF pins. The SS
  and FF SPEF views come from one extraction, since the kit has one set of rules.
- The DRC deck of the sign-off command ran on 115 of the die's 575 windows; the other windows were not checked.

## Building and testing

The tools are the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest, and the ASAP7 kit of the OpenROAD flow
scripts under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/ubr.toml` counts as
signed off.

The test command is `make test`, which `.ci/run` calls. It runs two parts side by side with pinned thread counts:
the model's unit tests followed by the sign-off command's lock, design, bench, coverage, mutant and fault checks (7
jobs), and the flow through global placement with its floorplan check and `signoff run --early` on the placed
database (8 threads). CI ran it in 717 s on the landing of 4da1e39 (925 s and 1,415 s on the two before).

`make signoff` rebuilds every result from the committed files: all stages to GDS, the complete sign-off run, the
hand-off views, the picture of the routed block, the stall and carrier loop path reports and the project's own
checks. From a fresh clone of 4da1e39 it ran as one command in 2 hours with 8 threads, at up to 19.5 GB of memory
(release 1.1, `runs/release_1.1.rst`), beside analysis sessions of 3 and 4 threads; detailed route and the two ECO
rounds took 33 minutes of it. Release 1.0's run from c34f27a took 3 hours 23 minutes.
With `SIGNOFF_ARGS=--release` the sign-off command applies the release bars and compares the record
`runs/signoff.csv`; with `SIGNOFF_ARGS=--record` it writes the record instead.

| Command | Result |
|---|---|
| `make model` | model unit tests |
| `make cases` | regenerates `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages, each saving a database under `build/flow/` |
| `make cts`, `make recovery`, `make groute`, `make droute`, `make eco`, `make final` | clock tree (with scan stitching on the tree), power recovery, global route, detailed route, ECO in two rounds on the routed database (the second on its own extraction of the first), fill with database, DEF and GDS |
| `make views` | LEF, Liberty (SS, FF), netlist, SPEF (SS, FF), SDC (both modes at SS and FF) under `build/flow/views/`; `make check-views-sdc` compares the SDC views' port slacks with the constraints' |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make power-sources` | the IR feed points in `signoff/ubr.power.toml`, from the power grid |
| `make path-reports` | worst stall and carrier loop paths of the final database, SS and FF, under `build/flow/reports/` |
| `make signoff` | everything above and the complete sign-off run |
| `make cell-count` | per-unit cell count at `EQ_TAPS` 4, 5 and 6 |
| `make hold-reports` | hold endpoints by class before repair, and the final database's hold buffers by class and stage, `runs/hold_classes.rst` |
| `make rc-layers`, `make rc-gap` | per-layer RC of the estimates against a routed database's extraction, and the timing gap between them, `runs/rc_correlation.rst` |
| `scripts/clock_first_gap.sh FLOW_BUILD OUT` | routes a global-routed database's clock nets alone, and compares the FF hold endpoints that global route would see with them, with the estimate and with the extraction, then splits the estimate's hold gap along the paths, `runs/rc_correlation.rst` (its header gives the environment it needs) |
| `make power-report POWER_DB=...` | workload power at TT of a flow database (global route by default) with the last sign-off run's activity, `runs/power_estimate.rst` |
| `make flow-ci` | the flow through global placement with its checks and `signoff run --early` |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.
