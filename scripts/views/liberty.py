# Reader for the Liberty models that write_timing_model produces
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\\\n', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            while tokens[position] != ";":
                value += " " + tokens[position]
                position += 1
            position += 1
            parent.attributes[name] = _unquote(value)
            return
        if tokens[position] != "(":
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(_unquote(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = args

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def pins(cell):
    found = {}
    for pin in cell.find("pin"):
        found[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            found[pin.args[0]] = pin
    return found
