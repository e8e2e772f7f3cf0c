"""Clock-switch cone of the routed netlist, annotated from one corner's SDF."""

import re


class ConeError(Exception):
    pass


# Cell functions
# Each entry gives the output pin, the inputs and the function in Verilog.
# Every cell here is unate in every input, so an arc's delay can be put on
# its input ahead of a zero-delay function. The sign says which output edge
# follows a rising input.
COMBINATIONAL = {
    "BUF": ("Y", {"A": "+"}, "A"),
    "HB1": ("Y", {"A": "+"}, "A"),
    "HB2": ("Y", {"A": "+"}, "A"),
    "HB3": ("Y", {"A": "+"}, "A"),
    "HB4": ("Y", {"A": "+"}, "A"),
    "INV": ("Y", {"A": "-"}, "~A"),
    "AND2": ("Y", {"A": "+", "B": "+"}, "A & B"),
    "AND3": ("Y", {"A": "+", "B": "+", "C": "+"}, "A & B & C"),
    "OR2": ("Y", {"A": "+", "B": "+"}, "A | B"),
    "OR3": ("Y", {"A": "+", "B": "+", "C": "+"}, "A | B | C"),
    "NAND2": ("Y", {"A": "-", "B": "-"}, "~(A & B)"),
    "NOR2": ("Y", {"A": "-", "B": "-"}, "~(A | B)"),
    "NOR3": ("Y", {"A": "-", "B": "-", "C": "-"}, "~(A | B | C)"),
}
SEQUENTIAL = {
    "DFFHQN": ("QN", ["CLK", "D"]),
    "SDFH": ("QN", ["CLK", "D", "SE", "SI"]),
    "ICG": ("GCLK", ["CLK", "ENA", "SE"]),
}
TIES = {"TIELO": ("L", "1'b0"), "TIEHI": ("H", "1'b1")}

# Switch flops that sample another clock's signal, resolved by the model
# instead of going unknown when their window is hit
SYNCHRONISERS = {"u_clock_switch.enable_a_meta_reg", "u_clock_switch.enable_b_meta_reg"}

# The cone keeps the clock switch, the rate register with its cfg_clk tree,
# and the core tree down to the sampled flops. The register's data and scan
# inputs and the enables of the core tree's own gates are driven by the bench.
CUT_PINS = {("rate_select_reg", "D"): "rate_d", ("rate_select_reg", "SE"): "1'b0",
            ("rate_select_reg", "SI"): "1'b0"}
PORTS = {"clk_a", "clk_b", "cfg_clk", "scan_clk", "scan_mode"}
LIMIT = 800


def kind_of_or_none(master):
    found = re.match(r"^([A-Z]+[0-9]?)(?:x|xp)[0-9p]+f?_ASAP7_75t_(?:L|R|SL)$", master)
    if found and (found.group(1) in COMBINATIONAL or found.group(1) in SEQUENTIAL or found.group(1) in TIES):
        return found.group(1)
    return None


def kind_of(master):
    kind = kind_of_or_none(master)
    if kind is None:
        raise ConeError(f"cell {master} has no model")
    return kind


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(text):
    """Instances as name -> (master, {pin: net}), and the top's ports."""
    body = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("module"):
                header = re.search(r"\((.*)\)", statement)
                if header:
                    ports.update(unescape(port) for port in header.group(1).split(","))
            continue
        if statement.startswith(("input", "output", "inout")):
            continue
        if statement.startswith("assign"):
            # Only port feedthroughs are written as assignments, and no clock
            # passes through one, so a net behind one is reported as undriven.
            if "=" not in statement:
                raise ConeError(f"netlist line not understood: {statement[:80]}")
            continue
        found = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not found:
            raise ConeError(f"netlist line not understood: {statement[:80]}")
        master = found.group(1)
        name = unescape(found.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ )|[^()]*)\)", found.group(3)):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        instances[name] = (master, pins)
    return instances, ports


