# Seille-HFB

Seille-HFB is one reconstruction slice of the hybrid filter bank in a wideband
digitizer. It takes four bands of four 12-bit samples per clock from the
converters, multiplies the latest samples of every band by polyphase taps for
two of the sixteen output phases, adds the four bands per phase and sends two
rounded 16-bit samples per clock on an AXI4-Stream port. In the background it
captures 256-clock blocks of every band and of its output in 18 SRAM macros,
correlates them and steps one band's taps by sign-LMS every 4,096 clocks. The
block is one flat level, `seille_hfb`, in ASAP7 at a 1.0 GHz core clock
(`clk_a`) and a 0.8 GHz alternate rate (`clk_b`), with full scan.

![Routed database (run 12, release 1.0): macros grey, cells blue, clock gates orange, clock switch red](doc/images/routed.png)

The design is signed off at the level `seille_hfb`. Release 1.0 is commit
8888913: run 12, `make signoff SIGNOFF_RUN_ARGS=--record` on a fresh clone
of that commit with an empty build folder, rebuilt the block from synthesis
to GDS, ended in SIGNOFF PASS, and passed every own check. `signoff run
signoff/seille_hfb.toml --release` on the same build also passed (see
"Release 1.0" below). Figures below come from run 12 on commit 8888913.

The RTL is frozen since run 05, and runs 10 and 12 changed none of it. The
outline is a die of 163.242 x 202.770 um (33,101 um2, goal at most 33,960
um2) around a core of 158.922 x 198.450 um.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | bench `test=workload`, run 12 |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | bench `test=workload`, run 12 |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | bench `test=workload`, run 12 |
| Latency, alternate rate | equal to full span | 8 | bench `test=alt_rate`, run 12 |
| Setup in every mode and corner, routed | no negative slack | +28.5 ps worst (SS, full span) | signoff, run 12 |
| Hold in every mode and corner, routed | no negative slack | +4.8 ps worst (scan shift, FF); +5.5 ps in the functional modes | signoff, run 12 |
| Insertion delay from each PLL pin | at most 350 ps | 340.1 ps at SS, 217.3 ps at FF, routed and extracted | `flow/report_clocks.tcl`, run 12 |
| Skew over flops and macro clock pins | at most 80 ps | 65.8 ps at SS, 46.8 ps at FF | `flow/report_clocks.tcl`, run 12 |
| Macro clock lead | reported; macro paths must meet timing | 14.7 to 33.8 ps at SS (-5.2 to 2.8 ps at FF), every macro path met | `flow/report_clocks.tcl` and signoff, run 12 |
| Clock-pin slew at TT | at most 60 ps | 47.5 ps | signoff, run 12 |
| Utilization, routed | 56% +- 1 | 56.2%; 53.7% placed | `scripts/check_floorplan.tcl`, run 12 |
| Die area | at most 33,960 um2 | 33,101 um2 | signoff goals, run 12 |
| Core aspect | 1.25 | 158.922 x 198.450 um, 1.249 | run 12 |
| SLVT share of placed cells | at most 28% | 3.77% (2,254 of 59,778) | run 12 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | signoff, run 12 |
| Static IR drop per rail | at most 3% | 1.81% VDD, 0.93% VSS, fed at the worst placement on the assumed bump array | signoff, run 12 |
| Power (TT, workload) | none set | 60.5 mW, of which 26.1 mW are the SRAM estimates | signoff, run 12 |
| Scan-hop slew at SS | at most 320 ps | no pin over the limit | signoff, run 12 |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | shortest phase 474.9 ps at SS (486.0 ps at FF), new clock within 5.00 `clk_b` cycles, both ways, 10 phase offsets a corner | `scripts/rate_switch/check.py`, run 12 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | signoff, run 12 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the survivor proved equal) | signoff and `make proofs`, run 12 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface specification with the host's calibration
  caveat, integration notes and design review (`doc/`), with the second
  review's cases S2 to S5 and the closure findings C1 to C9 covered.
- Bit-exact reference model in Python and SystemVerilog (`model/`), with its
  own self-test and a cross-check between the two.
- Full-size RTL at TAPS = 4 (`rtl/`, frozen) and a testbench written from the
  specification (`tb/`), with coverage in CI. Directed runs cover a host
  that holds `cfg_req` high after `cfg_ack` (`test=held_request`) and a
  reload read granted late (`test=late_reload`); `test=both_resets` and
  `test=switch_resets` run inside `test=core_reset` and `test=rate_switch`.
- Our own flow from synthesis to GDS (`flow/`): SRAM power at the
  estimates, M8 and M9 straps for the IR limit, feed points at the block's
  worst placement on the bump array, the core sized for the cells' growth to
  routing, the placer's density from the free area, scan chains in
  north-south strips with synchroniser first stages off them, hold repair
  against every mode's port budgets, and an ECO that times each mode's
  sign-off constraints one corner a session.
- Sign-off: SIGNOFF PASS in run 12, with every mode and corner, from an
  empty build (29 checks with `--release`). `runs/signoff.csv` is recorded
  from that run.
