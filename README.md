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

![Routed database (run 29, release 1.4): macros grey, cells blue, clock gates orange, clock switch red](doc/images/routed.png)

Release 1.4 is commit cc16521, and its release run is run 29
([run record](runs/29_release_1_4.rst)): `make signoff
SIGNOFF_RUN_ARGS=--record` on a fresh clone with an empty build folder,
cloned at bbb698a and moved to cc16521, which changes no flow input, before
its sign-off.
It adds the output overrange register (OVERRANGE at 0x030, OVERRANGE_TAKE
at 0x031, interface specification, section "Output overrange status") and
mends a core-register read met by a core reset, which returned zero with
ACCESS_DROPPED clear. It is a new layout of the merged RTL with release
1.3's flow, to which global routing adds a second hold pass and an earlier
hold budget for the scan inputs. The sign-off command ended in SIGNOFF PASS
(27 checks) and, with `--release`, also SIGNOFF PASS (29 checks, record 20 of 20). Two own checks of
`make signoff` fail, and both stand in `signoff/pending`: the calibration
hold test (requirement 5, open) and release 1.3's skew goal of 70 ps
(77.4 ps, the specification's 80 ps is met). Release 1.4 is therefore not
signed off in full, since that needs every own check to pass as well. The die is 161.352 x 200.610
um. The figures below are run 29's release build. Release 1.3, commit
1655014 (run 25), is the layout that chip integration holds until it takes
release 1.4, and the release history gives the margins between releases
([release history](doc/release_history.rst)).

The overrange register was first built as a functional ECO on release
1.3's layout (runs 26 and 27). That ECO is not shipped. Its stages, patch
set and sign-off configuration stay in `eco/` and
`signoff/seille_hfb_eco*.toml`, outside the build and CI, and `make eco`
runs them at commit 588ebc1.

## Targets and results (release 1.4)

| Target | Limit | Release 1.4 (run 29) | Release 1.3 (run 25) | Source |
|---|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | 2,000 | bench `test=workload` |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | 4,096 | bench `test=workload` |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | 8 | bench `test=workload` |
| Latency, alternate rate | equal to full span | 8 | 8 | bench `test=alt_rate` |
| Die area | at most 33,960 um2; release goal at most 32,650 um2 | 32,369 um2 | 32,314 um2 | signoff goals |
| Utilization, routed | 56% +- 0.5 | 56.0% | 55.9% | `scripts/check_floorplan.tcl` |
| Core aspect | 1.25 | 157.032 x 196.290 um, 1.250 | 156.978 x 196.020 um, 1.249 | floorplan check |
| Power at TT on the workload, SRAMs at the estimates | at most 55.0 mW | 54.34 mW | 54.2 mW | signoff |
| Setup in every mode and corner, routed | no negative slack, and at least 1.0's +28.5 ps | +45.9 ps | +41.9 ps | signoff |
| Hold in every mode and corner, routed | at least 1.0's +4.8 ps in scan shift and +5.5 ps functional | +6.4 ps | +6.2 ps | signoff |
| Clock-pin slew at TT | at most 60 ps; release 1.3 goal at most 50 ps | 38.0 ps | 36.1 ps | signoff goal |
| Insertion delay from each PLL pin at SS | at most 350 ps; release 1.3 goal at most 330.6 ps | 322.5 ps full span, 323.2 ps alternate rate | 326.0 and 328.3 ps | `flow/report_clocks.tcl` |
| Mean flop arrival of the two modes at SS | release 1.3 goal: within 3 ps | 0.7 ps apart (307.9 and 308.6 ps) | 2.2 ps | `scripts/check_mode_arrivals.py` |
| Skew over flops and macro clock pins at SS | at most 80 ps; release 1.3 goal at most 70 ps | 77.4 ps in both modes (53.7 ps at FF): the goal is missed | 58.7 ps | `flow/report_clocks.tcl` |
| Macro clock lead at SS | within the tree stage's window of 32 to 42 ps | 32.7 to 41.0 ps | 33.2 to 40.9 ps | `flow/report_clocks.tcl`, `flow/eco_lead.tcl` |
| SLVT share of placed cells | at most 28% | 1.93% (1,088 of 56,458) | 1.94% | floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | the same | signoff |
| Static IR drop per rail | at most 3% | 2.00% VDD, 1.39% VSS | 1.82% and 1.29% | signoff |
| Scan chains | core chains within one flop | 604 and 605 flops, cfg chain 94 | 603 and 604 | `scripts/check_scan_chains.tcl` |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | shortest phase 474.9 ps at SS (486.3 ps at FF), new clock within 5.04 `clk_b` cycles, both ways, 10 phase offsets a corner | 474.8 ps at SS, 5.02 cycles | `scripts/rate_switch/check.py` |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.7% of branches | 99.2% and 97.6% | signoff |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (the survivor proved equal) | the same | signoff and `make proofs` |
| Calibration holds designed taps (requirement 5) | no tap moves on ideal bands | 32 of 32 taps moved: open | not tested | `make calibration-hold` |

## What is closed and what is open

Closed for release 1.4:

- The overrange register in the RTL, the models, the testbench and its
  inputs, with design review findings H1 and H5 covered.
- The read met by a core reset (design review finding J1): no core access
  starts while the core is in reset, and `test=core_reset` sweeps the
  reset over every core clock around the acknowledge (39 mismatches on the
  RTL without the mend, none with it).
- Fourteen sentences of the interface specification and the specification
  made true or complete.
- SIGNOFF PASS in every mode and corner in run 29 (commit cc16521), also
  with `--release`, and every own check of `make signoff` but the two
  listed below. CI passed on a clean clone of commit e4d6b3a
  (14.7 minutes), which holds the release commit's flow and checks.

Open:

- Requirement 5 is not met. Calibration moves designed taps (review case
  S1): `make calibration-hold` moves 32 of 32 taps by one CAL_STEP a window
  on ideal bands. Each tap of a slice multiplies one lane of its band, so a
  converter's lane fault gives exactly the output of other taps, and no
  estimate from the slice's snapshots and the state's taps alone can hold
  designed taps and still correct a fault (run 28). Every mend needs state
  outside the per-state taps, a change to requirement 5 that is the
  customer's to choose (specification, section "Open fault of the
  estimate"). Until then the host leaves CAL_ENABLE clear.
- Skew at SS is 77.4 ps against release 1.3's goal of 70 ps (limit 80 ps):
  one flop of the correlator's accumulate-gate tree hangs on a first-level
  buffer, because the tree builder left one cluster without a leaf buffer.
  The fix is in the tree stage, so it needs a rebuild.
- Thin margins that the top must know: hold is +6.4 ps at FF, and every
  figure that touches an SRAM rests on typical-only views and estimated
  power (integration notes, section "Estimates").
- Review findings G1 (the tree stage's M6 clock capacitance, 0.083 against
  0.110 fF/um by extraction) and G2 (the clock rule given after global
  routing) stay open. Release 1.4 keeps release 1.3's clock flow.
- The lead trim can only slow a macro down, or undo its own swaps: a
  macro that the tree leaves under 32 ps of lead with its buffers all SLVT
  stays there, and `flow-check-clocks` fails on it.
- Sign-off's routing check holds the ruled clock nets to the LEF's spacing,
  not to the rule's double spacing; the detailed router, which reports no
  violation, is the only check of the rule.
- One control mutant survives in `hfb_lms`, and `make proofs` proves it
  equal to the design at every output that the core reads.
- The integration rule for scan entry (Specification, section "Scan entry")
  still needs the agreement of the PLL and test-controller owners.

## Repeatability

At 8 threads, synthesis to scan stitching and routing from one database
repeat exactly, but the clock-tree stage does not always (run record "Run
15: first routed build with the new tree"), so a figure here is that of
the named run. Run 29's release build and the build of the same flow
inputs in a persistent folder (29c) differ by 1.3 ps in skew, 0.7 and 0.9 ps in
insertion, 0.7 ps in setup and 0.3 ps in hold, and both carry the flop on
the accumulate gate's first-level buffer. The two builds of commit 1655014
(run 25) wrote the same final layout.

## Using the repository

`make ci` is the test command (CI runs it through `.ci/run`). It runs the
model's checks, `signoff run --only lock,design,bench,coverage`, the
mutants, the flow through global placement, the floorplan and scan-target
check and `signoff run --early`, in about 16 minutes on 15 cores.
`make signoff` rebuilds the block to GDS in about 90 minutes and then runs
the sign-off command and every own check (2 hours 54 minutes in all in
run 29, on a shared machine) (`SIGNOFF_RUN_ARGS=--record`
also renews `runs/signoff.csv`). Other targets are `flow-place`,
`flow-gds`, `views`, `proofs`, `calibration-hold`, `power-breakdown`,
`area-breakdown` and `clean`, and each stage's checkpoint and reports go
under `build/`.

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs the design off. The flow needs OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release history |
| `rtl/`, `tb/`, `model/` | RTL, testbench, reference model |
| `constraints/` | one SDC per mode and the flow's own |
| `flow/`, `scripts/` | stage scripts, own checks, simulations and generators |
| `signoff/` | sign-off configuration, the locked limits, the open items, and the ECO's configuration of commit 588ebc1 |
| `eco/` | the overrange ECO's patch set, stages and checks, which run at commit 588ebc1 |
| `tests/` | test inputs, bad inputs of the checks, the mutant proof |
| `runs/` | table of runs and run records |
