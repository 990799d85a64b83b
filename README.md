# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs.

![Routed block of release 1.2 (ea0e586): staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed_1.2.png)

## Targets and results

Figures come from release 1.2 (fresh clone of ea0e586, `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`, 14:11
to 16:48 on 2026-12-22). Release 1.1's are set against these in `runs/release_1.2.rst`, and release 1.0's against
release 1.1's in `runs/release_1.1.rst`. The block is flat, so its flat timing is the timing of this level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +8.4 ps (`func`, SS); hold +7.0 ps (FF), +25.3 ps (SS); `shift` setup +5.04 ns, hold +7.0 ps; 55,222 endpoints timed | release 1.2 |
| Outline | die of at most 54,300 um2, about 1.1 tall to 1 wide, 54% utilization at the start | 222.156 x 244.350 um (54,284 um2), fixed at RTL freeze; 53.93% at the floorplan | release 1.2 |
| Stall test | random `e_ready` patterns give the symbols and reports of an unstalled run | three stalled passes equal the unstalled pass on the RTL and on both netlists; a planted fault in one carrier stage's gate is caught | release 1.2 (`+test=seven +then=compare`) |
| Throughput | at least 1,000 symbols per 1,000 cycles with eight bursts tracking | 1,000 | release 1.2, bench run `workload` |
| Bench | every run passes on the RTL, the synthesized and the final netlist | 12 of 12 runs on the RTL; 24 gate-level items on both netlists | release 1.2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | release 1.2 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | release 1.2 |
| Equivalence with the RTL | final netlist against the RTL (`rtl`) and the synthesized netlist (`equiv`) | both pass with `scan_en` at 0 (scan outputs not compared); 316 of 40,807 compare points of `rtl` rest on 20,000 random cycles, the rest proved | release 1.2 |
| Carrier loop latency | at most 8 cycles | 8 cycles | `make check-latency`, release 1.2 |
| Staging read to east port | at most 20 cycles, the same for every symbol | 19 cycles for all 8,048 symbols | `make check-latency`, release 1.2 |
| Control outputs after reset | never unknown, also with `e_ready` low | none unknown in 4,000 cycles | `make check-reset-x`, release 1.2 |
| Clock tree | port registers within 5% of the period (48.8 ps) of the mean arrival, clock pin slew at most 60 ps at TT | port registers within 31.9 ps of the mean at SS; clock pin slew 55.2 ps at TT; mean insertion 443.8 ps at SS, skew 65.0 ps | release 1.2 |
| Scan | 16 chains from `scan_in` to `scan_out`, shifted at 100 MHz | 16 chains of 837 or 838 flip-flops shift through on the final database | `make check-scan`, release 1.2 |
| Routing | no overflow, no marker, M1 to M7 | overflow 0 at global route; 0 router markers after detailed route, the ECO rounds and the metal-only change's routing; no DRC deck violation in the 115 windows that the deck ran on; 552 mm of wire | release 1.2 |
| Power | from the workload's activity | 81.3 mW over the workload run (internal 44.4, switching 15.7, leakage 1.2; clock network 6.69, flip-flops 9.1, combinational 22.3, macros 43.2) | release 1.2 |
| Static IR | at most 3% per rail, with sources at the assumed chip M8 crossings (24 um pitch) | 1.06% (7.4 mV), worst rail | release 1.2 |
| Utilization | 54% of the core at the floorplan | 53.93% at the floorplan, 55.47% routed with taps (limit 58%) | `make check-utilization`, release 1.2 |
| SLVT share | at most 32% of cells | 3.17% of 88,151 cells (2,796 SLVT) | `make check-slvt`, release 1.2 |
| Size | about 52,000 placed cells | 88,151 placed cells (85,346 synthesized, 13,404 flip-flops, 1,635 hold buffers) with `EQ_TAPS` = 4 | release 1.2, `runs/first_synthesis.rst` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, with `--release`, the record compared and the frozen check of the metal-only change passed | release 1.2 |

## Releases

Release 1.2 is commit ea0e586 (tag `v1.2`), a metal-only change on release 1.1 that takes two clock tree buffers
without a load, `clkbuf_leaf_43_clk` and `delaybuf_55_clk`, off the clock; release 1.1's base layers, placement,
ports, pins and outline stay. From a fresh clone of that commit with an empty `build/`, `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release` ran as one command in 2 h 37 min and gave `SIGNOFF PASS` (31 checks passed, 3 not
applicable, nothing pending), the frozen check included. All 16 recorded figures lay within 2% of the record, and
every check of the project's own passed. Release 1.1's own build was lost before this run, so the start was compared
with release 1.1 figure by figure and by the DEF checksum's first digits, not by a frozen run against its DEF
(`runs/release_1.2.rst`). The commits after ea0e586 add records and documents only.

Release 1.1 is commit 4da1e39 (tag `v1.1`). From a fresh clone of that commit with an empty `build/`, `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--release` ran as one command in 2 hours and gave `SIGNOFF PASS` (30 checks passed, 4 not
applicable, nothing pending). All 16 recorded figures lay within 2% of the record `runs/signoff.csv`, and every check
of the project's own passed. The commits after 4da1e39 add run records, documents and analysis scripts, and change
nothing that `make signoff` reads. The run, its aims and the runs judged for it are in `runs/release_1.1.rst`.

Release 1.0 is commit c34f27a (tag `v1.0`). The same command from a fresh clone of that commit gave `SIGNOFF PASS`
(30 checks passed, 4 not applicable, nothing pending), its figures lay within 2% of the record of sign-off 7, and
every check of the project's own passed. Later commits change the flow, so release 1.0 is built from its own commit. Its run is in
`runs/release_1.0.rst`.

