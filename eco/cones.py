#!/usr/bin/env python3
"""Functional patch from two synthesized netlists, for the routed database of the first.

Every endpoint (an input pin of a register, clock gate, SRAM or RTL-instantiated cell, or an output
port) whose fan-in cone differs between the released and the patched synthesis is driven again by
the patched cone. A node of that cone is taken from the released database where the released
netlist has a net of the same structure and the database still has that net; the rest is copied.
The patch is written as Tcl lists for eco/netlist.tcl.
"""

import argparse
import glob
import gzip
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out"}
BOUNDARY_TYPES = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
GENERATED_NAME = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([{},])")


def odb_name(escaped, plain):
    """A net or instance name as the database stores it."""
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    return plain


def parse_expression(text):
    """Bits of a connection, most significant first."""
    bits = []
    for escaped, plain, constant, punctuation in TOKEN.findall(text + " "):
        if punctuation:
            continue
        if constant:
            width, value = constant.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            bits.extend(("const", (number >> index) & 1) for index in reversed(range(int(width))))
        else:
            bits.append(odb_name(escaped or None, plain if not escaped else None))
    return bits


class Netlist:
    def __init__(self, path):
        self.cells = {}                    # name -> (type, {pin: [bits]})
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}                   # net -> (cell, pin)
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width.strip()[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for cell_type, name, pins in re.findall(
                r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$", body, re.M | re.S):
            if cell_type in ("module", "wire", "input", "output", "assign"):
                continue
            name = odb_name(name[1:], None) if name.startswith("\\") else name
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,?\s*(?:\.|$))", pins, re.S):
                connections[pin] = parse_expression(expression)
            self.cells[name] = (cell_type, connections)
            for pin, bits in connections.items():
                for index, net in enumerate(reversed(bits)):
                    if isinstance(net, tuple):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        if "assign " in body:
            sys.exit(f"{path}: assign statements are not handled")

    def is_boundary(self, name):
        cell_type = self.cells[name][0]
        return bool(BOUNDARY_TYPES.match(cell_type)) or not GENERATED_NAME.match(name)

    def input_pins(self, name):
        cell_type, connections = self.cells[name]
        for pin, bits in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                continue
            for index, net in enumerate(reversed(bits)):
                yield (pin if len(bits) == 1 else f"{pin}[{index}]"), net


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Structure:
    """Hash-consed structure of nets, shared by both netlists, so equal numbers mean equal cones."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist):
        numbers = {}

        def key_of(net):
            if isinstance(net, tuple):
                return ("const", net[1])
            if net in netlist.inputs:
                return ("port", net)
            if net not in netlist.driver:
                return ("undriven", net)
            cell, pin = netlist.driver[net]
            cell_type = netlist.cells[cell][0]
            if cell_type.startswith("TIEHI"):
                return ("const", 1)
            if cell_type.startswith("TIELO"):
                return ("const", 0)
            if netlist.is_boundary(cell):
                return ("cell", register_name(cell), pin)
            return None

        def number_of(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if not isinstance(net, tuple) and net in numbers:
                    stack.pop()
                    continue
                key = key_of(net)
                if key is not None:
                    stack.pop()
                    if not isinstance(net, tuple):
                        numbers[net] = self.number(key)
                    continue
                cell, pin = netlist.driver[net]
                missing = [source for _, source in netlist.input_pins(cell)
                           if not isinstance(source, tuple) and source not in numbers and key_of(source) is None]
                if missing:
                    if len(stack) > 200000:
                        sys.exit(f"combinational loop near {net}")
                    stack.extend(missing)
                    continue
                stack.pop()
                inputs = []
                for input_pin, source in netlist.input_pins(cell):
                    if isinstance(source, tuple) or source not in numbers:
                        inputs.append((input_pin, self.number(key_of(source))))
                    else:
                        inputs.append((input_pin, numbers[source]))
                numbers[net] = self.number(("gate", netlist.cells[cell][0], pin, tuple(inputs)))
            key = key_of(start)
            if key is not None:
                return self.number(key)
            return numbers[start]

        return number_of


# FUNCTIONS
def liberty_functions(directory):
    """Output function of every single-output cell of the kit's SS libraries."""
    functions = {}
    for path in sorted(glob.glob(f"{directory}/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and cell not in functions:
                    functions[cell] = match.group(1)
    return functions


SMT = {"not": "(not {})", "and": "(and {})", "or": "(or {})", "xor": "(xor {} {})", "join": " "}
PYTHON = {"not": "(MASK ^ {})", "and": "({})", "or": "({})", "xor": "({} ^ {})", "join_and": " & ", "join_or": " | "}


def smt_of_function(text, operand, syntax=None):
    """A Liberty function as an SMT-LIB term, or as a Python expression on bit vectors."""
    syntax = syntax or SMT
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = syntax["not"].format(primary())
        elif token == "(":
            term = expression()
            if take() != ")":
                raise ValueError(text)
        else:
            term = operand(token)
        while peek() == "'":
            take()
            term = syntax["not"].format(term)
        return term

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else syntax["and"].format(syntax.get("join_and", " ").join(terms))

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        term = terms[0]
        for other in terms[1:]:
            term = syntax["xor"].format(term, other)
        return term

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else syntax["or"].format(syntax.get("join_or", " ").join(terms))

    term = expression()
    if peek() is not None:
        raise ValueError(text)
    return term


class Formulas:
    """SMT definitions of the cones of two netlists over shared boundary signals."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.leaves = {}
        self.symbols = {}

    def leaf(self, key):
        if key not in self.leaves:
            symbol = f"l{len(self.leaves)}"
            self.leaves[key] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.leaves[key]

    def symbol(self, netlist, prefix, start):
        def leaf_key(net):
            if isinstance(net, tuple):
                return "true" if net[1] else "false"
            if net in netlist.inputs:
                return self.leaf(("port", net))
            if net not in netlist.driver:
                return self.leaf(("undriven", net))
            cell, pin = netlist.driver[net]
            cell_type = netlist.cells[cell][0]
            if cell_type.startswith("TIEHI"):
                return "true"
            if cell_type.startswith("TIELO"):
                return "false"
            if netlist.is_boundary(cell):
                return self.leaf(("cell", register_name(cell), pin))
            return None

        stack = [start]
        while stack:
            net = stack[-1]
            if (prefix, net) in self.symbols:
                stack.pop()
                continue
            known = leaf_key(net)
            if known is not None:
                self.symbols[(prefix, net)] = known
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            missing = [source for _, source in netlist.input_pins(cell) if (prefix, source) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            cell_type, connections = netlist.cells[cell]
            if cell_type not in self.functions:
                sys.exit(f"no Liberty function for {cell_type}")
            pins = dict(netlist.input_pins(cell))
            term = smt_of_function(self.functions[cell_type], lambda name: self.symbols[(prefix, pins[name])])
            symbol = f"{prefix}{len(self.symbols)}"
            self.lines.append(f"(define-fun {symbol} () Bool {term})")
            self.symbols[(prefix, net)] = symbol
        return self.symbols[(prefix, start)]


class Signatures:
    """Random simulation of a netlist's cones, 256 patterns at once, over shared boundary values."""

    WIDTH = 256
    MASK = (1 << WIDTH) - 1

    def __init__(self, functions, seed=1):
        import random
        self.random = random.Random(seed)
        self.functions = functions
        self.compiled = {}
        self.leaves = {}

    def evaluator(self, cell_type):
        if cell_type not in self.compiled:
            if cell_type not in self.functions:
                sys.exit(f"no Liberty function for {cell_type}")
            expression = smt_of_function(self.functions[cell_type], lambda name: f"pins[{name!r}]", PYTHON)
            self.compiled[cell_type] = eval("lambda pins: " + expression, {"MASK": self.MASK})
        return self.compiled[cell_type]

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.WIDTH)
        return self.leaves[key]

    def of(self, netlist):
        values = {}

        def known(net):
            if isinstance(net, tuple):
                return self.MASK if net[1] else 0
            if net in values:
                return values[net]
            if net in netlist.inputs:
                return self.leaf(("port", net))
            if net not in netlist.driver:
                return self.leaf(("undriven", net))
            cell, pin = netlist.driver[net]
            cell_type = netlist.cells[cell][0]
            if cell_type.startswith("TIEHI"):
                return self.MASK
            if cell_type.startswith("TIELO"):
                return 0
            if netlist.is_boundary(cell):
                return self.leaf(("cell", register_name(cell), pin))
            return None

        def value(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if known(net) is not None:
                    values.setdefault(net, known(net)) if not isinstance(net, tuple) else None
                    stack.pop()
                    continue
                cell, pin = netlist.driver[net]
                missing = [source for _, source in netlist.input_pins(cell) if known(source) is None]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                pins = {name: known(source) for name, source in netlist.input_pins(cell)}
                values[net] = self.evaluator(netlist.cells[cell][0])(pins) & self.MASK
            return known(start)

        return value


def equal_functions(functions, released, patched, pairs):
    """For each pair of nets, whether z3 proves them equal. An undecided pair stops the run."""
    formulas = Formulas(functions)
    queries = []
    for released_net, patched_net in pairs:
        queries.append((formulas.symbol(released, "a", released_net), formulas.symbol(patched, "b", patched_net)))
    script = formulas.lines[:]
    for left, right in queries:
        script.append(f"(push 1) (assert (distinct {left} {right})) (check-sat) (pop 1)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                            text=True, timeout=1800)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(queries) or set(answers) - {"sat", "unsat"}:
        sys.exit(f"z3 did not decide every endpoint: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [answer == "unsat" for answer in answers]


def endpoints(netlist):
    """Every input pin of a boundary cell and every output port, by register name."""
    found = {}
    for name in netlist.cells:
        if netlist.is_boundary(name):
            for pin, net in netlist.input_pins(name):
                found[(register_name(name), pin)] = net
    for port in netlist.outputs:
        if port in netlist.driver or port in netlist.inputs:
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("database", help="netlist written from the released database")
    parser.add_argument("plan", help="Tcl file to write")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    database = Netlist(arguments.database)
    structure = Structure()
    released_number = structure.of(released)
    patched_number = structure.of(patched)

    # Nets of the released netlist by structure, where the database still drives them
    reusable = {}
    for net in released.driver:
        if net in database.driver:
            reusable.setdefault(released_number(net), net)
    functions = liberty_functions(arguments.liberty)
    database_cells = {register_name(name): name for name in database.cells}

    released_endpoints = endpoints(released)
    patched_endpoints = endpoints(patched)
    restructured = []
    for key, net in sorted(patched_endpoints.items()):
        if key not in released_endpoints:
            continue
        if key[0] != "port" and key[0] not in database_cells:
            sys.exit(f"{key[0]} is in the released netlist but not in the database")
        if released_number(released_endpoints[key]) != patched_number(net):
            restructured.append((key, net))

    # Synthesis restructures logic that the patch does not change. Only an endpoint whose function
    # differs, by proof, gets the patched cone.
    equal = equal_functions(functions, released, patched,
                            [(released_endpoints[key], net) for key, net in restructured])
    changed = [item for item, same in zip(restructured, equal) if not same]
    print(f"cones: {len(restructured)} endpoints restructured, {len(changed)} of them changed in function")
    removed = sorted({key[0] for key in released_endpoints} - {key[0] for key in patched_endpoints} - {"port"})
    if removed:
        sys.exit("registers removed by the patch are not handled: " + ", ".join(removed[:10]))

    # PATCHED CONES
    # A node of a patched cone is taken from the database where a released net that the database
    # still drives has the same simulated values and z3 proves it equal; otherwise it is copied.
    signatures = Signatures(functions)
    released_value = signatures.of(released)
    patched_value = signatures.of(patched)
    by_value = {}
    for net in released.driver:
        cell = released.driver[net][0]
        if net in database.driver and not released.is_boundary(cell) and not released.cells[cell][0].startswith("TIE"):
            by_value.setdefault(released_value(net), []).append(net)
    refused = set()

    def build():
        new_cells.clear()
        references.clear()
        clock_like.clear()
        endpoint_moves.clear()
        for (owner, pin), net in changed:
            reference = resolve(net)
            if owner == "port":
                endpoint_moves.append(["port", pin, reference])
            else:
                endpoint_moves.append([database_cells[owner], pin, reference])
        for cell in patched.cells:
            if patched.is_boundary(cell) and register_name(cell) not in database_cells:
                add_cell(cell)

    new_cells = {}
    references = {}
    clock_like = {}
    endpoint_moves = []
    matched = {}

    # Released registers by the structure of their clock net
    released_clocks = defaultdict(list)
    for other, (other_type, other_pins) in released.cells.items():
        if other_type.startswith("DFF") and register_name(other) in database_cells:
            released_clocks[released_number(other_pins["CLK"][0])].append(database_cells[register_name(other)])
    for like in released_clocks.values():
        like.sort()

    def new_net(net):
        return "eco_" + re.sub(r"[^A-Za-z0-9_.]", "_", net.replace("\\", ""))

    def resolve(net):
        if isinstance(net, tuple):
            return ["tie", net[1]]
        if net in references:
            return references[net]
        if net in patched.inputs:
            reference = ["port", net]
        elif net not in patched.driver:
            sys.exit(f"net {net} of the patched netlist has no driver")
        else:
            cell, pin = patched.driver[net]
            cell_type = patched.cells[cell][0]
            if cell_type.startswith("TIE"):
                reference = ["tie", 1 if cell_type.startswith("TIEHI") else 0]
            elif patched.is_boundary(cell) and register_name(cell) in database_cells:
                reference = ["pin", database_cells[register_name(cell)], pin]
            elif (not patched.is_boundary(cell) and patched_number(net) in reusable
                  and reusable[patched_number(net)] not in private):
                reference = ["net", reusable[patched_number(net)]]
            elif not patched.is_boundary(cell) and any((net, other) not in refused and other not in private
                                                       for other in by_value.get(patched_value(net), [])):
                other = next(other for other in by_value[patched_value(net)]
                             if (net, other) not in refused and other not in private)
                matched[net] = other
                reference = ["net", other]
            else:
                reference = ["new", new_net(net)]
                references[net] = reference
                add_cell(cell)
        references[net] = reference
        return reference

    def add_cell(cell):
        if cell in new_cells:
            return
        cell_type, connections = patched.cells[cell]
        if BOUNDARY_TYPES.match(cell_type) and not cell_type.startswith("DFFHQN"):
            sys.exit(f"new cell {cell} of type {cell_type} is not handled")
        if not GENERATED_NAME.match(cell) and not cell_type.startswith("DFFHQN"):
            sys.exit(f"new RTL-instantiated cell {cell} is not handled")
        entry = {"type": cell_type, "pins": []}
        new_cells[cell] = entry
        for pin, bits in sorted(connections.items()):
            if len(bits) != 1:
                sys.exit(f"bus pin {pin} on new cell {cell}")
            net = bits[0]
            if pin in OUTPUT_PINS:
                entry["pins"].append([pin, ["new", new_net(net)]])
            elif pin == "CLK":
                like = released_clocks.get(patched_number(net), [])
                if not like:
                    sys.exit(f"no released register shares the clock of {cell}")
                clock_like[cell] = like
                entry["pins"].append([pin, ["clock"]])
            else:
                entry["pins"].append([pin, resolve(net)])

    # A released net takes at most LOAD_LIMIT of the patch's loads. Beyond that the patch gets a
    # driver of its own, since a released gate sized for its own loads would slow every path
    # through it.
    LOAD_LIMIT = 2
    private = set()
    while True:
        matched.clear()
        build()
        used = [(net, other) for net, other in matched.items() if references.get(net) == ["net", other]]
        if used:
            proved = equal_functions(functions, released, patched, [(other, net) for net, other in used])
            wrong = [pair for pair, same in zip(used, proved) if not same]
            if wrong:
                refused.update(wrong)
                continue
        attached = defaultdict(int)
        for entry in new_cells.values():
            for pin, reference in entry["pins"]:
                if reference[0] == "net":
                    attached[reference[1]] += 1
        for move in endpoint_moves:
            if move[2][0] == "net":
                attached[move[2][1]] += 1
        crowded = {net for net, count in attached.items() if count > LOAD_LIMIT}
        if not crowded:
            break
        private.update(crowded)
        print(f"cones: released nets given a driver of the patch's own: {', '.join(sorted(crowded))}")

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s{}\[\]\\$;\"]", text) else text

    with open(arguments.plan, "w") as plan:
        plan.write("# Written by eco/cones.py from\n")
        plan.write(f"#   {arguments.released}\n#   {arguments.patched}\n#   {arguments.database}\n")
        plan.write("set eco_endpoints {\n")
        for move in endpoint_moves:
            plan.write("    " + tcl(move) + "\n")
        plan.write("}\nset eco_cells {\n")
        for cell, entry in sorted(new_cells.items()):
            name = register_name(cell) if entry["type"].startswith("DFF") else "eco" + cell.rstrip("_")
            keep = cell if entry["type"].startswith("DFF") else name
            plan.write("    " + tcl([keep, entry["type"], entry["pins"]]) + "\n")
        plan.write("}\nset eco_clock_like {\n")
        for cell, like in sorted(clock_like.items()):
            plan.write("    " + tcl([cell, like]) + "\n")
        plan.write("}\n")

    flops = sum(1 for entry in new_cells.values() if entry["type"].startswith("DFF"))
    reused = sum(1 for reference in references.values() if reference[0] == "net")
    print(f"cones: {len(matched)} nodes taken from the database by function")
    print(f"cones: {len(changed)} changed endpoints, {len(new_cells)} new cells ({flops} flops), "
          f"{reused} released nets reused")
    for (owner, pin), _ in changed:
        print(f"cones: endpoint {owner}/{pin}")


if __name__ == "__main__":
    main()
