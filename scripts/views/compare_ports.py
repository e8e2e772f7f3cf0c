# Compare the port list of every view with the simulation netlist's:
# scripts/views/compare_ports.py WORK VIEWS_DIR
import os
import re
import sys

work, views_dir = sys.argv[1], sys.argv[2]
SUPPLIES = {"VDD", "VSS"}
DIRECTIONS = {"I": "input", "O": "output", "B": "inout", "bidirect": "inout"}


def expand_portlist(path):
    """Ports of a Yosys portlist, one entry per bit."""
    ports = {}
    for line in open(path):
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            continue
        direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if high == 0 and low == 0:
            ports[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def tool_list(path):
    """Ports and faults that a check script wrote."""
    ports, faults = {}, []
    for line in open(path):
        words = line.split()
        if words and words[0] == "port":
            ports[words[1]] = DIRECTIONS.get(words[2], words[2])
        elif words and words[0] == "fault":
            faults.append(" ".join(words[1:]))
    return ports, faults


def spef_ports(path):
    names, ports = {}, {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                continue
            if section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = DIRECTIONS.get(words[1], words[1])
    return ports


def compare(view, ports, reference, required=(), optional=()):
    expected = dict(reference)
    for name in required:
        expected[name] = "inout"
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected) - set(optional))
    turned = sorted(name for name in set(expected) & set(ports)
                    if name not in SUPPLIES and ports[name] != expected[name])
    faults = []
    if missing:
        faults.append(f"missing {len(missing)}: {' '.join(missing[:10])}")
    if extra:
        faults.append(f"extra {len(extra)}: {' '.join(extra[:10])}")
    if turned:
        faults.append(f"direction differs {len(turned)}: " + " ".join(f"{name} {ports[name]}" for name in turned[:10]))
    return faults


results = []


def verdict(view, faults, count):
    results.append((view, faults))
    if faults:
        for fault in faults:
            print(f"FAIL {view}: {fault}")
    else:
        print(f"PASS {view}: {count} ports")


reference_path = os.path.join(work, "netlist_sim.ports")
if not os.path.isfile(reference_path):
    print("FAIL netlist: the simulation netlist gave no port list")
    print("views-check: FAIL")
    sys.exit(1)
reference = expand_portlist(reference_path)
verdict("netlist seille_hfb.v", [] if reference else ["no ports"], len(reference))

for view, path, reader, arguments in [
    ("netlist seille_hfb_lvs.v", "netlist_lvs.ports", expand_portlist, {"required": SUPPLIES}),
    ("lef seille_hfb.lef", "lef.ports", None, {"required": SUPPLIES}),
] + [
    (f"liberty {name}", f"liberty_{name}.ports", None, {"optional": SUPPLIES})
    for name in sorted(file[:-4] for file in os.listdir(views_dir) if file.endswith(".lib"))
]:
    full = os.path.join(work, path)
    if not os.path.isfile(full):
        verdict(view, ["the reading tool gave no port list"], 0)
        continue
    if reader:
        ports, faults = reader(full), []
    else:
        ports, faults = tool_list(full)
    verdict(view, faults + compare(view, ports, reference, **arguments), len(ports))

for corner in ("ss", "ff"):
    path = os.path.join(views_dir, f"seille_hfb_{corner}.spef")
    ports = spef_ports(path) if os.path.isfile(path) else {}
    verdict(f"spef seille_hfb_{corner}.spef", compare("spef", ports, reference, optional=SUPPLIES), len(ports))

failed = [view for view, faults in results if faults]
sys.exit(1 if failed else 0)
