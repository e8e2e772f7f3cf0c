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

![Placed database at TAPS = 4: macros grey, cells blue, clock gates orange, clock switch red](doc/images/placed.png)

The design is not signed off. CI takes it through global placement, and a
first trial of scan stitching, the clock tree and global routing has run
(run 04); detailed routing, GDS and the whole sign-off run are still to come.
Figures below come from commit 37e6486 unless the run says otherwise.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Output samples per 1,000 core clocks | at least 2,000 | 2,000 | bench `test=workload`, 37e6486 |
| Clocks between tap swaps of successive bands | at most 4,096 | 4,096 | bench `test=workload`, 37e6486 |
| Latency at w = 0, d = 3, full span | at most 8 clocks | 8 | bench `test=workload`, 37e6486 |
| Latency, alternate rate | equal to full span | 8 | bench `test=alt_rate`, 37e6486 |
| Setup at SS, full span, after placement (ideal clocks) | WNS at least -50 ps at this stage | 0 (worst slack +21.8 ps) | run 03 |
| Setup and hold in every mode and corner, routed | no negative slack | not run | open |
| Insertion delay from each PLL pin | at most 350 ps | 370.4 ps (tree trial) | run 03 |
| Skew over flops and macro clock pins | at most 80 ps | 80.0 ps (tree trial) | run 03 |
| Macro clock lead at SS (plan) | 35 to 45 ps | -55.6 to +24.4 ps (tree trial) | run 03 |
| Utilization | 56% | 56.0% at synthesis, 57.2% placed | run 03 |
| Core aspect | 1.25 | 153.36 x 191.70 um, 1.250 | run 03 |
| SLVT share of placed cells | at most 28% | 0.05% (25 of 51,470) | run 03 |
| Placed standard cells (plan) | about 50,000 | 51,470 at TAPS = 4 | runs 01 and 03 |
| Signal layers | M1 to M7 | flow set to M2 to M7; no routing yet | run 03 |
| Static IR drop per rail | at most 3% | not run | open |
| Rate switch on the routed netlist | no phase under 450 ps, new clock within 8 slow cycles | not run (RTL simulation only) | open |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (2 survivors listed below) | `make mutants`, c7e0e54 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface specification and design review (`doc/`), with
  the second review's cases S2 to S5 fixed in the design and the
  specification.
- Bit-exact reference model in Python and SystemVerilog (`model/`), with its
  own self-test and a cross-check between the two.
- Full-size RTL at TAPS = 4 (`rtl/`) and a 12-run testbench written from the
  specification (`tb/`), passing signoff's bench check.
- Constraints for the three modes (`constraints/`) and our own flow through
  detailed placement (`flow/`), with `signoff run --early` on the placed
  database and our floorplan and scan-target check in CI.

Open:

- Review case S1: the specified correlator cannot tell images from the wanted
  signal at one slice, and calibration drives designed taps away (run 02).
  No fix exists within the requirements as written; this needs the
  customer's decision.
- Clock tree, routing, GDS, IR drop and the whole sign-off run. A first
  trial of the later stages (run 04, outside CI) stitched 16 balanced chains,
  built the tree at 358 ps of insertion and 67 ps of skew at SS (limit 350
  and 80) with 9 of 18 macros in the lead window, and routed globally with no
  overflow. The mode constraints do not yet bound the scan ports, which that
  run shows failing by about 3 ns once the chains are stitched, and the scan
  shift mode leaves its shift paths unconstrained in OpenSTA.
- The rate-switch simulation on the routed netlist with extracted delays, the
  four-state Icarus run of the whole top, the scan shift simulation and the
  SLVT and utilization scripts for `make signoff`.
- Two surviving mutants of the control draw, which by our reasoning change
  no output that the specification defines, so no test can catch them (no
  proof was run): the LMS read's priority over a reload in the same clock
  (`hfb_lms`; both read the same entry, which nothing can write in that
  clock), and the reset value of `reload_waiting` (`hfb_tap_bank`; the
  unrequested reload only fills shadow taps, which the stream enable reloads
  before any valid output).
- Coverage is not measured yet.

## Using the repository

`make ci` is the test command (CI runs it through `.ci/run`): the model's
self-test and cross-check, `signoff run --only lock,design,bench`, the
mutants, the flow through global placement with its stop conditions and
their bad inputs, the floorplan and scan-target check, and `signoff run
--early` on the placed database. It takes about 15 minutes on 15 cores.

Other targets: `make flow-place` (through detailed placement and the timing
reports), `make flow-cts-trial`, `make signoff` (everything, then the whole
sign-off run), `make clean`. Every stage's checkpoint and report is written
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
| `scripts/` | floorplan and scan-target check, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/cases/` | test inputs the project writes, bad inputs of its checks |
| `runs/` | run table and run records |

`doc/images/placed.png` is generated by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` from the placed database.
