# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs.

![Routed block of release 1.5: staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed_1.5.png)

The latest release is 1.5, commit e90ab3f (tag `v1.5`), signed off with `SIGNOFF PASS` and every project check
passing in one run from an empty build folder (`runs/release_1.5.rst`). `make signoff` builds it from `rtl/`, which
holds release 1.4's reset gating of the port handshakes and the mended start estimate: a clean burst with a preamble
of 16 symbols or more, at a level no lower than its data's largest and within the samples' range, starts within half
a sample of its symbol 0 wherever symbol 0 lies from sample 0 to sample 8, with the stored timing fraction exact or up
to 0.2 sample off.

## Targets and results

Figures come from the release run of e90ab3f (`make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` in a fresh clone
with an empty `build/`, 2026-12-24, exit 0), and the start figures from the model draws of `runs/start_estimate.rst`.
The block is flat, so its flat timing is the timing of this level.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS ubr` with the release bars, 30 passed, not applicable: frozen, antenna, rebuilt, levels. Record 16 of 16 |
| Start | a clean burst with 16 or more preamble symbols at a level P no lower than its data's largest component level (1, 3, 3, 5 and 7 for QPSK to 64-QAM) and within the sample range starts within half a sample of symbol 0 from sample 0 to 8, stored fraction exact or up to 0.2 sample off | In the model, no burst further off in any such row of 20,000 (one modulation, level and preamble length a row), nor in 200,000 for each modulation at its data's level with 16 symbols. Weaker preambles are outweighed by the data (843 of 20,000 64-QAM bursts at P = 1 with 16 symbols start off, by up to 8 samples). The bench's 21 clean bursts and 3 arrival chains decide as sent, where the old RTL fails 5 |
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +5.9 ps (`func`, SS); hold +8.8 ps (FF), +27.2 ps (SS); `shift` setup +5.05 ns, hold +8.8 ps; 55,370 endpoints timed |
| Release margins | `func` setup at SS and hold at FF at least +5 ps, `shift` hold not negative, at most 1,668 hold buffers, 38.86 mW outside the macros and 2,852 SLVT cells | all hold (`make check-margins`): +5.92 ps, +8.80 ps, +8.80 ps, 1,363, 37.63 mW, 2,493 |
| Outline | die of at most 54,300 um2, about 1.1 tall to 1 wide, 54% utilization at the start | 222.156 x 244.350 um (54,284 um2); 54.12% at the floorplan, 55.54% routed |
| Reset | no transfer on any port from edge L + 1 to H + 1, for a reset of any length from one edge; `w_ready` rises at a stated edge; no word of a burst cut by a reset offered after it | checked in every reset the bench applies, one-edge resets included; `w_ready` rises at exactly edge H + 1 |
| Stall test, throughput | random `e_ready` patterns give the symbols and reports of an unstalled run; at least 1,000 symbols per 1,000 cycles | equal on the RTL and both netlists; 1,000 |
| Bench, mutants, coverage | every run passes on the RTL and both netlists; 26 of 30 mutants (14 of 20 in control); 90% of lines and branches | 15 of 15 bench items, 24 of 24 gate-level items; 28 of 30 (18 of 20); 99.6% of lines, 97.7% of branches |
| Equivalence | final netlist against the RTL and the synthesized netlist | both pass with `scan_en` at 0 |
| Latencies | carrier loop at most 8 cycles; staging read to east port at most 20, the same for every symbol | 8 cycles; 19 for all 8,048 symbols (`make check-latency`) |
| Clock tree | port registers within 48.8 ps of the mean arrival, clock pin slew at most 60 ps at TT, no unloaded clock driver | within 24.2 ps at SS; 58.9 ps at TT; skew 56.7 ps, latency 427.2 ps at SS; every repeater and gate loaded |
| Scan | 16 chains, shifted at 100 MHz | 16 chains of 840 or 841 flip-flops shift through on the hand-off database (`make check-scan`) |
| Routing, power, IR | no overflow or marker, M1 to M7; static drop at most 3% per rail; at most 32% SLVT cells | 0 markers, 552 mm of wire; 80.8 mW (43.2 in the macros); 1.06% on the worst rail; 2.83% SLVT |
| Size | about 52,000 placed cells | 88,046 placed cells (86,148 synthesized, 13,441 flip-flops, 1,363 hold buffers), see `runs/first_synthesis.rst` |

## Releases

| Release | Commit | Change | Release run |
|---|---|---|---|
| 1.5 | e90ab3f (tag `v1.5`) | laid out anew from `rtl/`: the mended start estimate, release 1.4's reset gating synthesized with the rest, an ECO round that repairs under the 5 ps margin | `SIGNOFF PASS`, 30 passed, record equal, every project check passed, 2 h 54 min |
| 1.4 | 45af0d6 (tag `v1.4`) | functional ECO on release 1.3's layout: no port handshake while the west reset register is set | `SIGNOFF PASS`, 31 passed with the frozen check, record equal, every project check passed, 2 h 57 min |
| 1.3 | e7518bf (tag `v1.3`) | base layers: the tree step removes unloaded clock drivers; ECO rounds route in new sessions; repeatable hand-off files | `SIGNOFF PASS`, 30 passed, record within 2%, every project check passed, 2 h 35 min |
| 1.2 | ea0e586 (tag `v1.2`) | metal only: two unloaded clock buffers tied off | `SIGNOFF PASS`, 31 passed with the frozen check, 2 h 37 min |
| 1.1 | 4da1e39 (tag `v1.1`) | power and area recovery | `SIGNOFF PASS`, 30 passed, 2 h 0 min |
| 1.0 | c34f27a (tag `v1.0`) | first release | `SIGNOFF PASS`, 30 passed, 3 h 23 min |

Each release builds from its own tag, and its record is `runs/release_1.0.rst` to `runs/release_1.5.rst`. Two builds
of one commit at one thread count give the same hand-off files byte for byte, the SPEF apart from its `*DATE` line
(`make handoff-checksums`). Release 1.5 is laid out anew from synthesis, so a chip that takes it must take every
mask layer of its GDS.

## Closed and open

Closed items and every open item with its record are in `runs/open_items.rst`; `runs/runs.rst` lists each run that
decided something, and `doc/design_review.rst` each review finding with the run that covers it. Closed in release
1.5 (e90ab3f): the start estimate (`runs/start_estimate.rst`), release 1.4's change folded into `rtl/` so that the
reset gates are placed with the rest of the block, and an ECO round that repairs a slack under the release margin.
The start figure's preamble condition is stated in the specification from the model draws of 192dd92. Open:

- The `func` setup margin is thin: +5.92 ps at SS against +5 ps. The clock pin slew at TT is 58.9 ps against 60 ps.
- Power outside the macros is 37.63 mW against the aim of 36.4 mW (`runs/power_recovery.rst`).
- The start estimate was measured on clean bursts only, and its figure rests on model draws. A preamble weaker than
  its data's largest level can be outweighed by the first data symbols (64-QAM at P = 1: up to 8 samples off), and
  one that saturates the samples can start a sample off. Its end rule assumes the pulse's curvature, and the bench's
  start check has little to spare for 16-QAM (`runs/open_items.rst`, Start estimate).
- The bench does not check its count of one-edge resets, and one reset of one case alone catches control mutant 110.
- The DRT-1231 new-session path ran only on a scripted stop; no session has stopped on its own (`runs/eco_route.rst`).
- The block has 88,046 placed cells against the planned 52,000 (`runs/first_synthesis.rst`).
- CI time, the remaining mutants, per-stage registers, the 64-QAM acquisition limit, typical-only SRAM views and
  the DRC deck's 115 of 575 windows (`runs/open_items.rst`).

## Building and testing

The tools are the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest, the ASAP7 kit of the OpenROAD flow scripts
under `$FLOW_HOME/platforms/asap7`, and `patch`, with which the sign-off command plants its faults. Only `SIGNOFF
PASS` from the sign-off command counts as signed off.

The test command is `make test`, which `.ci/run` calls: the model's unit tests and the sign-off command's lock,
design, bench, coverage, mutant and fault checks (7 jobs), beside the flow through global placement with its
floorplan check and `signoff run --early` (8 threads). `make signoff` rebuilds every result from the committed
files: all stages from `rtl/` to GDS, the sign-off run of `signoff/ubr.toml` on the hand-off, the views, the path and
hold reports, the hand-off checksums and the project's own checks, the margins among them. `SIGNOFF_ARGS=--release`
applies the release bars and compares the record `runs/signoff.csv`, and `SIGNOFF_ARGS=--record` writes it.

| Command | Result |
|---|---|
| `make model`, `make cases` | model unit tests; `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make recovery`, `make groute`, `make droute`, `make eco`, `make final` | flow stages to GDS, each saving a database under `build/flow/` |
| `make metal-eco` | the metal-only change of `flow/metal_eco_changes.tsv` into `build/flow/metal_eco/`, or nothing when it is empty, as it is now |
| `make views`, `make check-views-sdc` | LEF, Liberty, netlist, SPEF and SDC under `build/flow/views/`, and the SDC views against the constraints |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make handoff-checksums`, `make handoff-compare HANDOFF_REFERENCE=FILE` | the hand-off checksums, and their comparison with another build's list |
| `make path-reports`, `make hold-reports`, `make power-sources` | stall and carrier loop paths, hold buffers by class, IR feed points |
| `make signoff` | everything above and the complete sign-off run |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.

Release 1.4's change on release 1.3's layout is kept in `eco/` (patches, layout scripts and `eco/eco.mk`) with its
configuration `signoff/ubr_eco.toml`. Make no longer includes them and CI does not run them. They run at commit
45af0d6 (tag `v1.4`), whose `make signoff` builds release 1.4. Release 1.2's metal-only change ran at commit ea0e586
(tag `v1.2`).
