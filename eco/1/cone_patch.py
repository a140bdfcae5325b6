#!/usr/bin/env python3
"""Find the logic that a functional change adds, and write it as a patch for the routed database.

Both netlists are simulated with the same random values at every cut point: ports,
register and latch outputs, clock gates and macros, keyed by name. A register, clock
gate or macro input of the new netlist whose value differs from the same pin in the
start netlist is a changed endpoint. Its new fan-in is walked back until a net whose
values equal those of a start net, which is then used as it is. What remains is the
patch: new cells, their nets, and the endpoints to move onto them.
"""

import argparse
import bisect
import gzip
import json
import random
import re
import sys
from pathlib import Path

# Each bus (a port's bits, or registers that share a name but for the last index)
# takes one bias in each block, drawn from these: all low, all high, sparse or dense
# bits, so that wide ANDs and ORs and the decoders of single addresses toggle too.
BLOCK = 256
BLOCKS = 48
BIASES = [(0, 0), (0, 0), (99, 0), (99, 1), (2, 0), (2, 1), (4, 0), (4, 1), (8, 0), (8, 1)]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}


def block_end(text, braces, start):
    """The index after the brace that closes the block opened just before start."""
    depth = 1
    position = bisect.bisect_left(braces, start - 1) + 1
    while depth:
        character = text[braces[position]]
        depth += 1 if character == "{" else -1
        position += 1
    return braces[position - 1] + 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        braces = [m.start() for m in re.finditer(r"[{}]", text)]
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = block_end(text, braces, match.end())
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = text[match.end() + pin.end():block_end(text, braces, match.end() + pin.end())]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = {"sequential": sequential, "functions": functions}
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.strip().replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, path, liberty):
        module = json.load(open(path))["modules"]
        self.name = path
        self.top = module["kiamara_dmm"]
        self.cells = self.top["cells"]
        self.liberty = liberty
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.port_bit = {}
        for port, data in self.top["ports"].items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "input":
                    self.driver[bit] = ("<port>", port, index)
                self.port_bit[(port, index)] = bit
        self.net_name = {}
        for net, data in sorted(self.top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(data["bits"]):
                label = net if len(data["bits"]) == 1 else f"{net}[{index}]"
                if isinstance(bit, int) and bit not in self.net_name:
                    self.net_name[bit] = label
        self.values = {}

    def is_cut(self, cell_type):
        entry = self.liberty.get(cell_type)
        return entry is None or entry["sequential"] or not entry["functions"]

    def value(self, bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = 0
                stack.pop()
                continue
            cell_name, pin, index = source
            if cell_name == "<port>":
                self.values[top] = 0 if pin in HELD_LOW else cut_value(f"port:{pin}[{index}]")
                stack.pop()
                continue
            cell = self.cells[cell_name]
            if self.is_cut(cell["type"]):
                self.values[top] = cut_value(f"cell:{cell_name}:{pin}[{index}]")
                stack.pop()
                continue
            inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
            waiting = [b for b in inputs.values() if isinstance(b, int) and b not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.value_now(b) for p, b in inputs.items()}
            function = self.liberty[cell["type"]]["compiled"][pin]
            self.values[top] = eval(function, {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.values[bit]

    def value_now(self, bit):
        if isinstance(bit, int):
            return self.values[bit]
        return MASK if bit == "1" else 0


_cut_cache = {}


def bus_of(key):
    name = re.sub(r"\$_\w+_(?=:)", "", key)
    return re.sub(r"\[\d+\](?=[^\[]*$)", "", name.split(":")[1]) if name.startswith("cell:") \
        else re.sub(r"\[\d+\]$", "", name)


def cut_value(key):
    if key in _cut_cache:
        return _cut_cache[key]
    rng = random.Random(key)
    bus = bus_of(key)
    value = 0
    for block in range(BLOCKS):
        depth, high = BIASES[random.Random(f"{bus}/{block}").randrange(len(BIASES))] if block else (0, 0)
        if depth == 99:
            word = (1 << BLOCK) - 1 if high else 0
        else:
            word = rng.getrandbits(BLOCK)
            for _ in range(depth):
                other = rng.getrandbits(BLOCK)
                word = (word | other) if high else (word & other)
        value |= word << (block * BLOCK)
    _cut_cache[key] = value
    return value


def endpoints(netlist):
    """(cell, pin) -> bit for every input of a cut cell, and output ports."""
    found = {}
    for name, cell in netlist.cells.items():
        if not netlist.is_cut(cell["type"]):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                found[(name, label)] = bit
    for port, data in netlist.top["ports"].items():
        if data["direction"] == "output":
            for index, bit in enumerate(data["bits"]):
                found[("<port>", f"{port}[{index}]")] = bit
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the routed database's netlist, as JSON")
    parser.add_argument("--new", required=True, help="the changed design's synthesis, as JSON")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    for entry in liberty.values():
        entry["compiled"] = {pin: compile_function(text) for pin, text in entry["functions"].items()}
    start = Netlist(args.start, liberty)
    new = Netlist(args.new, liberty)
    lines = []

    # changed endpoints
    start_ends = endpoints(start)
    new_ends = endpoints(new)
    changed = []
    unmatched = []
    for key, bit in sorted(new_ends.items()):
        if key not in start_ends:
            unmatched.append(key)
            continue
        if new.value(bit) != start.value(start_ends[key]):
            changed.append(key)
    lines.append(f"endpoints compared: {len(new_ends) - len(unmatched)}")
    lines.append(f"endpoints of the new netlist with no namesake in the start: {len(unmatched)}")
    for key in unmatched[:20]:
        lines.append(f"  no namesake: {key[0]} {key[1]}")
    lines.append(f"changed endpoints: {len(changed)}")
    for key in changed:
        lines.append(f"  changed: {key[0]} {key[1]}")

    # start nets by value; a net driven by a buffer is the second choice
    by_value = {}
    for bit, source in start.driver.items():
        if not isinstance(bit, int):
            continue
        value = start.value(bit)
        if value in (0, MASK):
            continue
        cell_type = start.cells[source[0]]["type"] if source[0] != "<port>" else ""
        rank = 1 if re.match(r"(BUF|HB)", cell_type) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, bit)

    # the new logic behind each changed endpoint
    created = {}
    nets = {}
    ties = {}
    order = []

    def source_net(bit):
        if bit in ("0", "1"):
            ties.setdefault(bit, f"{args.prefix}tie_{'high' if bit == '1' else 'low'}")
            return ("new", ties[bit])
        value = new.value(bit)
        if value in by_value:
            return ("start", start.net_name[by_value[value][1]])
        if value in (0, MASK):
            key = "1" if value else "0"
            ties.setdefault(key, f"{args.prefix}tie_{'high' if key == '1' else 'low'}")
            return ("new", ties[key])
        cell_name, pin, index = new.driver[bit]
        if cell_name == "<port>" or new.is_cut(new.cells[cell_name]["type"]):
            raise SystemExit(f"FAIL cone: {new.net_name.get(bit, bit)} comes from {cell_name} and has no equal start net")
        if bit in nets:
            return ("new", nets[bit])
        net = f"{args.prefix}n{len(nets)}"
        nets[bit] = net
        cell = new.cells[cell_name]
        inputs = {}
        for p, b in cell["connections"].items():
            if cell["port_directions"][p] == "input":
                inputs[p] = source_net(b[0])
        name = f"{args.prefix}g{len(created)}"
        created[cell_name] = (name, cell["type"], inputs, pin, net)
        order.append(cell_name)
        return ("new", net)

    moves = []
    for cell_name, pin in changed:
        if cell_name == "<port>":
            raise SystemExit(f"FAIL cone: output port {pin} changed; this patch moves register and macro pins only")
        bit = new_ends[(cell_name, pin)]
        moves.append((cell_name, pin, source_net(bit)))

    # the changed endpoints' whole cones in the new synthesis, for the cell budget
    cone = set()
    todo = [new_ends[key] for key in changed]
    seen = set()
    while todo:
        bit = todo.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        source = new.driver.get(bit)
        if source is None or source[0] == "<port>":
            continue
        cell = new.cells[source[0]]
        if new.is_cut(cell["type"]):
            continue
        cone.add(source[0])
        for p, b in cell["connections"].items():
            if cell["port_directions"][p] == "input":
                todo.extend(b)

    lines.append(f"cone cells in the new synthesis: {len(cone)}")
    lines.append(f"cells to add: {len(created) + len(ties)} ({len(ties)} tie cells)")
    lines.append(f"endpoints to move: {len(moves)}")
    for cell_name in order:
        name, cell_type, inputs, pin, net = created[cell_name]
        joined = " ".join(f"{p}={kind}:{n}" for p, (kind, n) in sorted(inputs.items()))
        lines.append(f"  {name} {cell_type} ({cell_name}) {pin}={net} {joined}")

    with open(args.out, "w") as f:
        f.write("# generated by eco/1/cone_patch.py\n")
        f.write("set eco_nets [list " + " ".join(sorted(set(nets.values()) | set(ties.values()))) + "]\n")
        f.write("set eco_ties [list")
        for key, net in sorted(ties.items()):
            f.write(f" {{{'TIEHIx1_ASAP7_75t_R' if key == '1' else 'TIELOx1_ASAP7_75t_R'} "
                    f"{args.prefix}{'tie_high' if key == '1' else 'tie_low'} "
                    f"{'H' if key == '1' else 'L'} {net}}}")
        f.write("]\n")
        f.write("set eco_cells {\n")
        for cell_name in order:
            name, cell_type, inputs, pin, net = created[cell_name]
            terms = " ".join(f"{{{p} {kind} {{{n}}}}}" for p, (kind, n) in sorted(inputs.items()))
            f.write(f"  {{{name} {cell_type} {{{cell_name}}} {pin} {net} {{{terms}}}}}\n")
        f.write("}\n")
        f.write("set eco_moves {\n")
        for cell_name, pin, (kind, net) in moves:
            f.write(f"  {{{{{cell_name}}} {pin} {kind} {{{net}}}}}\n")
        f.write("}\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unmatched and len(unmatched) > 0:
        print(f"note: {len(unmatched)} endpoints of the new netlist have no namesake in the start")


if __name__ == "__main__":
    sys.exit(main())