## Closed and open

Run records are in `runs/`, and `runs/runs.rst` lists every run that decided something. Each item below is
described in `runs/open_items.rst`. Closed:

- The specification (`doc/specification.rst`), the port-level interface (`doc/interface.rst`), the review findings
  with their covering runs (`doc/design_review.rst`) and the notes for chip integration (`doc/integration.rst`).
- Sign-off and releases 1.0, 1.1 and 1.2 from a fresh clone (`runs/release_1.0.rst`, `runs/release_1.1.rst`,
  `runs/release_1.2.rst`).
- The two clock tree buffers without a load are off the clock in release 1.2, by a metal-only change with the frozen
  check passing; `make check-clock-loads` finds none left (`runs/release_1.2.rst`).
- Stall test and carrier loop (`runs/stall.rst`, `runs/carrier_loop.rst`).
- Gated clock branches aligned, port buffers at their pins and the ECO route in one pass (`runs/clock_spread.rst`,
  `runs/port_buffers.rst`, `runs/eco_route.rst`).
- Reset checks, with the power-up check on a faulted copy (`runs/reset_checks.rst`).
- Hand-off SDC views checked against the constraints (`doc/integration.rst`).
- Hold buffer aims for the SRAM and logic classes and the total (`runs/hold_classes.rst`).

Open:

- Power outside the macros is 38.11 mW against the aim of 36.4 mW (`runs/power_recovery.rst`).
- Scan (332 against 300) and ECO (175 against 100) hold buffers stand above their aims (`runs/release_1.1.rst`).
- Clock pin slew at TT is 55.2 ps against the limit of 60 ps (`runs/release_1.1.rst`).
- The tree step's own fix (remove any driver that a gate move leaves without a load) changes the base layers and waits
  for the next base-layer release; the two buffers stay placed, tied off (`runs/open_items.rst`).
- Release 1.2's start was not compared with release 1.1's released files by full checksum or frozen run, and the
  metal-only gate's clock arrival table at the changed nets' sinks was not kept (`runs/release_1.2.rst`).
- CI took 717 s to 1,415 s on 4da1e39 and the two landings before, against the aim of 20 minutes (`runs/ci_time.rst`).
- The reset bench does not bound the rise of `w_ready`, and its check on cut bursts is partial (`runs/reset_checks.rst`).
- The ECO crossing rule keeps an in-session retry as a fallback (`runs/eco_route.rst`).
- The block has 88,151 placed cells against the planned 52,000 (`runs/first_synthesis.rst`).
- Mutants survive that change nothing at the ports, and one planted fault is not visible there (`runs/open_items.rst`).
- Per-stage registers are written out again in the interpolator, equalizer, carrier and timing loop units
  (`runs/open_items.rst`).
- The 64-QAM acquisition limit is 94 phase units per symbol (`tests/cases/acquisition/README.txt`).
- SRAM figures rest on typical-only views, and both SPEF corners on one extraction (`doc/integration.rst`).
- The DRC deck of the sign-off command ran on 115 of the die's 575 windows (`runs/open_items.rst`).

## Building and testing

The tools are the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest, and the ASAP7 kit of the OpenROAD flow
scripts under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/ubr.toml` counts as
signed off.

The test command is `make test`, which `.ci/run` calls. It runs two parts side by side with pinned thread counts.
One runs the model's unit tests and then the sign-off command's lock, design, bench, coverage, mutant and fault
checks (7 jobs). The other runs the flow through global placement with its floorplan check and `signoff run --early`
on the placed database (8 threads).

`make signoff` rebuilds every result from the committed files: all stages to GDS, the complete sign-off run, the
hand-off views, the picture of the routed block, the stall and carrier loop path reports and the project's own
checks. With `SIGNOFF_ARGS=--release` the sign-off command applies the release bars and compares the record
`runs/signoff.csv`, and with `SIGNOFF_ARGS=--record` it writes the record instead. The run times of both releases
are in `runs/release_1.1.rst` and `runs/release_1.2.rst`.

| Command | Result |
|---|---|
| `make model` | model unit tests |
| `make cases` | `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make recovery`, `make groute`, `make droute`, `make eco`, `make final` | flow stages to GDS, each saving a database under `build/flow/` |
| `make views`, `make check-views-sdc` | LEF, Liberty, netlist, SPEF and SDC under `build/flow/views/`, and the SDC views against the constraints |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make power-sources` | IR feed points in `signoff/ubr.power.toml` |
| `make path-reports` | worst stall and carrier loop paths at SS and FF, under `build/flow/reports/` |
| `make metal-eco`, `make check-clock-loads`, `make metal-eco-gate`, `make mask-diff`, `make handoff-checksums` | the metal-only change into `build/flow/metal_eco/`, the clock load check, the gate against the final database, the mask layer XOR and the hand-off checksums |
| `make signoff` | everything above and the complete sign-off run |
| `make flow-ci` | the flow through global placement with its checks and `signoff run --early` |
| `make cell-count`, `make hold-reports`, `make rc-layers`, `make rc-gap`, `scripts/clock_first_gap.sh FLOW_BUILD OUT`, `make power-report POWER_DB=...` | analysis reports, each described in the record that uses it (`runs/first_synthesis.rst`, `runs/hold_classes.rst`, `runs/rc_correlation.rst`, `runs/power_estimate.rst`) |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.
