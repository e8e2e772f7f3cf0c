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

![Routed database (run 05): macros grey, cells blue, clock gates orange, clock switch red](doc/images/routed.png)

The design is not signed off. The first routed database (run 05) has been
through the whole `signoff run` in every mode and corner, which ended in
SIGNOFF FAIL with 21 checks passed and every miss listed in
`signoff/pending`. Figures below come from run 05 (the commit that adds it)
unless the row names another run.

The RTL is frozen at this commit: a later RTL change needs a reason from a
report, a review or a failing test. The outline is a die of 157.68 x 196.02
um (30,908 um2) around a core of 153.36 x 191.70 um (29,399 um2).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | bench `test=workload`, run 05 |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | bench `test=workload`, run 05 |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | bench `test=workload`, run 05 |
| Latency, alternate rate | equal to full span | 8 | bench `test=alt_rate`, run 05 |
| Setup in every mode and corner, routed | no negative slack | -25.9 ps at SS in full span, 4 endpoints | signoff, run 05 |
| Hold in every mode and corner, routed | no negative slack | -2.7 ps at FF; -36.6 ps in scan shift on cfg_rst_n | signoff, run 05 |
| Insertion delay from each PLL pin | at most 350 ps | 226.8 ps routed and extracted; 332.7 ps for the second tree at placement | run 05 |
| Skew over flops and macro clock pins | at most 80 ps | 117.5 ps routed; 56.0 ps for the second tree at placement | run 05 |
| Macro clock lead at SS (plan) | 35 to 45 ps | 3.1 to 102.4 ps routed; 36.1 to 43.4 ps for the second tree at placement | run 05 |
| Utilization | 56% | 57.2% placed, 59.5% routed (own check allows 3 points) | run 05 |
| Core aspect | 1.25 | 153.36 x 191.70 um, 1.250 | run 05 |
| SLVT share of placed cells | at most 28% | 3.67% (2,109 of 57,407) | run 05 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | run 05 |
| Static IR drop per rail | at most 3% | not run (power waits on the netlist's bus ports) | open |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | shortest phase 474.1 ps at SS, new clock within 5.00 `clk_b` cycles, both ways, 5 phase offsets, SS and FF | `scripts/rate_switch/check.py`, run 05 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.6% of branches | signoff, run 05 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (2 survivors listed below) | signoff, run 05 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface specification and design review (`doc/`), with
  the second review's cases S2 to S5 fixed in the design and the
  specification.
- Bit-exact reference model in Python and SystemVerilog (`model/`), with its
  own self-test and a cross-check between the two.
- Full-size RTL at TAPS = 4 (`rtl/`, frozen) and a 12-run testbench written
  from the specification (`tb/`), with coverage in CI.
- Constraints for the three modes (`constraints/`), including the scan-port
  bounds in the functional modes, and our own flow from synthesis to GDS
  (`flow/`): scan stitching into 15 core chains of 603 to 604 flops and a
  100-flop cfg chain, clock tree, global routing with repair at SS and FF,
  detailed routing, fill and GDS.
- Own checks for `make signoff`, each with a bad input that it refuses:
  floorplan and scan targets with utilization and SLVT share
  (`scripts/check_floorplan.tcl`), chain trace (`scripts/check_scan_chains.tcl`),
  clock-tree targets (`flow/report_clocks.tcl` with `FLOW_CLOCK_LIMITS=1`),
  the four-state Icarus run and the scan shift simulation (`scripts/sim/`),
  and the rate-switch simulation on the routed netlist with extracted
  delays (`scripts/rate_switch/`).

Open (each sign-off miss is in `signoff/pending` with its figure):

- Synthesis splits the bus ports into bits, so gatesim, power and IR could
  not run on the netlists.
- Setup (-25.9 ps) and hold (-2.7 ps at FF) misses, the reset input's hold in
  scan shift, 2186 crossings with no entry, slew on long scan hops, 23 ports
  without a buffer, and the switch's synchronisers clocked straight from the
  PLL pins (65.9 ps slew against 60).
- The routed tree misses skew and macro lead at SS. A second tree meets all
  three tree targets at placement and has been routed globally, but not yet
  in detail.
- Utilization after routing is 59.5%, half a point over the own check's
  band.
- runs/signoff.csv is not recorded. The specification promises no switch
  phase under 500 ps, but the routed switch gives a 474.1 ps low phase at
  SS (the OR3 falls about 24 ps slower than it rises). That still meets the
  450 ps target, and the specification's sentence is to be reworded.
- Review case S1: the specified correlator cannot tell images from the wanted
  signal at one slice, and calibration drives designed taps away (run 02).
  No fix exists within the requirements as written; this needs the
  customer's decision.
- Two surviving mutants of the control draw, which by our reasoning change
  no output that the specification defines, so no test can catch them (no
  proof was run): the LMS read's priority over a reload in the same clock
  (`hfb_lms`; both read the same entry, which nothing can write in that
  clock), and the reset value of `reload_waiting` (`hfb_tap_bank`; the
  unrequested reload only fills shadow taps, which the stream enable reloads
  before any valid output).
- Coverage leaves 7 lines and branches, among them two reachable meetings
  (a host that holds cfg_req high after cfg_ack, and a reload read granted
  late) that no run exercises yet.

## Using the repository

`make ci` is the test command (CI runs it through `.ci/run`): the model's
self-test and cross-check, `signoff run --only lock,design,bench,coverage`, the
mutants, the flow through global placement with its stop conditions and
their bad inputs, the floorplan and scan-target check, and `signoff run
--early` on the placed database. It takes about 15 minutes on 15 cores.

Other targets: `make flow-place` (through detailed placement and the timing
reports), `make flow-gds` (through routing to `build/flow/final.gds`),
`make signoff` (a rebuild to GDS, the whole sign-off run and every own
check, which takes hours), `make clean`. Every stage's checkpoint and report is written
under `build/`, and a stage is redone only when the content of its inputs
changes.

Tools: the machine's `signoff` command is the project's sign-off and only its
SIGNOFF PASS signs the design off. The flow needs OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, read where it lies.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, directed-case generator, calibration study |
| `tb/` | testbench and macro simulation models |
| `constraints/` | one SDC per mode and the flow's own |
| `flow/` | Yosys and OpenROAD stage scripts and `flow.mk` |
| `scripts/` | floorplan, scan-chain and bump-source scripts, own simulations, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/cases/` | test inputs the project writes, bad inputs of its checks |
| `runs/` | run table and run records |

`doc/images/placed.png` and `doc/images/routed.png` are generated by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the placed
and the routed database. The `[power]` feed points in
`signoff/seille_hfb.toml` are generated by `scripts/bump_sources.tcl`.
