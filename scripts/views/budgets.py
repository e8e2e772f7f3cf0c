# Port budgets that the timing models leave to the outside, against the
# specification's budgets: scripts/views/budgets.py VIEWS_DIR
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import liberty

views_dir = sys.argv[1]
load_ff = 4.0

# Specification budgets (ps): clock, period, then per port group the largest
# and the smallest outside delay, counted from the mean clock arrival
GROUPS = {
    "band_in": ("input", ["band*"]),
    "stream_out": ("output", ["m_axis_*"]),
    "cfg_in": ("input", ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]),
    "cfg_out": ("output", ["cfg_ack", "cfg_rdata*"]),
    "scan_in": ("input", ["scan_in*"]),
    "scan_out": ("output", ["scan_out*"]),
    "reset_in": ("input", ["core_rst_n", "cfg_rst_n"]),
}
SPEC = {
    "full_span": [("band_in", "clk_a", 1000, 400, 0), ("stream_out", "clk_a", 1000, 500, 0),
                  ("cfg_in", "cfg_clk", 20000, 10000, 0), ("cfg_out", "cfg_clk", 20000, 10000, 0)],
    "alt_rate": [("band_in", "clk_b", 1250, 500, 0), ("stream_out", "clk_b", 1250, 625, 0),
                 ("cfg_in", "cfg_clk", 20000, 10000, 0), ("cfg_out", "cfg_clk", 20000, 10000, 0)],
    "scan_shift": [(group, "scan_clk", 10000, 4000, 0) for group in GROUPS],
}
MODELS = [("full_span", "ss"), ("full_span", "ff"), ("alt_rate", "ss"), ("alt_rate", "ff"), ("scan_shift", "ss")]


def at_load(group, load):
    index = liberty.numbers(group.attributes["index_1"])
    values = liberty.numbers(group.attributes["values"])
    for low in range(len(index) - 1):
        if index[low + 1] >= load or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def arcs(pin, clock):
    """Setup and hold constraints, or clock-to-output delays, of one pin."""
    found = {}
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type")
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint"):
                value = max(liberty.numbers(table.attributes["values"]))
            elif table.kind in ("cell_rise", "cell_fall"):
                value = at_load(table, load_ff)
            else:
                continue
            found.setdefault(kind, []).append(value)
    return found


def read_figures(path):
    arrivals, slacks = {}, {}
    for line in open(path):
        words = line.split()
        if words[0] == "arrival":
            arrivals[words[1]] = float(words[2])
        elif words[0] == "slack":
            slacks[(words[1], words[2], words[3])] = float(words[4])
    return arrivals, slacks


rows = []
missing = []
for mode, corner in MODELS:
    name = f"seille_hfb_{mode}_{corner}"
    cell = liberty.parse(open(os.path.join(views_dir, name + ".lib")).read()).find("cell")[0]
    pins = liberty.pins(cell)
    arrivals, slacks = read_figures(os.path.join(views_dir, name + ".figures"))
    for group, clock, period, spec_max, spec_min in SPEC[mode]:
        direction, patterns = GROUPS[group]
        members = [pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
        latency = arrivals[clock]
        if direction == "input":
            setup = [value for pin in members for value in arcs(pins[pin], clock).get("setup_rising", [])]
            hold = [value for pin in members for value in arcs(pins[pin], clock).get("hold_rising", [])]
            if not setup or not hold:
                missing.append(f"{name} {group}: no setup or hold arc to {clock}")
                continue
            model_max = period - max(setup) - latency
            model_min = max(hold) - latency
        else:
            delays = [value for pin in members for value in arcs(pins[pin], clock).get("rising_edge", [])]
            if not delays:
                missing.append(f"{name} {group}: no clock-to-output arc from {clock}")
                continue
            model_max = period + latency - max(delays)
            model_min = latency - min(delays)
        rows.append((mode, corner.upper(), group, clock, latency, len(members),
                     spec_max, model_max, model_max - spec_max, slacks.get((group, "max", clock)),
                     spec_min, model_min, spec_min - model_min, slacks.get((group, "min", clock))))

report = os.path.join(views_dir, "port_budgets.txt")
with open(report, "w") as out:
    out.write("Port budgets of the timing models against the specification (ps)\n\n")
    out.write("Outside delays count from the mean clock arrival at the registers (latency), as in the\n")
    out.write("specification. 'model' is the largest outside delay that the model leaves for setup\n")
    out.write("(period - setup - latency, or period + latency - clock-to-output at 4 fF) and the smallest\n")
    out.write("that it allows for hold (hold - latency, or latency - clock-to-output). 'slack' is the\n")
    out.write("worst port slack that the same session read from the mode's run-time constraints.\n")
    out.write("The models leave out the clock uncertainty, and the constraints count from one derated\n")
    out.write("register arrival, so slack and margin differ. The run-time constraints have no port\n")
    out.write("drivers, so input slack here is lower than sign-off's by the drivers' delay.\n\n")
    header = ("mode", "corner", "group", "clock", "latency", "pins",
              "max spec", "max model", "margin", "slack", "min spec", "min model", "margin", "slack")
    line = "{:<10} {:<6} {:<10} {:<8} {:>7} {:>4} | {:>8} {:>9} {:>8} {:>8} | {:>8} {:>9} {:>8} {:>8}\n"
    out.write(line.format(*header))
    for row in rows:
        cells = [f"{value:.1f}" if isinstance(value, float) else ("-" if value is None else value) for value in row]
        out.write(line.format(*cells))
    if rows:
        setup = min(rows, key=lambda row: row[8])
        hold = min(rows, key=lambda row: row[12])
        out.write(f"\nSmallest setup margin: {setup[8]:.1f} ps ({setup[0]} {setup[1]} {setup[2]}); ")
        out.write(f"smallest hold margin: {hold[12]:.1f} ps ({hold[0]} {hold[1]} {hold[2]}).\n")
        below = [row for row in rows if row[8] < 0 or row[12] < 0]
        out.write("Every model meets the specification's budgets.\n" if not below else
                  f"{len(below)} rows fall short of the specification's budgets.\n")
    for item in missing:
        out.write(f"missing: {item}\n")
print(open(report).read())
if missing:
    sys.exit("views budgets: a model lacks port arcs")
