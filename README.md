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

![Routed database (run 20, release 1.2): macros grey, cells blue, clock gates orange, clock switch red](doc/images/routed.png)

The design is signed off at the level `seille_hfb`. Release 1.2 is commit
4edabf4: run 20, `make signoff SIGNOFF_RUN_ARGS=--record` on a fresh clone
of that commit with an empty build folder, rebuilt the block from synthesis
to GDS and ended in SIGNOFF PASS with a die of 32,314 um2 against the
release's goal of at most 32,650 um2 and 54.2 mW at TT on the workload
against the goal of at most 55.0 mW (see "Release 1.2" below). Figures
below come from run 20 on commit 4edabf4 unless a row names another run.
One of release 1.2's own targets is missed: the insertion delay in the
alternate rate is 333.4 ps, 2.8 ps over release 1.1's (see "What is closed
and what is open").

Release 1.2 recovers area without changing what the block does. The RTL
is frozen since run 05; the flow sizes the core from the cells' measured
growth, drops the endcaps, builds the scan-enable tree from smaller
buffers, repairs hold to 9 ps before routing and lets the ECO, now acting at
its margins, lift what routing leaves (run records "Run 17: where release
1.1's area goes" to "Run 20: release 1.2"). The die is 161.298 x 200.340 um
around a core of 156.978 x 196.020 um.

| Release | Commit | Run | Die (um2) | Core (um2) | Utilization, routed | Cell area (um2) | Power (mW) |
|---|---|---|---|---|---|---|---|
| 1.2 | 4edabf4 | 20 | 32,314 | 30,771 | 56.1% | 8,583.0 | 54.2 |
| 1.1 | cdb482f | 16 | 33,101 | 31,538 | 55.2% | 8,684.7 | 54.3 |
| 1.0 | 8888913 | 12 | 33,101 | 31,538 | 56.2% | | 60.5 |

Cell area is sign-off's (`cell_area_um2`, taps left out); utilization is
the project's floorplan check, which counts taps and macros.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | bench `test=workload`, run 20 |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | bench `test=workload`, run 20 |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | bench `test=workload`, run 20 |
| Latency, alternate rate | equal to full span | 8 | bench `test=alt_rate`, run 20 |
| Die area | at most 33,960 um2; release 1.2's goal at most 32,650 um2 | 32,314 um2 (1.1: 33,101) | signoff goals, run 20 |
| Utilization, routed | 56% +- 0.5 | 56.1% | `scripts/check_floorplan.tcl`, run 20 |
| Core aspect | 1.25 | 156.978 x 196.020 um, 1.249 | run 20 |
| Power at TT on the workload, SRAMs at the estimates | at most 55.0 mW | 54.2 mW: clock 6.0, sequential 12.4, combinational 9.7, SRAM estimates 26.1 (1.1: 54.3) | signoff, run 20 |
| Setup in every mode and corner, routed | no negative slack, and no lower than 1.1's +22.2 ps | +44.7 ps worst (SS, full span) | signoff, run 20 |
| Hold in every mode and corner, routed | no negative slack, and no lower than 1.0's (+4.8 ps in scan shift, +5.5 ps functional) | +6.0 ps worst, at FF in every mode | signoff, run 20 |
| Insertion delay from each PLL pin | at most 350 ps, and no higher than 1.1's 330.6 ps | 324.0 ps at SS in full span, **333.4 ps at SS in the alternate rate (miss)**, 205.8 and 212.2 ps at FF | `flow/report_clocks.tcl`, run 20 |
| Skew over flops and macro clock pins | at most 80 ps; release 1.2 aims at 70 ps | 62.1 ps at SS in both functional modes, 36.2 ps at FF (1.1: 76.6 and 41.5) | `flow/report_clocks.tcl`, run 20 |
| Macro clock lead | reported; macro paths must meet timing | 33.0 to 46.3 ps at SS (6.5 to 23.7 ps at FF), every macro path met | `flow/report_clocks.tcl` and signoff, run 20 |
| Clock-pin slew at TT | at most 60 ps | 59.6 ps | signoff, run 20 |
| SLVT share of placed cells | at most 28% | 1.78% (1,003 of 56,304) | run 20 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | signoff, run 20 |
| Static IR drop per rail | at most 3% | 1.92% VDD, 1.40% VSS, fed at the worst placement on the assumed bump array | signoff, run 20 |
| Scan-hop slew at SS | at most 320 ps | no pin over the limit | signoff, run 20 |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | shortest phase 474.7 ps at SS (486.3 ps at FF), new clock within 5.03 `clk_b` cycles, both ways, 10 phase offsets a corner | `scripts/rate_switch/check.py`, run 20 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | signoff, run 20 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the survivor proved equal) | signoff and `make proofs`, run 20 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface specification with the host's calibration
  caveat, integration notes and design review (`doc/`), with the second
  review's cases S2 to S5, the closure findings C1 to C9, the findings on
  release 1.0, D1 to D4, and those on release 1.1, E1 to E3, covered.
