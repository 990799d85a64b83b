# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs.

![Routed block of release 1.4 (45af0d6): staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed_1.4.png)

The current release is 1.4, commit 45af0d6 (tag `v1.4`): a functional change made on release 1.3's routed layout, so
that no port accepts or offers a transfer while the west reset register is set, for a reset of any length from one
edge. Its RTL is `rtl/` with `eco/rtl.patch` applied; `rtl/`, `tb/` and the flow stay release 1.3's, and `make
signoff` rebuilds release 1.3's layout, checks it against release 1.3's listed checksums and makes the change on it
(`runs/release_1.4.rst`).

## Targets and results

Figures come from release 1.4's release run (fresh clone of 45af0d6, empty `build/`, `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release`, 07:26 to 10:23 on 2026-12-23, exit 0). Release 1.3's are set against them in
`runs/release_1.4.rst`. The block is flat, so its flat timing is the timing of this level.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS ubr_eco`, 31 passed with `--release`, lock and frozen among them; record compared, 16 of 16 figures equal |
| Change | on release 1.3's layout: ports, pins, pin order, outline, clock tree and placement kept; at most 8 cells, no flip-flop; no start cell moved, resized or removed | start 12 of 12 hand-off checksums equal to release 1.3's; frozen 0 changes; 7 cells added, 0 moved, resized or removed; 23 fillers replaced; 11 nets routed, no other net rerouted; 17 of 39 mask layers changed |
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +5.3 ps (`func`, SS); hold +5.1 ps (FF), +17.9 ps (SS); `shift` setup +5.04 ns, hold +5.1 ps; 55,222 endpoints timed; new port paths at least +100.9 ps setup, +73.2 ps hold |
| Release margins | `func` setup at SS and hold at FF at least +5 ps, `shift` hold not negative, at most 1,668 hold buffers, 38.86 mW outside the macros and 2,852 SLVT cells | all hold (`make check-margins`): +5.34 ps, +5.11 ps, +5.11 ps, 1,622, 38.09 mW, 2,755 |
| Outline | die of at most 54,300 um2, about 1.1 tall to 1 wide, 54% utilization at the start | 222.156 x 244.350 um (54,284 um2); 53.93% at the floorplan, 55.47% routed |
| Reset | no transfer on any port from edge L + 1 to H + 1, for a reset of any length from one edge; `w_ready` rises at a stated edge; no word of a burst cut by a reset offered after it | checked in every reset the bench applies, one-edge resets included, each new check seen to fail on release 1.3's RTL; `w_ready` rises at exactly edge H + 1; cut bursts checked burst by burst |
| Stall test, throughput | random `e_ready` patterns give the symbols and reports of an unstalled run; at least 1,000 symbols per 1,000 cycles | equal on the patched RTL and both netlists; 1,000 |
| Bench, mutants, coverage | every run passes on the RTL and both netlists; 26 of 30 mutants (14 of 20 in control); 90% of lines and branches | 15 of 15 bench items, 24 of 24 gate-level items; 28 of 30 (18 of 20); 99.6% of lines, 97.7% of branches |
| Equivalence | final netlist against the RTL and the synthesized netlist | both pass with `scan_en` at 0, against the patched RTL |
| Latencies | carrier loop at most 8 cycles; staging read to east port at most 20, the same for every symbol | 8 cycles; 19 for all 8,048 symbols (`make check-latency`) |
| Clock tree | port registers within 48.8 ps of the mean arrival, clock pin slew at most 60 ps at TT, no unloaded clock driver | within 24.9 ps at SS; 55.3 ps at TT; skew 61.0 ps, latency 444.6 ps at SS; every repeater and gate loaded |
| Scan | 16 chains, shifted at 100 MHz | 16 chains of 837 or 838 flip-flops shift through on the hand-off database (`make check-scan`) |
| Routing, power, IR | no overflow or marker, M1 to M7; static drop at most 3% per rail; at most 32% SLVT cells | 0 markers, 552 mm of wire; 81.3 mW (43.2 in the macros); 1.06% on the worst rail; 3.13% SLVT |
| Size | about 52,000 placed cells | 88,136 placed cells (85,225 synthesized, 13,404 flip-flops, 1,622 hold buffers), see `runs/first_synthesis.rst` |

## Releases

| Release | Commit | Change | Release run |
|---|---|---|---|
| 1.4 | 45af0d6 (tag `v1.4`) | functional ECO on release 1.3's layout: no port handshake while the west reset register is set | `SIGNOFF PASS`, 31 passed with the frozen check, record equal, every project check passed, 2 h 57 min |
| 1.3 | e7518bf (tag `v1.3`) | base layers: the tree step removes unloaded clock drivers; ECO rounds route in new sessions; repeatable hand-off files | `SIGNOFF PASS`, 30 passed, record within 2%, every project check passed, 2 h 35 min |
| 1.2 | ea0e586 (tag `v1.2`) | metal only: two unloaded clock buffers tied off | `SIGNOFF PASS`, 31 passed with the frozen check, 2 h 37 min |
| 1.1 | 4da1e39 (tag `v1.1`) | power and area recovery | `SIGNOFF PASS`, 30 passed, 2 h 0 min |
| 1.0 | c34f27a (tag `v1.0`) | first release | `SIGNOFF PASS`, 30 passed, 3 h 23 min |