def sdf_name(text):
    return text.replace("\\", "")


def sdf_value(text):
    """Late value of an SDF triple such as (1.2::1.4) or (1.3)."""
    text = text.strip().strip("()").strip()
    if not text:
        return None
    parts = text.split(":")
    return float(parts[-1] if parts[-1] else parts[0])


def read_sdf(text, instances, pins):
    """Interconnect delays for the wanted load pins and cell data for the wanted instances."""
    interconnect = {}
    cells = {}
    current = None
    condition = False
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INTERCONNECT"):
            found = re.match(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\))( \([^()]*\))?\)$", line)
            if not found:
                raise ConeError(f"SDF line not understood: {line[:80]}")
            load = sdf_name(found.group(2))
            if load in pins:
                rise = sdf_value(found.group(3))
                fall = sdf_value(found.group(4)) if found.group(4) else rise
                interconnect[load] = (sdf_name(found.group(1)), rise, fall)
            continue
        if line.startswith("(INSTANCE"):
            name = sdf_name(line[len("(INSTANCE"):].rstrip(")").strip())
            current = None
            if name in instances:
                current = cells.setdefault(name, {"plain": {}, "conditional": {}, "setup": {}, "hold": {}})
            continue
        if current is None:
            continue
        if line.startswith("(COND"):
            condition = True
            continue
        found = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\w+)\)? (\w+) (\([^()]*\)) (\([^()]*\))\)+$", line)
        if found:
            arc = (found.group(1), found.group(2))
            edges = (sdf_value(found.group(3)), sdf_value(found.group(4)))
            table = current["conditional" if condition else "plain"]
            old = table.get(arc, (None, None))
            table[arc] = tuple(max(value for value in pair if value is not None) if any(value is not None for value in pair)
                               else None for pair in zip(old, edges))
            condition = False
            continue
        condition = False
        found = re.match(r"\((SETUP|HOLD) \((posedge|negedge) (\w+)\) \(posedge (\w+)\) (\([^()]*\))\)$", line)
        if found:
            current[found.group(1).lower()][(found.group(3), found.group(2))] = sdf_value(found.group(5))

    # An unconditional arc wins, and a conditional one fills an edge it lacks.
    for data in cells.values():
        data["iopath"] = {}
        for arc in set(data["plain"]) | set(data["conditional"]):
            plain = data["plain"].get(arc, (None, None))
            conditional = data["conditional"].get(arc, (None, None))
            data["iopath"][arc] = tuple(first if first is not None else second for first, second in zip(plain, conditional))
    return interconnect, cells