- Bit-exact reference model in Python and SystemVerilog (`model/`), with its
  own self-test and a cross-check between the two.
- Full-size RTL at TAPS = 4 (`rtl/`, frozen) and a testbench written from the
  specification (`tb/`), with coverage in CI. Directed runs cover a host
  that holds `cfg_req` high after `cfg_ack` (`test=held_request`) and a
  reload read granted late (`test=late_reload`); `test=both_resets` and
  `test=switch_resets` run inside `test=core_reset` and `test=rate_switch`.
- Our own flow from synthesis to GDS (`flow/`): SRAM power at the
  estimates, M8 and M9 straps for the IR limit, feed points at the block's
  worst placement on the bump array, the core sized for the cells' measured
  growth to routing, the placer's density from the free area, taps without
  endcaps, a scan-enable tree of BUFx4f cells, scan chains in north-south
  strips with synchroniser first stages off them, hold repair against every
  mode's port budgets (the shift-mode inputs 10 ps past theirs), a clock
  tree of 20-flop clusters with no dummy loads and a macro branch tuned with
  clock wires fitted to the extraction, and an ECO that times each mode's
  sign-off constraints one corner a session, acts at margins of 4 ps for
  setup and 6 ps for hold, and times every mode at both corners again after
  its swaps.
- Area: the die is 787 um2 (2.4%) smaller than release 1.1's, at 56.1%
  routed utilization; `make area-breakdown` lists the cells that each stage
  adds, by cause (run records "Run 17: where release 1.1's area goes" and
  "Run 20: release 1.2").
- Power: 54.2 mW at TT on the workload against the goal of 55.0 mW;
  `make power-breakdown` splits it by unit and class.
- Sign-off: SIGNOFF PASS in run 20, with every mode and corner, from an
  empty build. `runs/signoff.csv` is recorded from that run.
- Own checks of `make signoff`, each with a bad input that it refuses: the
  floorplan and utilization check, chain trace, clock-tree targets, the
  four-state Icarus run, the scan shift simulation, the rate-switch
  simulation, the hand-off views (`make views`, `make views-check`,
  `make views-cases`), the mutant proof (`make proofs`) and the bench's bad
  inputs (`make bench-cases`). All passed in run 20.
- Hand-off views built by `make views` from the routed database, read back
  by the tools that consume them, with port budgets that agree with the
  specification's (`build/views/port_budgets.txt`).

Open, and listed with their reasons (`signoff/pending` is empty, since no
check of the sign-off command fails):

- Release 1.2 target missed: the insertion delay at SS in the alternate
  rate is 333.4 ps, 2.8 ps over release 1.1's 330.6 ps and 16.6 ps under
  the 350 ps limit. Every sink sees `clk_b` about 9.4 ps later than `clk_a`,
  because the routed net from the `clk_b` pin to its clock gate carries
  10.9 fF against 8.3 fF for `clk_a` on the same 79.6 um run (runs 19 and
  20). The two pin nets are routed as signals, without a rule of their
  own; giving them one changes the flow and waits for the next release.
- Thin margins that the top must know: the clock-pin slew at TT is 59.6 ps
  against its 60 ps limit (run 19 read 46.6 ps with the same settings),
  hold is +6.0 ps at FF (+0.5 ps over the functional bar), and every figure
  that touches an SRAM rests on its typical-only views and estimated power
  (integration notes, section "Estimates"). The power and area goals are
  the releases' own; the locked limits set no power bar.
