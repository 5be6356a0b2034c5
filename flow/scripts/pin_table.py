#!/usr/bin/env python3
# usage: flow/scripts/pin_table.py LEF > TABLES.rst, from the repository root
import re
import sys

EDGES = ("north", "south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


# tokens and their line numbers, without comments
def tokenize(text):
    tokens = []
    pattern = re.compile(r'"[^"]*"|#.*|;|[^\s;#"]+')
    for number, line in enumerate(text.splitlines(), 1):
        for match in pattern.finditer(line):
            if match.group(0).startswith("#"):
                break
            tokens.append((match.group(0), number))
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.take()
            if token == "END" and self.peek() == name:
                self.take()
                return


def number(reader, word):
    try:
        return float(word)
    except ValueError:
        reader.fail(f"expected a number, found {word}")


def read_port(reader, pin):
    layer = None
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            return
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in PORT of {pin.name}")
        keyword = words[0]
        values = words[1:]
        if keyword == "LAYER":
            if len(words) < 2:
                reader.fail(f"LAYER without a name in {pin.name}")
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER in {pin.name}")
            if len(values) >= 2 and values[0] == "MASK":
                values = values[2:]
            points = [number(reader, word) for word in values]
            if len(points) < 4 or len(points) % 2 or (keyword == "RECT" and len(points) != 4):
                reader.fail(f"{keyword} of {pin.name} has {len(points)} coordinates")
            xs, ys = points[0::2], points[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            reader.fail(f"VIA shape in {pin.name}: its layers are not known to this script")
        elif keyword in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            reader.fail(f"unknown statement {keyword} in PORT of {pin.name}")


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"PIN {name} ends with another name")
            break
        if keyword == "PORT":
            reader.take()
            read_port(reader, pin)
            continue
        words = reader.statement()
        if words[:1] == ["DIRECTION"] and len(words) > 1:
            pin.direction = words[1]
        elif words[:1] == ["USE"] and len(words) > 1:
            pin.use = words[1]
    if not pin.shapes:
        reader.fail(f"PIN {name} has no shape")
    return pin


def read_macro(reader, name):
    size = None
    origin = (0.0, 0.0)
    pins = []
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"MACRO {name} ends with another name")
            break
        if keyword == "PIN":
            reader.take()
            pins.append(read_pin(reader, reader.take()))
            continue
        if keyword == "OBS":
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
            continue
        if keyword == "DENSITY":
            reader.take()
            reader.skip_block("DENSITY")
            continue
        words = reader.statement()
        if words[:1] == ["SIZE"]:
            if len(words) != 4 or words[2] != "BY":
                reader.fail(f"unreadable SIZE of {name}")
            size = (number(reader, words[1]), number(reader, words[3]))
        elif words[:1] == ["ORIGIN"]:
            if len(words) != 3:
                reader.fail(f"unreadable ORIGIN of {name}")
            origin = (number(reader, words[1]), number(reader, words[2]))
    if size is None:
        reader.fail(f"MACRO {name} has no SIZE")
    if not pins:
        reader.fail(f"MACRO {name} has no PIN")

    # shapes in the frame whose lower left corner is the macro's, as DEF places it
    for pin in pins:
        pin.shapes = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                      for layer, x0, y0, x1, y1 in pin.shapes]
    return name, size, pins


def read_lef(path):
    with open(path) as stream:
        reader = Reader(tokenize(stream.read()), path)
    macros = []
    bus_chars = "[]"
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                reader.fail("END outside a block")
            break
        if keyword == "MACRO":
            reader.take()
            macros.append(read_macro(reader, reader.take()))
            continue
        if keyword in NAMED_BLOCKS:
            reader.take()
            reader.skip_block(reader.take())
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            reader.take()
            reader.skip_block(keyword)
            continue
        words = reader.statement()
        if words[:1] == ["BUSBITCHARS"] and len(words) == 2:
            bus_chars = words[1].strip('"')
            if len(bus_chars) != 2:
                reader.fail(f"unreadable BUSBITCHARS {words[1]}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path}: {len(macros)} MACROs, expected one")
    return macros[0], bus_chars