def build(netlist_text, sdf_text, sample_pins, limit=LIMIT):
    instances, ports = read_netlist(netlist_text)
    drivers = {}
    for name, (master, pins) in instances.items():
        kind = kind_of_or_none(master)
        if kind is None:
            continue
        output = (COMBINATIONAL.get(kind) or SEQUENTIAL.get(kind) or TIES.get(kind))[0]
        if output in pins:
            drivers[pins[output]] = name

    root = "u_clock_switch.u_root"
    if root not in instances:
        raise ConeError(f"{root} is not in the netlist")
    pin_net = {}
    pending = [("instance", name) for name in instances if name.startswith("u_clock_switch.")]
    for pin in sample_pins:
        instance, pin_name = pin.rsplit("/", 1)
        if instance not in instances or pin_name not in instances[instance][1]:
            raise ConeError(f"sample pin {pin} is not in the netlist")
        pin_net[pin] = instances[instance][1][pin_name]
        pending.append(("net", pin_net[pin]))

    # Backward closure
    cone = {}
    bench_pins = {}
    used_ports = set()
    seen_nets = set()
    while pending:
        what, item = pending.pop()
        if what == "net":
            if item in seen_nets:
                continue
            seen_nets.add(item)
            if item in ports:
                if item not in PORTS:
                    raise ConeError(f"the cone reaches port {item}")
                used_ports.add(item)
                continue
            if item not in drivers:
                raise ConeError(f"net {item} has no driver")
            item = drivers[item]
        if item in cone:
            continue
        master, pins = instances[item]
        kind = kind_of(master)
        cone[item] = (master, kind, pins)
        if len(cone) > limit:
            raise ConeError(f"the cone grew past {limit} cells")
        if kind in TIES:
            continue
        tree_gate = kind == "ICG" and not item.startswith(("u_clock_switch.", "u_cfg_port."))
        for pin in input_pins(kind):
            if pin not in pins:
                raise ConeError(f"{item}/{pin} is unconnected")
            if (item, pin) in CUT_PINS:
                bench_pins[(item, pin)] = CUT_PINS[(item, pin)]
            elif tree_gate and pin in ("ENA", "SE"):
                bench_pins[(item, pin)] = "tree_enable" if pin == "ENA" else "1'b0"
            else:
                pending.append(("net", pins[pin]))

    # Load pins that need an interconnect delay
    load_pins = set(sample_pins)
    for name, (master, kind, pins) in cone.items():
        if kind in TIES:
            continue
        for pin in input_pins(kind):
            if (name, pin) not in bench_pins:
                load_pins.add(f"{name}/{pin}")
                pin_net[f"{name}/{pin}"] = pins[pin]
    interconnect, cells = read_sdf(sdf_text, set(cone), load_pins)
    missing = sorted(pin for pin in load_pins if pin not in interconnect)
    if missing:
        raise ConeError(f"no SDF interconnect delay for {len(missing)} pins, first {missing[0]}")
    for name, (master, kind, pins) in cone.items():
        if kind not in TIES and name not in cells:
            raise ConeError(f"no SDF cell entry for {name}")
    return {"cone": cone, "bench_pins": bench_pins, "ports": used_ports, "interconnect": interconnect,
            "cells": cells, "pin_net": pin_net, "sample_pins": list(sample_pins)}


def input_pins(kind):
    if kind in COMBINATIONAL:
        return list(COMBINATIONAL[kind][1])
    return SEQUENTIAL[kind][1]


NAMES = {}


def identifier(text):
    name = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", text)
    if NAMES.setdefault(name, text) != text:
        raise ConeError(f"{text} and {NAMES[name]} map to one Verilog name")
    return name


def real(value):
    return f"{value:.3f}"


def verilog(model, corner):
    """The cone as a module of per-instance delay models."""
    cone = model["cone"]
    interconnect = model["interconnect"]
    cells = model["cells"]
    lines = [f"// Clock-switch cone at {corner}, generated from the routed netlist and the late values of its SDF", ""]
    ports = sorted(model["ports"])
    samples = model["sample_pins"]
    lines.append("module rate_switch_cone (")
    lines.append("    input  wire " + ", ".join(ports) + ",")
    lines.append("    input  wire rate_d, tree_enable,")
    lines.append("    output wire root, gated_a, gated_b, gated_scan, rate_q, clock_pin_a, clock_pin_b, enable_a, enable_b,")
    lines.append(f"    output wire [{len(samples) - 1}:0] sample")
    lines.append(");")
    lines.append("")

    nets = set()
    for name, (master, kind, pins) in cone.items():
        for net in pins.values():
            nets.add(net)
    for net in sorted(nets - set(ports)):
        lines.append(f"    wire {identifier(net)};")
    lines.append("")

    def pin_wire(name, pin):
        return identifier(f"{name}/{pin}")

    def source(name, pin):
        if (name, pin) in model["bench_pins"]:
            return model["bench_pins"][(name, pin)]
        return pin_wire(name, pin)

    def net_signal(net):
        return net if net in model["ports"] else identifier(net)

    # Interconnect
    for load in sorted(interconnect):
        driver, rise, fall = interconnect[load]
        instance, pin = load.rsplit("/", 1)
        net = model["pin_net"][load]
        lines.append(f"    wire {pin_wire(instance, pin)};")
        lines.append(f"    rs_delay #({real(rise)}, {real(fall)}) {identifier('w/' + load)} ({net_signal(net)}, {pin_wire(instance, pin)});")
    lines.append("")

    # Cells
    for name in sorted(cone):
        master, kind, pins = cone[name]
        tag = identifier("c/" + name)
        if kind in TIES:
            output, value = TIES[kind]
            lines.append(f"    assign {net_signal(pins[output])} = {value};")
            continue
        data = cells[name]
        if kind in COMBINATIONAL:
            output, inputs, function = COMBINATIONAL[kind]
            delayed = {}
            for pin, sense in inputs.items():
                if (pin, output) not in data["iopath"]:
                    raise ConeError(f"no SDF arc {pin} -> {output} for {name}")
                rise, fall = data["iopath"][(pin, output)]
                if rise is None or fall is None:
                    raise ConeError(f"SDF arc {pin} -> {output} of {name} lacks an edge")
                if sense == "-":
                    rise, fall = fall, rise
                delayed[pin] = f"{tag}_{pin}"
                lines.append(f"    wire {delayed[pin]};")
                lines.append(f"    rs_delay #({real(rise)}, {real(fall)}) {tag}_arc_{pin} ({source(name, pin)}, {delayed[pin]});")
            expression = re.sub(r"\b([A-Z])\b", lambda found: delayed[found.group(1)], function)
            lines.append(f"    assign {net_signal(pins[output])} = {expression};")
            continue
        output, inputs = SEQUENTIAL[kind]
        clock_pin = "CLK"
        arc = data["iopath"].get((clock_pin, output))
        if not arc or arc[0] is None or arc[1] is None:
            raise ConeError(f"no SDF arc CLK -> {output} for {name}")
        data_pin = "ENA" if kind == "ICG" else "D"
        setup = data["setup"]
        hold = data["hold"]
        keys = [(data_pin, "posedge"), (data_pin, "negedge")]
        if not all(key in setup and key in hold for key in keys):
            raise ConeError(f"no SDF setup and hold checks on {name}/{data_pin}")
        checks = [setup[keys[0]], setup[keys[1]], hold[keys[0]], hold[keys[1]]]
        parameters = ", ".join(real(value) for value in (arc[0], arc[1], *checks))
        synchroniser = 1 if name in SYNCHRONISERS else 0
        if kind == "ICG":
            lines.append(f"    rs_icg #({parameters}) {tag} ({source(name, 'CLK')}, {source(name, 'ENA')}, "
                         f"{source(name, 'SE')}, {net_signal(pins[output])});")
        elif kind == "DFFHQN":
            lines.append(f"    rs_flop #({parameters}, {synchroniser}) {tag} ({source(name, 'CLK')}, "
                         f"{source(name, 'D')}, 1'b0, 1'b0, {net_signal(pins[output])});")
        else:
            lines.append(f"    rs_flop #({parameters}, {synchroniser}) {tag} ({source(name, 'CLK')}, "
                         f"{source(name, 'D')}, {source(name, 'SE')}, {source(name, 'SI')}, {net_signal(pins[output])});")
    lines.append("")

    # Observed points
    root_pins = cone["u_clock_switch.u_root"][2]
    lines.append(f"    assign root = {net_signal(root_pins['Y'])};")
    lines.append(f"    assign gated_a = {net_signal(root_pins['A'])};")
    lines.append(f"    assign gated_b = {net_signal(root_pins['B'])};")
    lines.append(f"    assign gated_scan = {net_signal(root_pins['C'])};")
    lines.append(f"    assign rate_q = {net_signal(cone['rate_select_reg'][2]['QN'])};")
    lines.append(f"    assign clock_pin_a = {pin_wire('u_clock_switch.u_gate_a.u_icg', 'CLK')};")
    lines.append(f"    assign clock_pin_b = {pin_wire('u_clock_switch.u_gate_b.u_icg', 'CLK')};")
    lines.append(f"    assign enable_a = {pin_wire('u_clock_switch.u_gate_a.u_icg', 'ENA')};")
    lines.append(f"    assign enable_b = {pin_wire('u_clock_switch.u_gate_b.u_icg', 'ENA')};")
    for index, pin in enumerate(samples):
        instance, pin_name = pin.rsplit("/", 1)
        lines.append(f"    assign sample[{index}] = {pin_wire(instance, pin_name)};")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Static arrivals in the cone