- The macro branch's long nets carry no routing rule either: a study build
  of the new outline (run 18's S1) routed one of them 33 ps slower than
  the estimate, and its macros came out 2.4 to 16.3 ps ahead of the flops
  where runs 19 and 20 read about 30 to 46 ps. The skew met its target in
  every build.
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
- The flow does not repeat exactly from the clock-tree stage on (see
  "Repeatability" below).

## Repeatability

At the fixed count of 8 threads, synthesis to scan stitching gave
byte-identical databases in release 1.0's run 12, runs 15 and 16 and a
third build; detailed routing from one global-route database repeated
every wire, and global routing from one tree database gave the same
instances, places and guides (run record "Run 15: first routed build with
the new tree"). The clock-tree stage does not repeat exactly: two runs from
one scan-stitched database gave the same cells, places and connections but
mirrored six cells the other way, and no setting was found that fixes it.
The results that follow spread: a second fresh build of commit f1641a3 at
8 threads, whose build was not kept, read 2.3 ps less setup (+26.2 against
+28.5 ps), 0.3 ps less hold in scan shift at FF (+4.5 against +4.8 ps) and
0.09 mm more wire than run 12 after routing. A figure in this README is
that of the named run; another build of the same commit may differ by that
much. Runs 19 and 20, whose settings differ only in the shift-mode early
budget, read the clock-pin slew at TT at 46.6 and 59.6 ps and the skew at
SS at 59.7 and 62.1 ps, so the tree stage's spread reaches further than the
figures above on some targets.

## Release 1.2

Release 1.2 is commit 4edabf4. Its run is run 20 (run record "Run 20:
release 1.2"): on a fresh clone of that commit with an empty build folder,
`make signoff SIGNOFF_RUN_ARGS=--record` built the flow from synthesis to
GDS in 70 minutes of stage time (142 minutes in all, part of it beside run
19's own checks), ran the sign-off command (SIGNOFF PASS, 28
checks passed, `die_area_um2` 32,314 against the goal of 32,650 and
`power_mw` 54.20 against 55.0) and every own check, and ended with

```
signoff: the command and every own check passed
```

Then `signoff run signoff/seille_hfb.toml --release` on the same build ended
with:

```
PASS  goals        7 of 7 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       19 of 19 items passed, 0 s
figures: bench_latency_clocks=8 bench_output_samples_per_kclk=2000 bench_tap_refresh_cycles=4096 synth_cells=48688 die_area_um2=32314 core_area_um2=30771 cell_area_um2=8583 wire_length_um=4.5119e+05 power_mw=54.201 period_ns=1 setup_slack_ns=0.044749 hold_slack_ns=0.006035 timed_endpoints=58743 exceptions=31 excepted_endpoints=1096 max_delays_ns=32.25 latency_mode_difference_clocks=0
SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Every margin against release 1.1:

| Figure | 1.1 (run 16) | 1.2 (run 20) |
|---|---|---|
| die | 33,101 um2 | 32,314 um2 |
| utilization, routed | 55.2% | 56.1% |
| power, TT | 54.3 mW | 54.2 mW |
| setup, full span SS | +22.2 ps | +44.7 ps |
| hold, functional modes, FF | +7.4 ps | +6.0 ps |
| hold, scan shift, FF | +7.4 ps | +6.0 ps |
| insertion delay, SS, full span / alternate rate | 330.6 / 330.5 ps | 324.0 / 333.4 ps |
| skew, SS | 76.6 ps | 62.1 ps |
| clock-pin slew, TT | 39.8 ps | 59.6 ps |
| IR drop, VDD | 1.78% | 1.92% |
| SLVT share | 2.03% | 1.78% |
| wire | 455.0 mm | 451.2 mm |

Signed off: the RTL, the layout and its constraints in the modes full_span,
alt_rate and scan_shift at every corner that the locked limits name, the
area and power goals, and the hand-off views that `make views` builds from
that layout. Release 1.2 is not fully at its own targets: the alternate
rate's insertion delay stands 2.8 ps over release 1.1's. Commits after
4edabf4 change only records and documents.

## Earlier releases

- Release 1.1 is commit cdb482f (run 16, run record "Run 16: release 1.1"):
  SIGNOFF PASS, also with `--release`, and every own check, at 54.3 mW and
  33,101 um2.
- Release 1.0 is commit 8888913 (run 12, run record "Run 12: release run"):
  SIGNOFF PASS, also with `--release`, and every own check, at 60.5 mW and
  33,101 um2.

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
`make proofs`, `make power-breakdown` (power by unit and class, the clock
network's parts, each clock gate and the flops that hold, from the sign-off
command's activity, into `build/power/`), `make clean`. `flow/study.sh NAME
STAGE FROM` runs one stage with `flow/studies/NAME.tcl` on top of the
settings in `build/study/NAME`, feeding nothing else;
`scripts/compare_routes.tcl` compares two databases' instances, guides and
wires, and `scripts/worst_path.py` prints the worst path of sign-off timing
reports. Every stage's checkpoint and report is written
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
| `scripts/` | floorplan, scan-chain, bump-source and IR-study scripts, power breakdown, run-time library views, hand-off views, own simulations, layout picture, database and path comparisons |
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
