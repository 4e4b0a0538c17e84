#!/usr/bin/env python3
"""Gate-level ECO patch from two netlists"""

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from collections import defaultdict


def say(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty pin directions and output functions
def read_liberty(paths):
    cells = {}
    token = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{'
                       r'|\bdirection\s*:\s*"?(\w+)"?|\bfunction\s*:\s*"([^"]*)"|\b(ff|latch|statetable)\s*\(')
    for path in paths:
        cell = pin = None
        for match in token.finditer(open(path).read()):
            if match.group(1):
                cell = match.group(1)
                pin = None
                cells[cell] = {"pins": {}, "functions": {}, "state": "sram" in cell}
            elif match.group(2):
                pin = match.group(3)
            elif match.group(4) and cell and pin:
                cells[cell]["pins"][pin] = match.group(4)
            elif match.group(5) is not None and cell and pin:
                cells[cell]["functions"][pin] = match.group(5)
            elif match.group(6) and cell:
                cells[cell]["state"] = True
    return cells


def pin_direction(info, pin):
    direction = info["pins"].get(pin) or info["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None:
        fail(f"pin {pin} has no direction")
    return direction


# Structural netlist: ports and instances with each pin bit on one net
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    name_pattern = r"(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("assign"):
                fail(f"{path} holds an assign, which this script does not read: {statement[:80]}")
            fail(f"{path}: statement not understood: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [bit for bit in re.findall(name_pattern, value[1:-1])]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = normal(bit)
            elif re.fullmatch(name_pattern, value + " ") or re.fullmatch(name_pattern, value):
                pins[pin] = normal(value)
            else:
                fail(f"{path}: connection {name}.{pin} = {value[:60]} not understood")
        instances[normal(name)] = (cell, pins)
    return ports, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Design:
    def __init__(self, path, cells, held):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                fail(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if pin_direction(cells[cell], pin) == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.held = held

    def is_state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    # Evaluate every net for the given state bits, each value a word of parallel samples
    def evaluate(self, sources, width):
        mask = (1 << width) - 1
        values = {}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = self.held[port] * mask if port in self.held else sources(f"port:{port}")
        order = []
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                info = self.cells[cell]
                if info["state"]:
                    values[current] = sources(f"{name}/{pin}")
                    stack.pop()
                    continue
                waiting = [net_in for pin_in, net_in in pins.items()
                           if pin_direction(info, pin_in) == "input" and net_in not in values]
                if waiting:
                    stack.extend(waiting)
                    if len(stack) > 200000:
                        fail(f"combinational loop near {current}")
                    continue
                values[current] = function(info["functions"].get(pin), pins, values, mask, f"{cell}/{pin}")
                stack.pop()
        return values

    # Every input of a state element and every output port
    def endpoints(self):
        ends = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_state(name):
                for pin, net in pins.items():
                    if pin_direction(self.cells[cell], pin) == "input":
                        ends[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[f"port:{port}"] = port
        return ends


FUNCTIONS = {}


def function(text, pins, values, mask, what):
    if text is None:
        fail(f"{what} has no function")
    code = FUNCTIONS.get(text)
    if code is None:
        expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        expression = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "0", expression))
        code = FUNCTIONS[text] = compile(expression, what, "eval")
    local = {name: values[net] for name, net in pins.items() if net in values}
    return eval(code, {"v": local, "M": mask}) & mask


# Boolean function of a Liberty pin in SMT-LIB form
def smt_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!&|^*+]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    def both():
        terms = [primary()]
        while peek() in ("&", "*"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def either():
        terms = [differ()]
        while peek() in ("|", "+"):
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


class Prover:
    """Proves a new net equal to a database net with an SMT solver, from the state elements up."""

    def __init__(self, old, new, cells, effort):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send("(set-logic QF_UF)")
        self.effort = effort
        self.designs = {"o": old, "n": new}
        self.cells = cells
        self.symbols = {}
        self.sources = set()
        self.matched = {}
        self.queries = 0
        self.proved = 0
        self.unknown = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def source(self, key):
        symbol = "s" + str(len(self.sources)) if key not in self.symbols else self.symbols[key]
        if key not in self.symbols:
            self.symbols[key] = symbol
            self.sources.add(key)
            self.send(f"(declare-const {symbol} Bool)")
        return symbol

    def define(self, side, net):
        key = (side, net)
        if key in self.symbols:
            return self.symbols[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.symbols:
                stack.pop()
                continue
            if side == "n" and current in self.matched:
                self.symbols[(side, current)] = self.define("o", self.matched[current])
                stack.pop()
                continue
            design = self.designs[side]
            if current not in design.driver:
                if design.ports.get(current) == "input":
                    value = design.held.get(current)
                    self.symbols[(side, current)] = ("true" if value else "false") if value is not None \
                        else self.source(f"port:{current}")
                else:
                    self.symbols[(side, current)] = "false"
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, pins = design.instances[name]
            info = self.cells[cell]
            if info["state"]:
                self.symbols[(side, current)] = self.source(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = {pin_in: net_in for pin_in, net_in in pins.items() if pin_direction(info, pin_in) == "input"}
            waiting = [net_in for net_in in inputs.values()
                       if (side, net_in) not in self.symbols and not (side == "n" and net_in in self.matched)]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {pin_in: self.define(side, net_in) for pin_in, net_in in inputs.items()}
            symbol = f"{side}{len(self.symbols)}"
            self.send(f"(define-fun {symbol} () Bool {smt_function(info['functions'][pin], arguments)})")
            self.symbols[(side, current)] = symbol
            stack.pop()
        return self.symbols[key]

    def equal(self, new_net, old_net):
        left = self.define("n", new_net)
        right = self.define("o", old_net)
        self.queries += 1

        # Give each proof the same amount of solver work, counted in the solver's own steps,
        # so that the patch does not depend on the machine's load
        self.send("(get-info :rlimit)")
        self.process.stdin.flush()
        spent = re.fullmatch(r"\(:rlimit (\d+)\)", self.process.stdout.readline().strip())
        if not spent:
            fail("solver gave no step count")
        self.send(f"(set-option :rlimit {int(spent.group(1)) + self.effort})")
        self.send(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unknown":
            self.unknown += 1
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"solver answered {answer!r}")
        if answer == "unsat":
            self.proved += 1
            return True
        return False


def draw(generator, width, bias):
    """A word of samples, each 1 with probability bias (a multiple of 1/8)."""
    if bias == 4:
        return generator.getrandbits(width)
    words = [generator.getrandbits(width) for _ in range(3)]
    mask = (1 << width) - 1
    ones = 0
    for level, word in enumerate(words):
        bit = (bias >> level) & 1
        ones = (ones | word) if bit else (ones & word)
    return ones & mask


# Bias of each round in eighths: even rounds at one half, the rest skewed both ways, so that
# decodes of several bits and rare conditions are reached
BIASES = (4, 2, 6, 4, 1, 7, 4, 3, 5, 4, 2, 6)


def simulate(designs, rounds, width, seed):
    """Per design, the digest of each net's value in every round."""
    digests = [dict() for _ in designs]
    for index in range(rounds):
        generator = random.Random(seed * 1000 + index)
        bias = BIASES[index % len(BIASES)]
        drawn = {}

        def sources(key):
            if key not in drawn:
                drawn[key] = draw(generator, width, bias)
            return drawn[key]

        for design, digest in zip(designs, digests):
            for net, value in design.evaluate(sources, width).items():
                digest.setdefault(net, []).append(hash(value))
    return [{net: tuple(values) for net, values in digest.items()} for digest in digests]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--skip", action="append", default=[], help="endpoints to leave out, as fnmatch patterns")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=65536, help="samples in each round")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", action="append", required=True,
                        help="name prefix of the units whose RTL changed; only their endpoints can differ")
    parser.add_argument("--effort", type=int, default=2000000, help="solver steps for one proof")
    parser.add_argument("--tries", type=int, default=3, help="database nets of equal value to try for one new net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    old = Design(args.old, cells, held)
    new = Design(args.new, cells, held)
    say(f"old netlist {len(old.instances)} instances, new netlist {len(new.instances)} instances")

    def skipped(end):
        return any(fnmatch.fnmatch(end, pattern) for pattern in args.skip)

    # Match the state elements by name
    old_state = {name for name in old.instances if old.is_state(name)}
    new_state = {name for name in new.instances if new.is_state(name)}
    missing = sorted(new_state - old_state)
    if missing:
        fail(f"{len(missing)} state elements of the new netlist are not in the database, e.g. {missing[:5]}")
    say(f"{len(new_state)} state elements matched by name, {len(old_state - new_state)} more in the database")

    # Simulate both netlists from the same random states
    say(f"simulating {args.rounds} rounds of {args.width} samples")
    old_values, new_values = simulate([old, new], args.rounds, args.width, args.seed)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    for end, net in sorted(new_ends.items()):
        if skipped(end):
            continue
        if end not in old_ends:
            fail(f"endpoint {end} of the new netlist is not in the database")
        if new_values.get(net) != old_values.get(old_ends[end]):
            changed.append(end)
    say(f"{len(changed)} of {len(new_ends)} endpoints differ")
    for end in changed:
        say(f"  differs: {end}")

    # Index the database's nets by value
    candidates = defaultdict(list)
    for net, value in old_values.items():
        if net in old.driver or old.ports.get(net) == "input":
            candidates[value].append(net)
    prover = Prover(old, new, cells, args.effort)

    # Find the new nets whose value matches no database net, and the endpoints above them
    unmatched = {net for net in new.driver if new_values.get(net) not in candidates}
    above = {}
    for net in new.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in above:
                stack.pop()
                continue
            name, _ = new.driver.get(current, (None, None))
            if name is None or new.is_state(name):
                above[current] = False
                stack.pop()
                continue
            cell, pins = new.instances[name]
            inputs = [net_in for pin_in, net_in in pins.items() if pin_direction(cells[cell], pin_in) == "input"]
            waiting = [net_in for net_in in inputs if net_in not in above]
            if waiting:
                stack.extend(waiting)
                continue
            above[current] = current in unmatched or any(above[net_in] for net_in in inputs)
            stack.pop()
    suspect = [end for end, net in sorted(new_ends.items())
               if not skipped(end) and end not in changed and above.get(net)
               and any(end.startswith(scope) for scope in args.scope)]

    # Take in every bit of a register array that has one bit changed
    # Random states reach the decode of one array index only rarely, so every endpoint of
    # such an array is proven as well.
    def family(end):
        return re.sub(r"\[\d+\]", "[]", end)

    families = {family(end) for end in changed}
    suspect += [end for end in sorted(new_ends) if not skipped(end) and end not in changed
                and end not in suspect and family(end) in families]
    outside = [end for end in changed if not any(end.startswith(scope) for scope in args.scope)]
    if outside:
        fail(f"{len(outside)} changed endpoints lie outside {' '.join(args.scope)}, e.g. {outside[:3]}")
    say(f"{len(unmatched)} new nets match no database net in value, {len(suspect)} endpoints to prove")

    # Prove the suspects from the bottom up, so that proven nets shorten later proofs
    gates = {}
    nets = {}
    counter = [0]

    def match(net):
        if net in prover.matched:
            return prover.matched[net]
        for old_net in candidates.get(new_values.get(net), [])[:args.tries]:
            if prover.equal(net, old_net):
                prover.matched[net] = old_net
                return old_net
        return None

    # Sweep the cones from the state elements up, matching each net that has a candidate,
    # so that every proof meets proven nets a few gates down
    order = []
    seen = set()
    for end in changed + suspect:
        stack = [(new_ends[end], False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            name, _ = new.driver.get(net, (None, None))
            if name is None or new.is_state(name):
                continue
            cell, pins = new.instances[name]
            stack.extend((net_in, False) for pin_in, net_in in pins.items()
                         if pin_direction(cells[cell], pin_in) == "input")
    say(f"sweeping {len(order)} nets of those cones")
    for index, net in enumerate(order):
        name, _ = new.driver.get(net, (None, None))
        if name is not None and not new.is_state(name):
            match(net)
        if index % 2000 == 1999:
            say(f"  {index + 1} nets swept, {prover.proved} of {prover.queries} proofs proven")

    unproven = 0
    for end in suspect:
        if not prover.equal(new_ends[end], old_ends[end]):
            changed.append(end)
            unproven += 1
    say(f"{len(suspect) - unproven} suspects proven equal, {unproven} taken as changed, {len(changed)} changed in all")

    # Copy each changed endpoint's cone until it meets a database net proven equal
    def build(net):
        if net in nets:
            return nets[net]
        old_net = match(net)
        if old_net is not None:
            return old_net
        if net not in new.driver:
            fail(f"new net {net} has no driver and no match")
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if new.is_state(name):
            fail(f"new net {net} comes from state element {name}, which the database lacks")
        counter[0] += 1
        gate_name = f"{args.prefix}{counter[0]}"
        connections = {}
        for pin_out, net_out in pins.items():
            if pin_direction(cells[cell], pin_out) == "output":
                connections[pin_out] = nets[net_out] = f"{gate_name}_{pin_out}"
        for pin_in, net_in in pins.items():
            if pin_in not in connections:
                connections[pin_in] = build(net_in)
        gates[gate_name] = {"cell": cell, "pins": connections, "from": name}
        return nets[net]

    rewire = []
    for end in changed:
        if end.startswith("port:"):
            fail(f"output port {end} changed, which needs a port driver change")
        target = build(new_ends[end])
        instance, pin = end.split("/", 1)
        rewire.append({"instance": instance, "pin": pin, "from": old_ends[end], "to": target})
    say(f"patch: {len(gates)} new gates, {len(rewire)} pins moved to another net")
    say(f"solver: {prover.queries} proofs asked, {prover.proved} proven, {prover.unknown} left undecided")

    # Sweep the gates of the database that drive nothing once the pins have moved
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for move in rewire:
        loads[move["from"]].remove((move["instance"], move["pin"]))
    for gate in gates.values():
        for pin, net in gate["pins"].items():
            if pin_direction(cells[gate["cell"]], pin) == "input":
                loads.setdefault(net, []).append((None, pin))
    dead = set()
    queue = [move["from"] for move in rewire]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in old.driver or old.ports.get(net) == "output":
            continue
        name, _ = old.driver[net]
        cell, pins = old.instances[name]
        if old.is_state(name) or name in dead or re.search(r"__(conb|clk)", cell):
            continue
        outputs = [net_out for pin, net_out in pins.items() if pin_direction(cells[cell], pin) == "output"]
        if any(loads.get(net_out) for net_out in outputs):
            continue
        dead.add(name)
        for pin, net_in in pins.items():
            if pin_direction(cells[cell], pin) == "input":
                loads[net_in].remove((name, pin))
                queue.append(net_in)
    say(f"sweep: {len(dead)} gates of the database drive nothing and go")

    # Check the patched database against the new netlist on fresh samples
    patched = Design.__new__(Design)
    patched.__dict__.update(old.__dict__)
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items() if name not in dead}
    for move in rewire:
        patched.instances[move["instance"]][1][move["pin"]] = move["to"]
    for name, gate in gates.items():
        patched.instances[name] = (gate["cell"], dict(gate["pins"]))
    patched.driver = {}
    for name, (cell, pins) in patched.instances.items():
        for pin, net in pins.items():
            if pin_direction(cells[cell], pin) == "output":
                patched.driver[net] = (name, pin)
    patched_values, new_values = simulate([patched, new], args.rounds, args.width, args.seed + 1)
    patched_ends = patched.endpoints()
    left = [end for end, net in new_ends.items()
            if not skipped(end) and new_values.get(net) != patched_values.get(patched_ends[end])]
    if left:
        fail(f"{len(left)} endpoints still differ after the patch, e.g. {left[:5]}")
    say(f"check: all {len(new_ends)} endpoints agree on {args.rounds} fresh rounds of {args.width} samples")

    # Write the patch as Tcl lists for the layout script
    def braced(name):
        return "{" + name + "}"

    with open(args.out, "w") as stream:
        stream.write(f"# ECO patch written by eco/eco_patch.py from {args.new}\n")
        stream.write("set patch_dead {\n")
        for name in sorted(dead):
            stream.write(f"  {braced(name)} {braced(old.instances[name][0])}\n")
        stream.write("}\nset patch_gates {\n")
        for name, gate in sorted(gates.items()):
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(gate["pins"].items()))
            stream.write(f"  {{{name} {gate['cell']} {{{pins}}}}}\n")
        stream.write("}\nset patch_rewire {\n")
        for move in rewire:
            stream.write(f"  {{{braced(move['instance'])} {move['pin']} {braced(move['to'])}}}\n")
        stream.write("}\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