# A signal pin whose shapes all lie further inside than this has no edge to be listed under.
EDGE_REACH = 0.1


def edge_of(pin, size, path):
    width, height = size
    best = None
    for _, x0, y0, x1, y1 in pin.shapes:
        for distance, edge, position in ((height - y1, "north", (x0 + x1) / 2), (y0, "south", (x0 + x1) / 2),
                                         (width - x1, "east", (y0 + y1) / 2), (x0, "west", (y0 + y1) / 2)):
            if best is None or distance < best[0]:
                best = (distance, edge, position)
    if best[0] > EDGE_REACH:
        raise LefError(f"{path}: PIN {pin.name} lies {best[0]:.3f} um inside the {best[1]} edge, on no edge")
    return best[1], best[2]


def split_name(name, bus_chars):
    match = re.fullmatch(rf"(.+){re.escape(bus_chars[0])}(\d+){re.escape(bus_chars[1])}", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# runs of one bus whose bits follow each other in index and along the edge, with no other pin between
def bus_runs(placed, bus_chars):
    runs = []
    for position, pin in sorted(placed, key=lambda item: item[0]):
        base, bit = split_name(pin.name, bus_chars)
        layers = {shape[0] for shape in pin.shapes}
        if runs:
            run = runs[-1]
            step = bit - run["bits"][-1] if bit is not None and run["bits"][-1] is not None else None
            if (run["base"] == base and run["direction"] == pin.direction and step in (1, -1)
                    and (len(run["bits"]) == 1 or step == run["bits"][-1] - run["bits"][-2])):
                run["bits"].append(bit)
                run["positions"].append(position)
                run["layers"] |= layers
                continue
        runs.append({"base": base, "bits": [bit], "positions": [position], "layers": set(layers),
                     "direction": pin.direction})
    return runs


def run_name(run, bus_chars):
    bits = run["bits"]
    if bits[0] is None:
        return run["base"]
    if len(bits) == 1:
        return f"{run['base']}{bus_chars[0]}{bits[0]}{bus_chars[1]}"
    return f"{run['base']}{bus_chars[0]}{max(bits)}:{min(bits)}{bus_chars[1]}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def layer_text(layers):
    return ", ".join(sorted(layers, key=lambda name: (len(name), name)))


def tables(path):
    (macro, size, pins), bus_chars = read_lef(path)
    signals = [pin for pin in pins if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin.use in SUPPLY_USES]

    output = [f".. Generated by flow/scripts/pin_table.py from {path}. Do not edit.", ""]
    by_edge = {edge: [] for edge in EDGES}
    for pin in signals:
        edge, position = edge_of(pin, size, path)
        by_edge[edge].append((position, pin))
    for edge in EDGES:
        if not by_edge[edge]:
            continue
        along = "x" if edge in ("north", "south") else "y"
        rows = []
        for run in bus_runs(by_edge[edge], bus_chars):
            low, high = min(run["positions"]), max(run["positions"])
            span = f"{low:.3f}" if len(run["positions"]) == 1 else f"{low:.3f} to {high:.3f}"
            rows.append([f"``{run_name(run, bus_chars)}``", run["direction"].lower() or "none",
                         str(len(run["bits"])), layer_text(run["layers"]), span])
        output.append(list_table(f"{macro}, {edge} edge ({size[0]:g} x {size[1]:g} um)",
                                 ["pins", "direction", "count", "layers", f"{along} (um)"], rows))
        output.append("")

    if supplies:
        rows = [[f"``{pin.name}``", pin.use.lower(), layer_text({shape[0] for shape in pin.shapes}),
                 str(len(pin.shapes))] for pin in sorted(supplies, key=lambda pin: pin.name)]
        output.append(list_table(f"{macro}, supply pins", ["pin", "use", "layers", "shapes"], rows))
        output.append("")
    return "\n".join(output).rstrip("\n")


def main():
    if len(sys.argv) != 2:
        print("usage: pin_table.py LEF", file=sys.stderr)
        return 2
    try:
        print(tables(sys.argv[1]))
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
