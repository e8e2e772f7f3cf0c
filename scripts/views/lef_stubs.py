# Verilog blackboxes of the kit's cells and macros, supply pins included,
# from their LEF: scripts/views/lef_stubs.py OUTPUT LEF...
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

output, lefs = sys.argv[1], sys.argv[2:]
modules = {}
for lef in lefs:
    macro = None
    pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            modules[macro] = {}
        elif macro and words[0] == "PIN":
            pin = words[1]
            modules[macro][pin] = "inout"
        elif macro and pin and words[0] == "DIRECTION":
            modules[macro][pin] = DIRECTIONS.get(words[1].rstrip(";"), "inout")
        elif macro and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None

with open(output, "w") as out:
    for name, pins in sorted(modules.items()):
        # Bit pins such as addr_in[3] form one vector port.
        ports = {}
        for pin, direction in pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = ports.setdefault(base, [direction, []])
            if index is not None:
                entry[1].append(index)
        out.write("(* blackbox *)\n")
        out.write(f"module {name} ({', '.join(ports)});\n")
        for base, (direction, indices) in ports.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            out.write(f"  {direction} {width}{base};\n")
        out.write("endmodule\n\n")
print(f"lef_stubs: {len(modules)} cells into {output}")
