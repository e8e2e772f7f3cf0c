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

![Routed database (run 10): macros grey, cells blue, clock gates orange, clock switch red](doc/images/routed.png)

The design is not signed off. Run 10, the third routed database, went
through `make signoff SIGNOFF_RUN_ARGS=--record` on commit 1de980c. The
sign-off command's only failures were three rows of `signoff/pending` under
which nothing failed any more (IR drop, scan-hop slew and shift-mode hold),
and those rows are now removed (`signoff run --only slack,electrical,ir`
then passed all three on the same database). One own check misses: the routed block
stands at 54.7% utilization against 56% plus or minus 1 point. Figures
below come from run 10 on commit 1de980c unless the row names another run.

The RTL is frozen since run 05 and run 10 changed none of it. The outline is
a die of 165.186 x 205.200 um (33,896 um2, goal at most 33,960 um2) around a
core of 160.866 x 200.880 um.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | bench `test=workload`, run 10 |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | bench `test=workload`, run 10 |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | bench `test=workload`, run 10 |
| Latency, alternate rate | equal to full span | 8 | bench `test=alt_rate`, run 10 |
| Setup in every mode and corner, routed | no negative slack | +21.8 ps worst (SS, full span) | signoff, run 10 |
| Hold in every mode and corner, routed | no negative slack | +4.7 ps worst (scan shift, FF); +6.3 ps in the functional modes | signoff, run 10 |
| Insertion delay from each PLL pin | at most 350 ps | 321.1 ps at SS, 203.3 ps at FF, routed and extracted | `flow/report_clocks.tcl`, run 10 |
| Skew over flops and macro clock pins | at most 80 ps | 62.2 ps at SS, 35.5 ps at FF | `flow/report_clocks.tcl`, run 10 |
| Macro clock lead at SS | reported; macro paths must meet timing | 18.6 to 44.3 ps (0.2 to 9.6 ps at FF), every macro path met | `flow/report_clocks.tcl` and signoff, run 10 |
| Clock-pin slew at TT | at most 60 ps | 39.9 ps | signoff, run 10 |
| Utilization, routed | 56% +- 1 | 54.7% (miss); 52.5% placed | `scripts/check_floorplan.tcl`, run 10 |
| Die area | at most 33,960 um2 | 33,896 um2 | signoff goals, run 10 |
| Core aspect | 1.25 | 160.866 x 200.880 um, 1.249 | run 10 |
| SLVT share of placed cells | at most 28% | 4.03% (2,377 of 59,038) | run 10 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | signoff, run 10 |
| Static IR drop per rail | at most 3% | 1.85% VDD, 1.28% VSS, fed at the worst placement on the assumed bump array | signoff, run 10 |
| Power (TT, workload) | none set | 61.0 mW, of which 26.1 mW are the SRAM estimates | signoff, run 10 |
| Scan-hop slew at SS | at most 320 ps | no pin over the limit | signoff, run 10 |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | shortest phase 474.8 ps at SS (486.1 ps at FF), new clock within 5.00 `clk_b` cycles, both ways, 10 phase offsets a corner | `scripts/rate_switch/check.py`, run 10 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | signoff, run 10 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | signoff, run 10 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface specification with the host's calibration
  caveat, integration notes and design review (`doc/`), with the second
  review's cases S2 to S5 and the closure findings C1 to C6 covered.
- Bit-exact reference model in Python and SystemVerilog (`model/`), with its
  own self-test and a cross-check between the two.
- Full-size RTL at TAPS = 4 (`rtl/`, frozen) and a testbench written from the
  specification (`tb/`), with coverage in CI. Directed runs now cover a host
  that holds `cfg_req` high after `cfg_ack` (`test=held_request`) and a
  reload read granted late (`test=late_reload`); `test=both_resets` and
  `test=switch_resets` run inside `test=core_reset` and `test=rate_switch`.
- Our own flow from synthesis to GDS (`flow/`) with the run 10 fixes: SRAM
  power at the estimates, M8 and M9 straps for the IR limit, feed points at
  the block's worst placement on the bump array, the core sized for routing,
  the placer's density from the free area, scan chains in north-south strips
  with synchroniser first stages off them, hold repair against every mode's
  port budgets, and an ECO that times each mode's sign-off constraints one
  corner a session.
- In run 10's sign-off every check that judges the design passes: gatesim,
  power, IR drop, crossings, clocks, electrical, setup and hold in every mode
  and corner, routing, DRC, LVS, coverage and mutants. `runs/signoff.csv` is
  recorded from that run.
- Own checks of `make signoff`, each with a bad input that it refuses: chain
  trace, clock-tree targets, the four-state Icarus run, the scan shift
  simulation, the rate-switch simulation, the hand-off views (`make
  views`, `make views-check`), the mutant proof (`make proofs`, about 5
  minutes) and the bench's bad inputs (`make bench-cases`). The last two
  joined `make signoff` after run 10 and ran alone.

Open (each miss is in `signoff/pending` with its figure):

- Utilization: the routed block is at 54.7% against 56% plus or minus 1
  point. The core was sized for run 06's 21% growth of the cells to routing,
  and run 10's cells grew 15.5%. The core needs sizing for that growth and
  a new routed run.
- In run 10's `make signoff`, the scan shift simulation and the
  unbalanced-chain bad input failed on faults of their own (a report column
  and a bad input that the new chain lengths left balanced). Both were fixed
  in 14cf24d and rerun alone on run 10's database, where the scan shift
  simulation passes (16 chains, 13,760 bits) and both chain bad inputs are
  refused; a whole `make signoff` with the fixes has not been run.
- Release 1.0 is not cut. Its run, `make signoff` from a fresh clone with an
  empty build folder, has not been made; run 10's `make signoff` ran on a
  clean checkout of 1de980c with the flow's stages built earlier from the
  same files.
- Review case S1: the specified correlator cannot tell images from the wanted
  signal at one slice, and calibration drives designed taps away (run 02).
  No fix exists within the requirements as written; this needs the
  customer's decision. The interface specification tells the host.
- One surviving control mutant, the LMS read's priority over a reload in
  the same clock (`hfb_lms`). `make proofs` proves it equal to the design
  at every output that the rest of the core reads (taps while `taps_ready`
  is high), by 4-step induction with z3 in about 5 minutes, so it stays
  listed with that proof. The only path the proof leaves is a core reset in
  the one clock between the two copies' shadow loads, whose state the
  specification does not fix. The `reload_waiting` reset mutant, which
  survived in run 10's sign-off at 1de980c, is caught by `test=late_reload`
  from 8113dfa on (`make mutants`: 19 of 20 in control); the whole sign-off
  has not been rerun with it.
- Coverage is 99.2% of lines and 97.6% of branches. The five lines and
  branches left are unreachable: the sequencer's `default` state, the last
  `else` of the two clock-gated register banks and the settings case
  `default` in `hfb_core_regs`, and `else if (window_end)` in `hfb_lms`.
- The integration rule for scan entry (Specification, section "Scan entry")
  still needs the agreement of the PLL and test-controller owners.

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
flow takes about two hours from a clean build, and the sign-off run and own
checks about one more), `make views` (the hand-off views in `build/views/`),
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