Release 1.3 rebuilt the clock tree and every stage after it, so its frozen check stands not applicable; release
1.4 freezes ports, pins, outline, clock tree and placement against it. Two builds of one commit at one thread count
give the same hand-off files byte for byte, the SPEF apart from its `*DATE` line (`make handoff-checksums`). Each
release builds from its own tag. The records are `runs/release_1.0.rst` to `runs/release_1.4.rst`.

## Closed and open

Closed items and every open item with its record are in `runs/open_items.rst`; `runs/runs.rst` lists each run that
decided something, and `doc/design_review.rst` each review finding with the run that covers it. Closed in release
1.4: a reset of one edge no longer loses a beat, and no port makes a transfer at any edge from L + 1 to H + 1, judged
from edge L in every reset the bench applies (`runs/release_1.4.rst`). Closed in release 1.3: no clock driver
without a load, hand-off files that repeat byte for byte, ECO routing in new sessions, and the margins checked on
the released files (`runs/release_1.3.rst`). Open:

- The `func` margins are thin: setup +5.34 ps at SS and hold +5.11 ps at FF against +5 ps (`runs/release_1.4.rst`).
- Power outside the macros is 38.09 mW against the aim of 36.4 mW (`runs/power_recovery.rst`).
- Clock pin slew at TT is 55.3 ps against the limit of 60 ps.
- Release 1.4's east gates take `rst_early` over a new 236 um wire with one repeater, since no net carries it near
  the east port buffers; the next base-layer release folds `eco/rtl.patch` into `rtl/` (`runs/release_1.4.rst`).
- The bench does not check its count of one-edge resets, and one reset of one case alone catches control mutant 110.
- The DRT-1231 new-session path ran only on a scripted stop; no session has stopped on its own (`runs/eco_route.rst`).
- The block has 88,136 placed cells against the planned 52,000 (`runs/first_synthesis.rst`).
- CI time, the remaining mutants, per-stage registers, the 64-QAM acquisition limit, typical-only SRAM views and
  the DRC deck's 115 of 575 windows (`runs/open_items.rst`).

## Building and testing

The tools are the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest, and the ASAP7 kit of the OpenROAD flow
scripts under `$FLOW_HOME/platforms/asap7`, and `patch`. Only `SIGNOFF PASS` from the sign-off command counts as
signed off.

The test command is `make test`, which `.ci/run` calls: the model's unit tests and the sign-off command's lock,
design, bench, coverage, mutant and fault checks of both configurations, `signoff/ubr.toml` and the change's
`signoff/ubr_eco.toml` (7 jobs), beside the flow through global placement with its floorplan check and `signoff run
--early` (8 threads). `make signoff` rebuilds every result from the committed files: all stages to release 1.3's
GDS, that hand-off checked against release 1.3's listed checksums, release 1.4's change on it, the sign-off run of
`signoff/ubr_eco.toml`, the change's views, the path and hold reports, the new port paths, the changed mask layers,
the rerouted nets and the project's own checks, the margins among them. `SIGNOFF_ARGS=--release` applies the
release bars and compares the record `runs/signoff.csv`; `SIGNOFF_ARGS=--record` writes it. `make signoff-base`
runs release 1.3's configuration on the final stage's folder.

| Command | Result |
|---|---|
| `make model`, `make cases` | model unit tests; `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make recovery`, `make groute`, `make droute`, `make eco`, `make final` | flow stages to GDS, each saving a database under `build/flow/` |
| `make metal-eco` | the metal-only change of `flow/metal_eco_changes.tsv` into `build/flow/metal_eco/`, or nothing when it is empty |
| `make eco-sources`, `make eco-synth`, `make eco-start`, `make eco-layout` | release 1.4: patched copies under `build/eco/source/`, their synthesis, the start checked against release 1.3, the changed layout in `build/eco/final/` |
| `make eco-bench`, `make eco-function`, `make eco-gate`, `make eco-port-paths`, `make eco-rerouted` | the change's function checks, its gate against release 1.3's margins, the new port paths, the nets routed again |
| `make views`, `make check-views-sdc` | LEF, Liberty, netlist, SPEF and SDC under `build/flow/views/`, and the SDC views against the constraints |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make handoff-checksums`, `make handoff-compare HANDOFF_REFERENCE=FILE` | the hand-off checksums, and their comparison with another build's list |
| `make path-reports`, `make hold-reports`, `make power-sources` | stall and carrier loop paths, hold buffers by class, IR feed points |
| `make signoff` | everything above and the complete sign-off run |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.