def flip(edge):
    return "fall" if edge == "rise" else "rise"


def propagate(model, net, edge, time=0.0):
    """Latest arrival of each edge at every load pin reached from one edge on a net, through gates only."""
    loads = {}
    for pin, load_net in model["pin_net"].items():
        loads.setdefault(load_net, []).append(pin)
    reached = {}
    pending = [(net, edge, time)]
    while pending:
        net, edge, time = pending.pop()
        for load in loads.get(net, []):
            if load not in model["interconnect"]:
                continue
            _, rise, fall = model["interconnect"][load]
            moment = time + (rise if edge == "rise" else fall)
            if reached.get((load, edge), float("-inf")) >= moment:
                continue
            reached[(load, edge)] = moment
            instance, pin = load.rsplit("/", 1)
            if instance not in model["cone"]:
                continue
            master, kind, pins = model["cone"][instance]
            if kind not in COMBINATIONAL:
                continue
            output, inputs, _ = COMBINATIONAL[kind]
            out_edge = edge if inputs[pin] == "+" else flip(edge)
            delays = model["cells"][instance]["iopath"][(pin, output)]
            pending.append((pins[output], out_edge, moment + delays[0 if out_edge == "rise" else 1]))
    return reached


# Window offsets
# With both port edges at time 0, an offset o puts the rising edges of clk_b
# at o + 1250 k against those of clk_a at 1000 j, so only o modulo 250 ps
# matters. The crossing that decides a switch is the old side's second flop
# letting its enable fall, which is a rising QN.
def crossing_offsets(model):
    """clk_b offsets at which the other side's falling enable meets the middle of each synchroniser's window."""
    clock = {side: propagate(model, f"clk_{side}", "rise") for side in "ab"}
    offsets = []
    for capture in sorted(SYNCHRONISERS):
        if capture not in model["cone"]:
            raise ConeError(f"{capture} is not in the cone")
        side = "a" if (f"{capture}/CLK", "rise") in clock["a"] else "b"
        other = "b" if side == "a" else "a"
        capture_clock = clock[side][(f"{capture}/CLK", "rise")]
        data = None
        for name, (master, kind, pins) in sorted(model["cone"].items()):
            if kind != "DFFHQN" or name in SYNCHRONISERS or (f"{name}/CLK", "rise") not in clock[other]:
                continue
            launch = clock[other][(f"{name}/CLK", "rise")] + model["cells"][name]["iopath"][("CLK", "QN")][0]
            for (load, edge), moment in propagate(model, pins["QN"], "rise", launch).items():
                if load == f"{capture}/D":
                    data = (name, edge, moment) if data is None or moment > data[2] else data
        if data is None:
            raise ConeError(f"no flop on clk_{other} reaches {capture}/D")
        name, edge, moment = data
        key = ("D", "posedge" if edge == "rise" else "negedge")
        setup = model["cells"][capture]["setup"][key]
        hold = model["cells"][capture]["hold"][key]
        middle = (hold - setup) / 2
        if side == "b":
            offset = moment - capture_clock - middle
        else:
            offset = capture_clock + middle - moment
        offsets.append({"capture": capture, "launch": name, "side": side, "offset": offset % 250.0,
                        "window": (setup, hold)})
    return offsets
