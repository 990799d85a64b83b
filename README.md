# Llanquihue-UBR

Llanquihue-UBR is the timing and carrier recovery block of a DOCSIS 3.0 upstream burst receiver. It takes
matched-filtered samples of up to eight interleaved bursts from the west, recovers timing, gain and carrier phase
for each burst with a preamble-aided start and decision-directed loops, and sends decided symbols (QPSK to 64-QAM)
and one report per burst east to the Reed-Solomon decoder. It is one flat block in the ASAP7 kit, clocked at
1.024 GHz, with four staging and four modem table SRAMs. The block is not signed off.

![Routed block: staging SRAMs on the west edge, table SRAMs in the north-east corner, M7 straps over all](runs/routed.png)

The specification is in `doc/specification.rst`, the port-level interface in `doc/interface.rst`, the review
findings with their covering runs in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are in `runs/`; `runs/runs.rst` lists every run that decided something.

## Targets and results

The block has been taken through every stage to GDS and through the complete sign-off run in both modes, `func` and
`shift`, at SS, TT and FF (sign-off 1, `runs/signoff_1.rst`). Figures come from commit efb098e, RTL as at
754c5b0, unless the row says otherwise. The block is flat, so its flat timing is the timing of this level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 976.5625 ps in `func`, 10 ns in `shift`, slack not negative in every mode at every corner (5% derates, 30 ps setup and 10 ps hold uncertainty) | setup +5.2 ps (`func`, SS), hold +4.4 ps (FF); `shift` setup +5.02 ns, hold +4.4 ps; 54,978 endpoints timed | sign-off 1 |
| Throughput | at least 1,000 symbols per 1,000 cycles with eight bursts tracking | 1,000 | sign-off 1, bench run `workload` |
| Bench | every run passes on the RTL, the synthesized and the final netlist | 12 of 12 runs on the RTL; gate-level runs pass on both netlists from four starts | sign-off 1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off 1 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | sign-off 1 |
| Carrier loop latency | at most 8 cycles | 8 cycles | `make check-latency` |
| Staging read to east port | at most 20 cycles, the same for every symbol | 19 cycles for all 8,048 symbols | `make check-latency` |
| Control outputs after reset | never unknown, also with `e_ready` low | none unknown in 4,000 cycles | `make check-reset-x` |
| Clock tree | port registers within 5% of the period (48.8 ps) of the mean arrival, clock pin slew at most 60 ps at TT | port registers within 25.3 ps of the mean; clock pin slew 43.2 ps at TT; mean insertion 396 ps at SS, skew 100.6 ps | sign-off 1 |
| Scan | 16 chains from `scan_in` to `scan_out`, shifted at 100 MHz | 16 chains of 832 or 833 flip-flops shift through on the final database | `make check-scan` |
| Routing | no overflow, no marker, M1 to M7 | overflow 0 at global route; two M4 spacing markers at the abutting staging SRAMs (pending); no open, short or DRC deck violation in the 115 windows that the deck ran on; 518 mm of wire | global route 2, detailed route 2, sign-off 1 |
| Power | from the workload's activity | 82.9 mW over the 8.6 us workload run (internal 45.7, switching 15.9, leakage 1.2; clock 8.5, macros 43.2) | sign-off 1 |
| Static IR | at most 3% per rail, with sources at the assumed chip M8 crossings (24 um pitch) | 1.08% (7.5 mV), worst rail | sign-off 1 |
| Utilization | 54% of the core at the floorplan | 53.99% at the floorplan, 56.51% routed with taps (limit 58%) | `make check-utilization` |
| SLVT share | at most 32% of cells | 3.9% (3,635 of 92,397 cells) | `make check-slvt` |
| Size | about 52,000 placed cells | 92,397 placed cells (85,123 synthesized) with `EQ_TAPS` = 4 | sign-off 1, `runs/first_synthesis.rst` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL` in sign-off 1: 26 checks pass; `rtl` and `routing` fail and are pending; `structure` failed on two constant report bits, now listed and passing. Sign-off 2 (fdcd797, same databases, pending rows in place): `SIGNOFF OPEN`, 28 checks pass, `rtl` and `routing` open | sign-offs 1 and 2 |

## Closed and open

Closed: the specification, the interface, the review table and the integration notes; the reference model and its
generated cases; the RTL of every unit at full size; the self-checking bench with its twelve runs, mutants and
coverage (in CI); the constraints of both modes; the flow from synthesis through scan, clock tree, routing, an ECO
stage, fill, GDS and the hand-off views (`make views`: LEF, Liberty at SS and FF each from a session of its own,
netlist, SPEF at SS and FF, SDC of both modes); the project's own checks of scan chains, reset, utilization, SLVT
share, latencies, pin sides and macro orientation, each seen to fail on a bad input.

Open:

- **Not signed off.** `rtl`: for 220 of 13,372 registers the proof finds next states that differ from the RTL's
  (the interpolator's carry-save registers, the timing loop's early and late products, ingress tag and check
  registers), and 26 RTL and 22 netlist registers have no partner. Traced on the interpolator's `a0_q` (6 times a
  sample, so bit 0 is always 0): synthesis drops the constant flip-flop and names the others by their new
  position, so the netlist's `a0_q[0][0]` holds the RTL's `a0_q[0][1]`, and the command pairs registers by name.
  The other registers were not each traced. `equiv` (final against synthesized netlist) and `gatesim` (every bench
  run on both netlists from four starts) pass. `signoff/pending` lists it; synthesis should keep register names on
  their RTL bits.
- **Not signed off.** `routing`: two M4 spacing markers where read-data wires reach the bottom pins of the upper
  staging SRAM of each abutting pair (`runs/droute.rst`). The floorplan needs a gap of at least one M4 spacing
  between the SRAMs of each pair. `signoff/pending` lists it.
- The project's own floorplan check fails on the database after the clock tree: two clock gates
  (`u_modem_table.u_hold_gate`, `u_modem_table.u_skid_gate`) were moved into a table channel, which the
  specification keeps free of cells other than buffers. The check passes on the placed database.
- The project's own timing of the final database, on its own extraction, reads a hold miss of 3.3 ps at FF on one
  scan input (`runs/eco_1.rst`); the sign-off command's timing of the same database reads +4.4 ps. The ECO's hold
  margin (5 ps) should be 10 ps.
- The registers spread over 101 ps of clock arrival at SS across the gated branches; hold repair pays for it with
  about 5,350 buffers. Stitching the chains leaf by leaf brought the buffers from 12,991 to 5,044 (`runs/cts_2.rst`).
- The block is 78% above the planned 52,000 cells (92,397 placed, 85,123 synthesized). The state of eight contexts,
  the pipeline registers and the hold buffers account for it; no function was cut.
- Two mutants survive that change nothing at the ports (an equalizer saturation compare bit that no value can
  reach, and the reset of a written-beat counter that is cleared again before any use). Two control mutants
  survive for the same reason (a clock gate enable that only adds loads of the same data, and a CORDIC half-step
  that gives the same phase).
- The per-stage valid and context registers with their clock gates are written out again in the interpolator,
  equalizer, carrier and timing loop units (about 50 lines each); one shared stage module would serve them all.
- The CI chain takes about 27 minutes, over the aim of 20: global placement with timing-driven repair is 14
  minutes of it.
- The case generator's 64-QAM frequency acquisition limit with the cases' loop gains is 94 phase units per symbol
  (QPSK 1,400, 16-QAM 920); the acquisition case documents the limits it uses.
- SRAM timing and power rest on the kit's typical-only SRAM views and the stated macro power, so they are estimates;
  the GDS holds the SRAMs as empty cells, which the sign-off command takes as black boxes by their LEF pins.

## Building and testing

The tools are the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest, and the ASAP7 kit of the OpenROAD flow
scripts under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/ubr.toml` counts as
signed off.

