# Rate-switch simulation

This check simulates the clock switch on the routed netlist with the delays
that STA computes from the layout, at SS and FF, switching from `clk_a` to
`clk_b` and back. It measures every high and low phase at the OR3 output
(`u_clock_switch.u_root/Y`) and the time from the rate register's new value to
the first edge of the new clock at a sample of flops. The limits are those of
the Seille-HFB requirements (Targets): no phase under 450 ps, and the new clock
within 8 cycles of `clk_b`.

    scripts/rate_switch/check.py [DATABASE] [--out FOLDER] [--extract-dir FOLDER] [--sessions N]
    scripts/rate_switch/cases.sh [DATABASE] [FOLDER] [CHECK OPTIONS]    the bad inputs must all fail

The database defaults to `build/flow/final.odb` and the folder to
`build/rate_switch/run`. The check prints a table and writes it to
`report.txt` in that folder, with the same table and the waveform listings as
reStructuredText in `record.rst`, ready for a run record. Its last line is
`RATE_SWITCH PASS` or `RATE_SWITCH FAIL`, and it exits non-zero on a failure or
on anything it cannot run or read. `--sessions 1` runs the two corners'
OpenROAD sessions one after the other, which halves the memory and adds about
a minute. On run 06's database the whole check takes about 160 s with one
session and extraction, and 15 s when the extraction is reused.

For a run record on another database, without touching the flow's own folders:

    scripts/rate_switch/check.py build/flow/final.odb --out build/rate_switch_dev \
        --extract-dir build/rate_switch_dev/extract/final --sessions 1

## How it works

`extract.tcl` opens the database once per corner in OpenROAD. A detailed-routed
database is extracted with the kit's RC rules (`extract_parasitics`, one RC
corner) and read back as SPEF. A database with global routes only gets
`estimate_parasitics -global_routing`, which is an estimate, and the report
says which one was used. Where a net shares its name with an instance,
`read_spef` drops the net's inner nodes (warning STA-1652). The check fails if
such a net lies in the cone and reports the coupling that the cone's nets lose
to the others. Each session writes an SDF
without derates, the netlist, and the STA arrival of both PLL clocks at every
flop of the core tree. The results are kept in `build/rate_switch/extract/` and
reused while the database and the scripts are unchanged (`--extract-dir`
moves them).

`cone.py` cuts the netlist to the cone of the switch: its flops, gates, OR3 and
select logic, the rate register with its `cfg_clk` tree, and the core tree
from the OR3 down to the sampled flops. It keeps the real routed cells and
applies their SDF delays as per-instance delay models (`cells.v`). The kit's
own Verilog models are RVT only and their specify blocks are conditional, so
they are not used. The sample holds the earliest and latest flops of each
clock and an even spread between them by arrival, about ten flops.

The bench (`bench.sv`) drives the cut inputs:

| Input | Drive |
|---|---|
| `clk_a`, `clk_b` | 1.0 ns and 1.25 ns, 50% duty, `clk_b` offset as below |
| `cfg_clk` | 20 ns, with its low phase stretched by 263 ps before each request |
| `scan_clk` | 10 ns, running, so that a leak through its gate shows |
| `scan_mode` | low |
| rate register D | toggled half a `cfg_clk` period before the loading edge |
| scan inputs of the rate register | low |
| enables of the core tree's own clock gates | high |

Each run makes 20 requests, alternately to `clk_b` and back, and the stretched
`cfg_clk` phase moves each request to a new phase against both PLL clocks.

The cone is checked in four ways. Every flop and clock gate checks the SDF
setup and hold windows of its data input and goes unknown when one is hit,
except the two synchroniser flops, which keep the old value (the slower way
they can resolve) and are counted. Any unknown value after the first three
`cfg_clk` periods fails. Every gated pulse and every root phase must be a
whole phase, and the old clock must never pulse once the new one has started.
Finally the simulated insertion delay of every sampled flop is compared with
the STA arrival, which must agree within 1 ps, so that a fault in the delay
models cannot pass unseen.

## Phase offsets

Four `clk_b` periods take exactly as long as five `clk_a` periods, so the
pattern of edges repeats every 5 ns and an offset of o gives the same edge
relations as o + 250 ps, met at other edges. The check runs 8 offsets spread
over one `clk_b` period (0, 156.25, 312.5 ps and so on, `--spread`), which
step the relation by 31.25 ps, and for each corner two window cases. A window
case is the offset at which the old side's falling enable reaches a
synchroniser flop (`u_clock_switch.enable_a_meta_reg` or
`enable_b_meta_reg`) in the middle of its SDF setup and hold window. It is
found by adding up the cone's SDF delays from the launching flop's clock pin
to the synchroniser's data pin, against the synchroniser's own clock arrival.
Offset 0 brings rising edges of both clocks together at the ports, and
625 ps brings the falling edges of `clk_b` onto edges of `clk_a`. `--offsets`
adds more.

A window case must see at least one capture inside that synchroniser's
window in the direction in which the old side's enable falls into it,
otherwise the case missed its crossing and the check fails.

## Waveform listing

For one run (`--waveform CORNER:OFFSET`, SS at offset 0 by default) the report
lists the first switch each way: one row for every change of the select (the
rate register), a gate enable (the `ENA` pin of each PLL side's ICG) or the
root, with the PLL clocks at the ports, from the select's change to one new
period after the first rising edge of the new clock at the root. Times are
counted from the select's change.

## Bad inputs

| Case | Edit | Expected fault |
|---|---|---|
| `tests/cases/rate_switch_late_enable.json` | SDF: the enable of the `clk_a` gate arrives 3 ns late | `clk_a` still pulses after `clk_b` started, low phases down to 36 ps on run 06 |
| `tests/cases/rate_switch_tight_phase.json` | phase limit raised to 480 ps | low phase of 474.5 ps at SS on run 06 |
| `tests/cases/rate_switch_window_shift.json` | window cases moved 60 ps past their offsets | the window cases never meet their synchroniser |

## Not modelled

The PLL clocks are ideal at the ports, with no jitter and no duty-cycle error,
and the port drivers' own rise and fall delays are not in the SDF. Crosstalk is
not included. The SDF is read at its late values and without OCV; the report
gives an estimate of the shortest phase with 5% OCV on the switch path, which
is not judged. Metastability is modelled only as a late resolution, not as
resolution time. The window cases hit the enable crossings, while the
select's own crossing from `cfg_clk` is only stepped through by the requests.
Scan entry and the register port's sequencer steps (hold, status
synchronisers, acknowledge) are outside the cone.
