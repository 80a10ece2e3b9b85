"""Structural Verilog and DEF components, as the checks read them."""

import re

IDENTIFIER = re.compile(r"[A-Za-z_]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def expand(self, name):
        """Bits of a whole net or port, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def tokenize(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def statement_end(tokens, start, path):
    try:
        return tokens.index(";", start)
    except ValueError:
        raise ValueError(f"{path} ends inside a statement") from None


def read_verilog(path, strict=False):
    """Modules of a netlist by name. Connections are lists of bits.

    With strict, a statement that is no declaration, assign or instance, text
    outside a module and a module without its end raise ValueError.
    """
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    modules = {}
    module = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if strict and module is None and word != "module":
            raise ValueError(f"{path}: '{word}' outside a module")
        if word == "module":
            module = Module(tokens[i + 1])
            modules[module.name] = module
            i = statement_end(tokens, i, path) + 1
        elif word == "endmodule":
            module = None
            i += 1
        elif module is None:
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            end = statement_end(tokens, i, path)
            body = tokens[i + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.ports[name] = word
            i = end + 1
        elif word == "assign":
            end = statement_end(tokens, i, path)
            equals = tokens.index("=", i)
            module.assigns.append((bits(tokens[i + 1:equals], module), bits(tokens[equals + 1:end], module)))
            i = end + 1
        else:
            # An instance: MASTER NAME ( .PIN(expr), ... ) ;
            end = statement_end(tokens, i, path)
            master, name = tokens[i], tokens[i + 1]
            if strict and not (IDENTIFIER.match(master) and IDENTIFIER.match(name)
                               and tokens[i + 2] == "(" and tokens[end - 1] == ")"):
                raise ValueError(f"{path}: cannot read the statement '{' '.join(tokens[i:min(end, i + 6)])}'")
            pins = {}
            k = i + 3
            while k < end:
                if tokens[k] == ".":
                    pin = tokens[k + 1]
                    depth = 0
                    start = k + 2
                    for j in range(start, end):
                        depth += tokens[j] == "("
                        depth -= tokens[j] == ")"
                        if depth == 0:
                            break
                    pins[pin] = bits(tokens[start + 1:j], module)
                    k = j + 1
                else:
                    k += 1
            module.instances.append((master, name, pins))
            i = end + 1
    if strict and module is not None:
        raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules


def bits(expr, module):
    """Net bits of a connection: a name, a bit, a part or a concatenation."""
    if not expr:
        return []
    if expr[0] == "{":
        found = []
        parts = []
        depth = 0
        part = []
        for token in expr[1:-1]:
            depth += token == "{"
            depth -= token == "}"
            if token == "," and depth == 0:
                parts.append(part)
                part = []
            else:
                part.append(token)
        parts.append(part)
        for part in parts:
            found.extend(bits(part, module))
        return found
    if "'" in expr[0]:
        size, value = expr[0].split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]))[2:]
        return [f"1'b{d}" for d in digits.zfill(int(size))[-int(size):]]
    name = expr[0]
    if len(expr) >= 4 and expr[1] == "[":
        if expr[3] == ":":
            high, low = int(expr[2]), int(expr[4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [f"{name}[{expr[2]}]"]
    return module.expand(name)


def read_def_components(path):
    """(instance, master) of every component in a DEF."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                found.append((words[1].replace("\\", ""), words[2]))
    return found


def read_instances(path, top):
    """(instance, master) of the top module of a netlist, or of a DEF."""
    if path.endswith(".def"):
        return read_def_components(path)
    modules = read_verilog(path)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    return [(name, master) for master, name, _ in modules[top].instances]


def read_lef_sizes(paths):
    """Width and height of every macro in some LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes
