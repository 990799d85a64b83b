# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs. The machine's sign-off command passed it (`SIGNOFF PASS`)
in sign-off 5 (`runs/signoff_3.rst`), before the clock tree and ECO changes of this revision. Sign-off 6, from a
fresh clone of commit 301f93c with those changes, gave `SIGNOFF FAIL`: its layout meets timing, routing, DRC and
LVS, but the delay buffers of the clock tree shared their names with their nets, which no Verilog netlist can hold,
so every check that reads the final netlist stopped (`runs/signoff_6.rst`). The names are fixed in the flow (commit
1175d31); no fresh clone has run with the fix, so the block with this revision's clock tree is not signed off.

![Routed block of sign-off 6 (301f93c): staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed.png)

The specification is in `doc/specification.rst`, the port-level interface in `doc/interface.rst`, the review
findings with their covering runs in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are in `runs/`; `runs/runs.rst` lists every run that decided something.

## Targets and results

The block has been taken through every stage to GDS and through the complete sign-off run in both modes, `func` and
`shift`, at SS, TT and FF. `make signoff` ran as one uninterrupted command from a fresh clone of commit c0326f1
(sign-off 3, `runs/signoff_3.rst`); sign-offs 4 and 5 ran it again in that checkout, where the ECO stage and
everything after it were redone, the last at 887fc4c with the flow of 125b9d1. Figures come from sign-off 5 unless
the row says otherwise. Since then the clock tree aligns its gated branches (clock tree 4, `runs/clock_spread.rst`)
and the ECO routes in one pass (`runs/eco_route.rst`); those rows name their own runs. The block is flat, so its
flat timing is the timing of this level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +10.3 ps (`func`, SS); hold +10.0 ps (FF), +26.5 ps (SS); `shift` setup +5.05 ns, hold +10.0 ps; 55,222 endpoints timed | sign-off 5 |
| Outline | die of at most 54,300 um2, about 1.1 tall to 1 wide, 54% utilization at the start | 222.156 x 244.350 um (54,284 um2), fixed at RTL freeze | sign-off 5, floorplan of 6ee5868 (the same outline) |
| Stall test | random `e_ready` patterns give the symbols and reports of an unstalled run | three stalled passes equal the unstalled pass on the RTL and on both netlists (four starts each); a planted fault in one carrier stage's gate is caught | bench of 1a2941c (`+test=seven +then=compare`), on the netlists of sign-off 5 |
| Throughput | at least 1,000 symbols per 1,000 cycles with eight bursts tracking | 1,000 | sign-off 5, bench run `workload` |
| Bench | every run passes on the RTL, the synthesized and the final netlist | 12 of 12 runs on the RTL; gate-level runs pass on both netlists from four starts | sign-off 5 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off 5 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | sign-off 5 |
| Equivalence with the RTL | final netlist against the RTL (`rtl`) and the synthesized netlist (`equiv`) | both pass; 312 of 40,807 compare points of `rtl` rest on random runs, the rest proved | sign-off 5 |
| Carrier loop latency | at most 8 cycles | 8 cycles | `make check-latency`, sign-off 5 |
| Staging read to east port | at most 20 cycles, the same for every symbol | 19 cycles for all 8,048 symbols | `make check-latency`, sign-off 5 |
| Control outputs after reset | never unknown, also with `e_ready` low | none unknown in 4,000 cycles | `make check-reset-x`, sign-off 5 |
| Clock tree | port registers within 5% of the period (48.8 ps) of the mean arrival, clock pin slew at most 60 ps at TT | port registers within 43.5 ps of the mean; clock pin slew 40.6 ps at TT; mean insertion 405.6 ps at SS, skew 95.3 ps | sign-off 5 |
| Clock tree, aligned branches | (as above) | port registers within 21.8 ps of the mean; clock skew 52.5 ps, insertion 432.1 ps at SS, clock pin slew 40.5 ps at TT; setup +7.6 ps (SS), hold +9.7 ps (FF), `shift` setup +5.04 ns; 93,367 placed cells, 5,587 hold buffers and 429 branch delay buffers (sign-off 5: 5,467 and none) | sign-off 6 (301f93c), `slack` and `clocks` passing |
| Scan | 16 chains from `scan_in` to `scan_out`, shifted at 100 MHz | 16 chains of 837 or 838 flip-flops shift through on the final database | `make check-scan`, sign-off 5 |
| Routing | no overflow, no marker, M1 to M7 | overflow 0 at global route; 0 router markers after detailed route and after the second ECO round; no DRC deck violation in the 115 windows that the deck ran on; 522 mm of wire. Sign-off 6: 0 markers after detailed route and after an ECO round that routed in one pass, DRC and LVS passing | sign-offs 3, 5 and 6 |
| Power | from the workload's activity | 83.0 mW over the 8.6 us workload run (internal 45.9, switching 15.9, leakage 1.2; clock 8.5, macros 43.2) | sign-off 5 |
| Static IR | at most 3% per rail, with sources at the assumed chip M8 crossings (24 um pitch) | 1.06% (7.4 mV), worst rail | sign-off 5 |
| Utilization | 54% of the core at the floorplan | 53.93% at the floorplan, 56.47% routed with taps (limit 58%) | `make check-utilization`, sign-off 5 |
| SLVT share | at most 32% of cells | 4.45% of 92,837 cells (4,129 SLVT) | `make check-slvt`, sign-off 5 |
| Size | about 52,000 placed cells | 92,837 placed cells (85,346 synthesized, 13,404 flip-flops) with `EQ_TAPS` = 4 | sign-off 5, `runs/first_synthesis.rst` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` in sign-off 5: 29 checks pass, none open; `record` not compared, since the run wrote the record file. Sign-off 3 (fresh clone): `SIGNOFF FAIL`, `structure` and `electrical`; sign-off 4: `SIGNOFF FAIL`, `slack` (hold -3.9 ps). Sign-off 6 (fresh clone, aligned tree): `SIGNOFF FAIL`, 21 checks pass, eight fail on the netlist name clash and stand in `signoff/pending` | sign-offs 3, 4, 5 and 6 |

## Closed and open

Closed: the specification, the interface, the review table and the integration notes; the reference model and its
generated cases; the RTL of every unit at full size; the self-checking bench with its twelve runs, mutants and
coverage (in CI); the constraints of both modes; the flow from synthesis through scan, clock tree, routing, an ECO
stage, fill, GDS and the hand-off views (`make views`: LEF, Liberty at SS and FF each from a session of its own,
netlist, SPEF at SS and FF, SDC of both modes); the project's own checks of scan chains, reset, utilization, SLVT
share, latencies, pin sides and macro orientation, each seen to fail on a bad input; one uninterrupted `make signoff`
from a fresh clone (sign-off 3). Closed since sign-off 2: the `rtl` check passes (synthesis now names each
flip-flop after its RTL register bit and keeps registers with a constant next state), the staging SRAM pairs stand
0.48 um apart and detailed route leaves no marker, and no cell other than a buffer or inverter is left in a table
channel after the clock tree.

Closed since sign-off 4: the hold miss, by a second ECO round on its own extraction of the first round's result.

Closed since sign-off 5: the outline is fixed at its RTL freeze figures and meets the locked die area goal; the
clock tree aligns the gated branches, which brings the port registers within 17 ps of the mean at SS and FF after the
tree (`runs/clock_spread.rst`); the ECO route runs in one pass without the DRT-1231 stop or the stale markers, whose
causes are found (`runs/eco_route.rst`); the stall comparison against an unstalled run, with its planted fault, and
the mid-traffic reset with an access in the first cycle after reset (`doc/design_review.rst`); the stall and carrier
loop records (`runs/stall.rst`, `runs/carrier_loop.rst`, on the paths of sign-offs 5 and 6); the hand-off views
built from a clean checkout in sign-off 6; CI runs its two parts side by side; the markers that a fresh
`drt::check_drc` gave on every routed database are artefacts of the check's own work tiles, none a rule violation
(`runs/check_drc.rst`). The bench checks that nothing is
offered or accepted from the second edge at which `rst_n` is sampled low, in every reset that it applies. Its
mid-traffic reset meets three queued done reports and a waiting last symbol, none of which may appear after it, and
the `reset` run offers a beat in the first cycle after the power-up reset.

Open:

- Sign-off 6 (fresh clone of 301f93c) failed gatesim, equiv, rtl, structure, crossings, power, ir and parasitics,
  all on the name clash of the branch delay buffers; the items stand in `signoff/pending`. The flow names the nets
  apart since 1175d31. On a copy of sign-off 6's database with the nets renamed outside the flow, structure,
  crossings, equiv, parasitics, gatesim (24 of 24, the comparison run included), power (83.6 mW), ir (1.06%) and
  rtl passed in a check-only run (`runs/signoff_6.rst`); that is evidence, not a sign-off. A fresh clone of the
  fixed flow has not run. `make signoff` stopped its own checks at the scan simulation on the same clash; all of
  them passed afterwards (the scan simulation on the renamed copy). The netlist view of sign-off 6 holds the clash,
  so no view of this revision is ready for hand-off, and the record file is still sign-off 5's.
- Hold buffers stay near 4,500 at the tree stage against an aim of fewer than 2,000. They sit mostly on scan-in hops
  (2,110 directly in front of SI pins) and SRAM inputs (581), whose views ask for 50 ps of hold, not on the register
  spread. The delay buffers that align the branches at SS are BUFx2 cells, which leave branches up to about 47 ps
  apart at FF, so scan hops between branches still miss hold there. The scan stitch now keeps each branch's leaves
  together, which took the tree stage's hold buffers from 4,498 to 3,582 on sign-off 6's tree and passed global
  route (overflow 0, setup -32.2 ps); it has not run through routing and sign-off. Aligning at FF as well has not
  been run.
- Setup after global route is -26.9 ps with the aligned tree (-13.6 ps before) and -32.2 ps with the branch
  stitch; in sign-off 6 detailed route and the ECO brought it to +7.6 ps.
- The crossing rule of the ECO lowers the risk of a DRT-1231 stop but the router recreates such crossings (224 after
  the first round). The in-session retry stays as a fallback; it reuses the router's stale state, so if it acts,
  only the second round's fresh session clears its markers.
- The block is 80% above the planned 52,000 cells (93,367 placed in sign-off 6, 85,346 synthesized). The state of eight contexts,
  the pipeline registers and the hold buffers account for it; no function was cut.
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

The test command is `make test`, which `.ci/run` calls. It runs the model's unit tests, then two parts side by side
with pinned thread counts: the sign-off command's lock, design, bench, coverage, mutant and fault checks (7 jobs),
and the flow through global placement with its floorplan check and `signoff run --early` on the placed database (8
threads). A local run of `make test` on 943bcdb from a fresh clone, with an empty `HOME`, at 3 jobs and 4 threads beside
sign-off 6, passed in 23.9 minutes (the function part in about 14, the flow part in 23.3). The full thread counts, at
which CI runs against its aim of 20 minutes, were not timed here.

`make signoff` rebuilds every result from the committed files: all stages to GDS, the complete sign-off run, the
hand-off views, the picture of the routed block, the stall and carrier loop path reports and the project's own
checks. From a fresh clone of c0326f1 it ran as one command in 2 hours 36 minutes with 8 threads, at up to 19.1 GB
of memory (sign-off 3, `runs/signoff_3.rst`). Sign-off 6, from a fresh clone of 301f93c, is the first run of the
present flow from a fresh clone.

| Command | Result |
|---|---|
| `make model` | model unit tests |
| `make cases` | regenerates `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages, each saving a database under `build/flow/` |
| `make cts`, `make groute`, `make droute`, `make eco`, `make final` | clock tree (with scan stitching on the tree), global route, detailed route, ECO in two rounds on the routed database (the second on its own extraction of the first), fill with database, DEF and GDS |
| `make views` | LEF, Liberty (SS, FF), netlist, SPEF (SS, FF), SDC under `build/flow/views/` |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make power-sources` | the IR feed points in `signoff/ubr.power.toml`, from the power grid |
| `make path-reports` | worst stall and carrier loop paths of the final database, SS and FF, under `build/flow/reports/` |
| `make signoff` | everything above and the complete sign-off run |
| `make cell-count` | per-unit cell count at `EQ_TAPS` 4, 5 and 6 |
| `make flow-ci` | the flow through global placement with its checks and `signoff run --early` |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.