- Own checks of `make signoff`, each with a bad input that it refuses: the
  floorplan and utilization check, chain trace, clock-tree targets, the
  four-state Icarus run, the scan shift simulation, the rate-switch
  simulation, the hand-off views (`make views`, `make views-check`,
  `make views-cases`), the mutant proof (`make proofs`) and the bench's bad
  inputs (`make bench-cases`). All passed in run 12.
- Hand-off views built by `make views` from the routed database, read back
  by the tools that consume them, with port budgets that agree with the
  specification's (`build/views/port_budgets.txt`).

Open, and listed with their reasons (none of them is a sign-off or own-check
miss, and `signoff/pending` is empty):

- Review case S1: the specified correlator cannot tell images from the wanted
  signal at one slice, and calibration drives designed taps away (run 02).
  No fix exists within the requirements as written; this needs the
  customer's decision. The interface specification tells the host.
- One surviving control mutant, the LMS read's priority over a reload in
  the same clock (`hfb_lms`). `make proofs` proves it equal to the design
  at every output that the rest of the core reads (taps while `taps_ready`
  is high), by 4-step induction with z3, so it stays listed with that
  proof. The only path the proof leaves is a core reset in the one clock
  between the two copies' shadow loads, whose state the specification does
  not fix.
- Coverage is 99.2% of lines and 97.6% of branches. The five lines and
  branches left are unreachable: the sequencer's `default` state, the last
  `else` of the two clock-gated register banks and the settings case
  `default` in `hfb_core_regs`, and `else if (window_end)` in `hfb_lms`.
- The integration rule for scan entry (Specification, section "Scan entry")
  still needs the agreement of the PLL and test-controller owners.
- Thin margins that the top must know: the insertion delay at SS is 9.9 ps
  under its 350 ps limit, hold is +4.8 ps at FF in scan shift, and every
  figure that touches an SRAM rests on its typical-only views and estimated
  power (integration notes, section "Estimates").

## Release 1.0

Release 1.0 is commit 8888913. Its run is run 12 (run record "Run 12:
release run"): on a fresh clone of that commit with an empty build folder,
`make signoff SIGNOFF_RUN_ARGS=--record` built the flow from synthesis to
GDS in 79 minutes of stage time, ran the sign-off command (SIGNOFF PASS, 28
checks passed) and every own check, and ended with

```
signoff: the command and every own check passed
```

Then `signoff run signoff/seille_hfb.toml --release` on the same build ended
with:

```
PASS  goals        5 of 5 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       19 of 19 items passed, 0 s
figures: bench_latency_clocks=8 bench_output_samples_per_kclk=2000 bench_tap_refresh_cycles=4096 synth_cells=48688 die_area_um2=33101 core_area_um2=31538 cell_area_um2=8994.9 wire_length_um=4.5752e+05 power_mw=60.539 period_ns=1 setup_slack_ns=0.028513 hold_slack_ns=0.004797 timed_endpoints=58743 exceptions=31 excepted_endpoints=1096 max_delays_ns=32.25 latency_mode_difference_clocks=0
SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Signed off: the RTL, the layout and its constraints in the modes full_span,
alt_rate and scan_shift at every corner that the locked limits name, and the
hand-off views that `make views` builds from that layout. Commits after
8888913 change only records and documents; the README names the commit of
any later run.

## Using the repository

`make ci` is the test command (CI runs it through `.ci/run`): the model's
self-test and cross-check, `signoff run --only lock,design,bench,coverage`, the
mutants, the flow through global placement with its stop conditions and
their bad inputs, the floorplan and scan-target check, and `signoff run
--early` on the placed database. It takes about 15 minutes on 15 cores.

Other targets: `make flow-place` (through detailed placement and the timing
reports), `make flow-gds` (through routing and the ECO to `build/flow/final.gds`),
`make signoff` (a rebuild to GDS, the whole sign-off run and every own check;
`make signoff SIGNOFF_RUN_ARGS=--record` also renews `runs/signoff.csv`; the
flow takes about 80 minutes from a clean build, and the sign-off run and own
checks about 90 more), `make views` (the hand-off views in `build/views/`),
`make proofs`, `make clean`. Every stage's checkpoint and report is written
under `build/`, and a stage is redone only when the content of its inputs
changes.

Tools: the machine's `signoff` command is the project's sign-off and only its
SIGNOFF PASS signs the design off. The flow needs OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, read where it lies.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, directed-case generator, calibration study |
| `tb/` | testbench and macro simulation models |
| `constraints/` | one SDC per mode and the flow's own |
| `flow/` | Yosys and OpenROAD stage scripts and `flow.mk` |
| `scripts/` | floorplan, scan-chain, bump-source and IR-study scripts, run-time library views, hand-off views, own simulations, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/cases/`, `tests/proofs/` | test inputs the project writes, bad inputs of its checks, the mutant proof |
| `runs/` | run table and run records |

`doc/images/placed.png` and `doc/images/routed.png` are generated by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the placed
and the routed database. The `[power]` feed points in
`signoff/seille_hfb.toml` are generated by `scripts/bump_sources.tcl`. The
SRAM views that the power analysis reads (`build/macro_views/`, from
`scripts/macro_views/power_free.py`) and the clock-gate views of the ECO
(`scripts/lib_views/icg_open.py`) are generated at run time from the kit's
files and never committed.