The test command is `make test`, which `.ci/run` calls. It runs the model's unit tests, the sign-off command's lock,
design, bench, coverage, mutant and fault checks, and the flow through global placement with its floorplan check and
`signoff run --early` on the placed database.

`make signoff` rebuilds every result from the committed files: all stages to GDS, the complete sign-off run, the
hand-off views, the picture of the routed block and the project's own checks. Its stages took about three hours
and ten minutes with 8 threads, at up to 19.5 GB of memory (`runs/signoff_1.rst`). It has not yet run as one
uninterrupted command from a fresh clone: the stages of sign-off 1 were made one target at a time in a checkout
whose build folder started empty, and `make signoff` at the commit of sign-off 2 found every stage up to date by
its content stamps.

| Command | Result |
|---|---|
| `make model` | model unit tests |
| `make cases` | regenerates `tests/cases/` and `rtl/ubr_sine_table.sv` from the model |
| `make bench`, `make function` | sign-off function checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages, each saving a database under `build/flow/` |
| `make cts`, `make groute`, `make droute`, `make eco`, `make final` | clock tree (with scan stitching on the tree), global route, detailed route, ECO on the routed database, fill with database, DEF and GDS |
| `make views` | LEF, Liberty (SS, FF), netlist, SPEF (SS, FF), SDC under `build/flow/views/` |
| `make checks`, `make check-fails` | the project's own checks, and each on a bad input |
| `make power-sources` | the IR feed points in `signoff/ubr.power.toml`, from the power grid |
| `make signoff` | everything above and the complete sign-off run |
| `make cell-count` | per-unit cell count at `EQ_TAPS` 4, 5 and 6 |
| `make flow-ci` | the flow through global placement with its checks and `signoff run --early` |

`build/` holds every result and can be removed. A stage reruns when the content of its inputs changes.
