"""Map a gate-level patch onto the placed spare cells of a routed layout

Finds the start layout's nets that the patch reads, places each patch cell on a free spare of its
type near the logic it joins, checks by simulation that the patched netlist computes every
register's next state as the netlist synthesized from the patched RTL does, and writes the
connections for the layout tool with a report of the spares used and left.
"""

import argparse
import os
import importlib.util
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netsim  # noqa: E402

PREFIX = 'sky130_fd_sc_hd__'
SPARE_TYPES = {
    'inv': ('inv_2', ['A'], 'Y'),
    'nand': ('nand2_1', ['A', 'B'], 'Y'),
    'nor': ('nor2_1', ['A', 'B'], 'Y'),
    'aoi': ('a21oi_1', ['A1', 'A2', 'B1'], 'Y'),
    'oai': ('o21ai_1', ['A1', 'A2', 'B1'], 'Y'),
    'mux': ('mux2_1', ['A0', 'A1', 'S'], 'X'),
    'xor': ('xor2_1', ['A', 'B'], 'X'),
    'buf': ('buf_2', ['A'], 'X'),
    'flop': ('sdfrtp_1', ['D', 'RESET_B'], 'Q'),
}


def say(text):
    print('spare_patch: ' + text, flush=True)


def fail(text):
    print('spare_patch: FAIL ' + text, flush=True)
    sys.exit(1)


# Places of cells and the layers of each net's wiring in a DEF
def read_def(path):
    places = {}
    layers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif section == 'nets':
                text = line.strip()
                if text.startswith('- '):
                    current = text.split()[1].replace('\\', '')
                    layers[current] = set()
                    continue
                if current is None:
                    continue
                for match in re.finditer(r'(?:ROUTED|NEW)\s+(met\d|li1)', text):
                    layers[current].add(match.group(1))
                for match in re.finditer(r'\b(M\dM\d)_', text):
                    layers[current].add(match.group(1))
    return places, layers


class Registers:
    """Signatures of register outputs by net name, with buses"""

    def __init__(self, values):
        self.values = values

    def __call__(self, name):
        if name not in self.values:
            fail('no net %s in the start netlist' % name)
        return self.values[name]

    def bus(self, name, width):
        return [self('%s[%d]' % (name, bit)) for bit in range(width)]


def load_patch(path):
    spec = importlib.util.spec_from_file_location('patch', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def slew_budget(liberty, master, target, input_slew=0.3):
    """Load in pF at which the cell's slowest output transition reaches the target"""
    text = slew_budget.text = getattr(slew_budget, 'text', None) or open(liberty).read()
    start = text.find('cell ("%s")' % master)
    if start < 0:
        start = text.find('cell (%s)' % master)
    if start < 0:
        fail('no cell %s in %s' % (master, liberty))
    end = text.find('\n    cell (', start + 10)
    body = text[start:end if end > 0 else len(text)]
    worst = None
    for match in re.finditer(r'(?:rise|fall)_transition\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                             r'\s*values\s*\(([^;]*)\);', body):
        slews = [float(value) for value in match.group(1).split(',')]
        loads = [float(value) for value in match.group(2).split(',')]
        rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(3))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - input_slew))]
        limit = loads[-1] if row[-1] <= target else 0.0
        for index in range(len(loads) - 1):
            if row[index] <= target < row[index + 1]:
                limit = loads[index] + (target - row[index]) * (loads[index + 1] - loads[index]) / (row[index + 1] - row[index])
                break
        worst = limit if worst is None else min(worst, limit)
    if worst is None:
        fail('no transition table for %s' % master)
    return worst


def read_spef_caps(path):
    """Total capacitance of each net in pF"""
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit.upper()]
            elif line.startswith('*') and len(line) > 1 and line[1].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                _, index, cap = line.split()[:3]
                caps[names.get(index, index)] = float(cap) * scale
    return caps


def assign_min_cost(cost):
    """Rows to distinct columns at least total cost (Hungarian method, rows at most columns)"""
    rows = len(cost)
    columns = len(cost[0]) if rows else 0
    infinity = float('inf')
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def sequential(cells, master):
    return master not in cells or cells[master]['sequential']


# Free values keyed by register instance and pin, so that two netlists share them
def free_values(netlist, cells, shared, rng, width, bias):
    values = {}

    def draw(key):
        if key not in shared:
            probability = rng.choice(bias)
            value = 0
            if probability == 0.5:
                value = rng.getrandbits(width)
            else:
                for bit in range(width):
                    if rng.random() < probability:
                        value |= 1 << bit
            shared[key] = value
        return shared[key]

    for master, name, pins in netlist.instances:
        if not sequential(cells, master):
            continue
        cell = cells.get(master)
        for pin, net in pins.items():
            output = cell['pins'].get(pin, (None,))[0] == 'output' if cell else netlist.driver.get(net) == (name, pin)
            if output:
                values[net] = draw(name.split('$')[0] + '/' + pin)
    for port, kind in netlist.ports.items():
        if kind == 'input':
            values[port] = draw(port)
    return values


def value_of(values, net, mask):
    constant = netsim.constant(net)
    if constant is not None:
        return mask if constant else 0
    return values[net]


# Next state of each register and the enable of each clock gate
def next_states(netlist, cells, values, shared, mask, rename=None):
    out = {}
    for master, name, pins in netlist.instances:
        if master not in cells or not cells[master]['sequential']:
            continue
        key = (rename or {}).get(name, name.split('$')[0])
        if 'lclkp' in master:
            out[key] = value_of(values, pins['GATE'], mask)
            continue
        data = value_of(values, pins['D'], mask)
        if 'DE' in pins:
            enable = value_of(values, pins['DE'], mask)
            data = (enable & data) | (~enable & shared[name.split('$')[0] + '/Q'] & mask)
        out[key] = data
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the start layout')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in the functional mode')
    parser.add_argument('--reset-nets', default='core_reset_net_l0_*')
    parser.add_argument('--flop-clock', default=r'^clknet_leaf_\d+_clk$', help='clock nets on which a spare flop may be used')
    parser.add_argument('--held-layers', default='met4,M3M4,met5,M4M5')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist-out', required=True)
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--liberty-slow', required=True, help='Liberty of the corner whose slew limits the loads')
    parser.add_argument('--slew-target', type=float, default=0.7, help='ns, at an input slew of 0.3 ns')
    parser.add_argument('--start-spef', required=True, help='extraction of the start layout, for the loads its nets carry')
    parser.add_argument('--wire-cap', type=float, default=0.00017, help='pF per um of wire')
    parser.add_argument('--detour', type=float, default=1.1, help='routed length over the bounding box')
    parser.add_argument('--pin-cap', type=float, default=0.003, help='pF per load pin')
    parser.add_argument('--penalty', type=float, default=3000.0, help='cost of a load one budget over')
    parser.add_argument('--anneal-steps', type=int, default=150000)
    parser.add_argument('--buffer-rounds', type=int, default=8)
    parser.add_argument('--assign-rounds', type=int, default=30)
    parser.add_argument('--anneal-start', type=float, default=50.0)
    parser.add_argument('--feedback', help='nets to buffer, as "buffer NET" lines, from an earlier attempt')
    parser.add_argument('--exclude', help='spares not to use, one a line, such as those whose pins a route could not reach')
    args = parser.parse_args()

    patch = load_patch(args.patch)
    held = {name: int(value) for name, value in (item.split('=') for item in args.hold)}
    held_layers = set(args.held_layers.split(','))
    cells = netsim.read_liberty(args.liberty)
    start = netsim.Netlist(args.start, cells)
    places, layers = read_def(args.start_def)
    say('start netlist: %d instances, %d nets with wiring' % (len(start.instances), len(layers)))

    # Simulate the start netlist
    width = args.width
    mask = (1 << width) - 1
    shared = {}
    rng = random.Random(1)
    values = start.simulate(width, 1, fixed=held, free_values=free_values(start, cells, shared, rng, width, [0.5]))
    if start.unevaluated:
        fail('%d cells of the start netlist were not evaluated' % start.unevaluated)
    by_signature = defaultdict(list)
    for net, value in values.items():
        by_signature[value].append(net)
    registers = Registers(values)

    def place_of_net(net):
        driver = start.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    # Find the anchors
    anchors = {}
    for name, function in patch.function_anchors().items():
        signature = function(registers, mask)
        if signature in (0, mask):
            fail('anchor %s is constant over the patterns' % name)
        candidates = [net for net in by_signature.get(signature, []) if place_of_net(net) is not None]
        if not candidates:
            fail('no net of the start layout computes anchor %s' % name)
        anchors[name] = candidates
    for name, (kind, target) in patch.STRUCTURAL_ANCHORS.items():
        if kind == 'dpin':
            master, pins = start.by_name[next(inst for _, inst, _ in start.instances if inst.split('$')[0] == target)]
            anchors[name] = [pins['D']]
        elif kind == 'common_input':
            # follow buffers back to the net that they copy
            def root(net):
                while net in start.driver:
                    master, pins = start.by_name[start.driver[net][0]]
                    function = cells[master]['pins'].get(start.driver[net][1], (None, None))[1] if master in cells else None
                    if function is None or function.replace('(', '').replace(')', '').strip() != 'A':
                        break
                    net = pins['A']
                return net
            common = None
            for register in target:
                master, pins = start.by_name[next(inst for _, inst, _ in start.instances if inst.split('$')[0] == register)]
                driver = start.driver[pins['D']][0]
                inputs = {root(net) for pin, net in start.by_name[driver][1].items() if cells[start.by_name[driver][0]]['pins'][pin][0] == 'input'}
                common = inputs if common is None else common & inputs
            if not common or len(common) != 1:
                fail('anchor %s: the drivers share %s' % (name, sorted(common or [])))
            base = next(iter(common))
            anchors[name] = sorted(net for net in start.driver if root(net) == base)
    for name, (kind, base) in patch.REDRIVE.items():
        signature = ~values[anchors[base][0]] & mask
        family = set(by_signature.get(signature, [])) | set(by_signature.get(~signature & mask, []))
        roots = []
        for net in family:
            driver = start.driver.get(net)
            master, pins = start.by_name[driver[0]]
            inputs = [value for pin, value in pins.items() if cells[master]['pins'][pin][0] == 'input']
            if not any(value in family for value in inputs):
                roots.append(net)
        if len(roots) != 1 or values[roots[0]] != signature:
            fail('redrive %s: roots %s' % (name, roots))
        anchors[name] = roots
        redriven = roots[0]
    for name, value in anchors.items():
        say('anchor %-6s %s' % (name, ' '.join(value[:4]) + (' ...' if len(value) > 4 else '')))

    # Free spare cells by type, with their places
    spares = defaultdict(list)
    spare_inputs = {}
    for master, name, pins in start.instances:
        match = re.match(r'spare_(\d+)_(\w+)$', name)
        if not match or match.group(2) == 'tie':
            continue
        kind = next((k for k, (m, _, _) in SPARE_TYPES.items() if PREFIX + m == master), None)
        if kind is None:
            fail('spare %s has an unknown master %s' % (name, master))
        # a used flop must run on the core clock's own tree, not on ring_clk or a gated clock
        if kind == 'flop' and not re.match(args.flop_clock, pins.get('CLK', '')):
            say('spare %s is on clock net %s, so it is not used' % (name, pins.get('CLK')))
            continue
        spares[kind].append(name)
        spare_inputs[name] = pins
    all_spares = {kind: list(names) for kind, names in spares.items()}
    excluded = set()
    if args.exclude and Path(args.exclude).exists():
        excluded = set(Path(args.exclude).read_text().split())
        for kind in spares:
            spares[kind] = [name for name in spares[kind] if name not in excluded]
        say('%d spares excluded by %s' % (len(excluded), args.exclude))
    say('spares: ' + ', '.join('%s %d' % (kind, len(names)) for kind, names in sorted(spares.items())))

    # Place the patch cells: each at the mean of its anchors, then on the nearest free spare
    patch_cells = patch.cells()

    # Buffers that an earlier attempt's timing asked for: a patch net over its slew limit gets a
    # buf_2 behind its driver, and a net of the start layout that its taps overloaded gets one
    # between it and the patch
    if args.feedback and Path(args.feedback).exists():
        wanted = [line.split() for line in Path(args.feedback).read_text().splitlines() if line.strip()]
        for index, (kind, net) in enumerate(wanted):
            readers = [(name, pin) for name, _, pins in patch_cells for pin, value in pins.items()
                       if value == net and pin not in ('X', 'Y', 'Q')]
            if not readers:
                continue
            buffered = '%s_F%d' % (net, index)
            patch_cells.append(('f%d_%s' % (index, net.lower()), 'buf', {'A': net, 'X': buffered}))
            for name, pin in readers:
                for entry in patch_cells:
                    if entry[0] == name:
                        entry[2][pin] = buffered
        say('%d buffers from %s' % (len(wanted), args.feedback))
    kinds = {name: kind for name, kind, _ in patch_cells}
    need = defaultdict(int)
    for _, kind, _ in patch_cells:
        need[kind] += 1
    for kind, count in need.items():
        if count > len(spares[kind]):
            fail('the patch needs %d %s cells and the layout has %d' % (count, kind, len(spares[kind])))
    nets_of = defaultdict(list)
    for name, kind, pins in patch_cells:
        for pin, net in pins.items():
            nets_of[net].append((name, pin))

    # Pins of each anchor candidate net in the start layout
    net_pin_places = {}
    for candidates in anchors.values():
        for candidate in candidates:
            points = []
            driver = start.driver.get(candidate)
            if driver and driver[0] in places:
                points.append(places[driver[0]])
            points += [places[inst] for inst, _ in start.loads.get(candidate, []) if inst in places]
            net_pin_places[candidate] = points

    def tap(net, point):
        """Distance from a patch pin to the nearest pin of the best candidate net, and that net"""
        best = None
        for candidate in anchors[net]:
            for place in net_pin_places[candidate]:
                distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, candidate)
        return best

    # Load that each driver can take within the slew target, from the slow corner's tables
    budgets = {}

    def budget(master):
        if master not in budgets:
            budgets[master] = slew_budget(args.liberty_slow, master, args.slew_target)
        return budgets[master]

    intercept_places = {}
    for net, targets in patch.PIN_INTERCEPTS.items():
        intercept_places[net] = [places[next(inst for _, inst, _ in start.instances if inst.split('$')[0] == target)] for target, _ in targets]
    for net, (kind, base) in patch.REDRIVE.items():
        intercept_places[net + '_NEW'] = [places[inst] for inst, _ in start.loads.get(anchors[net][0], []) if inst in places]

    # Room that each candidate net of the start layout has for more load
    start_caps = read_spef_caps(args.start_spef)
    rooms = {}

    def tap_room(candidate):
        if candidate not in rooms:
            driver = start.driver.get(candidate)
            master = start.by_name[driver[0]][0] if driver else None
            if master is None or master not in cells or candidate not in start_caps:
                rooms[candidate] = 0.0
            else:
                rooms[candidate] = budget(master) - start_caps[candidate]
        return rooms[candidate]

    drivers = {}
    for name, kind, pins in patch_cells:
        drivers[pins[SPARE_TYPES[kind][2]]] = name
    critical = getattr(patch, 'CRITICAL', set())
    wire = args.wire_cap * args.detour
    load_cap = args.pin_cap

    def net_cost(net):
        """Wire length of a patch net, with a penalty for a load beyond its driver's budget"""
        points = [places[assigned[cell]] for cell, _ in nets_of[net]]
        points += intercept_places.get(net, [])
        if net in anchors:
            total = 0.0
            used = defaultdict(float)
            for cell, _ in nets_of[net]:
                distance, candidate = tap(net, places[assigned[cell]])
                total += distance
                used[candidate] += distance * wire + load_cap
            cost = total * (3.0 if net in critical else 1.0)
            # the taps load the start layout's driver, which has the rest of its budget to give
            for candidate, added in used.items():
                room = tap_room(candidate)
                cost += args.penalty * max(0.0, added - room) / 0.02
            return cost
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        cost = length * (3.0 if net in critical else 1.0)
        driver = drivers.get(net)
        if driver is not None:
            master = PREFIX + SPARE_TYPES[kinds[driver]][0]
            cap = length * wire + load_cap * (len(points) - 1)
            limit = budget(master)
            cost += args.penalty * max(0.0, cap - limit) / limit
        return cost

    nets_of_cell = {name: sorted(set(pins.values())) for name, kind, pins in patch_cells}
    all_nets = sorted(nets_of)

    # Start each cell on the nearest free spare to the mean of its anchors, then anneal
    def anchor_point(net):
        points = [p for c in anchors[net] for p in net_pin_places[c]]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    position = {}
    for name, kind, pins in patch_cells:
        points = [anchor_point(net) for net in pins.values() if net in anchors and net not in patch.REDRIVE]
        points += [p for net in pins.values() for p in intercept_places.get(net, [])]
        if points:
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    centre = (sum(p[0] for p in position.values()) / len(position), sum(p[1] for p in position.values()) / len(position))
    assigned = {}
    taken = set()
    for name, kind, pins in sorted(patch_cells, key=lambda item: (item[1] != 'flop', item[0])):
        target = position.get(name, centre)
        best = min((s for s in spares[kind] if s not in taken), key=lambda s: math.dist(places[s], target))
        assigned[name] = best
        taken.add(best)

    def total_cost():
        return sum(net_cost(net) for net in all_nets)

    by_kind = defaultdict(list)
    for name, kind, _ in patch_cells:
        by_kind[kind].append(name)

    # Spread the cells by rounds of placing each at the weighted middle of what it connects to and
    # assigning each type's cells to its spares at least total distance
    for round_number in range(args.assign_rounds):
        desired = {}
        for name, kind, pins in patch_cells:
            sx = sy = weight = 0.0
            for pin, net in pins.items():
                scale = 3.0 if net in critical else 1.0
                points = []
                if net in anchors:
                    points.append(tap(net, places[assigned[name]])[1])
                    points = [min(net_pin_places[points[0]], key=lambda p: math.dist(p, places[assigned[name]]))]
                points += intercept_places.get(net, [])
                others = [places[assigned[cell]] for cell, _ in nets_of[net] if cell != name]
                count = len(points) + len(others)
                for point in points + others:
                    sx += point[0] * scale / max(1, count)
                    sy += point[1] * scale / max(1, count)
                    weight += scale / max(1, count)
            desired[name] = (sx / weight, sy / weight) if weight else places[assigned[name]]
        for kind, names_of_kind in by_kind.items():
            pool = spares[kind]
            table = [[abs(places[spare][0] - desired[name][0]) + abs(places[spare][1] - desired[name][1]) for spare in pool]
                     for name in names_of_kind]
            choice = assign_min_cost(table)
            for name, column in zip(names_of_kind, choice):
                assigned[name] = pool[column]
        taken = set(assigned.values())
    if args.assign_rounds:
        say('placement cost after %d assignment rounds %.0f' % (args.assign_rounds, total_cost()))

    rng = random.Random(7)
    names = [name for name, _, _ in patch_cells]
    current = total_cost()
    say('placement cost at start %.0f' % current)
    steps = args.anneal_steps
    temperature = args.anneal_start
    for step in range(steps):
        temperature = args.anneal_start * (1.0 - step / steps) + 1.0
        name = rng.choice(names)
        kind = kinds[name]
        here = assigned[name]
        if rng.random() < 0.5 and len(by_kind[kind]) > 1:
            other = rng.choice(by_kind[kind])
            if other == name:
                continue
            touched = set(nets_of_cell[name]) | set(nets_of_cell[other])
            before = sum(net_cost(net) for net in touched)
            assigned[name], assigned[other] = assigned[other], here
            after = sum(net_cost(net) for net in touched)
            if after > before and rng.random() > math.exp((before - after) / temperature):
                assigned[other], assigned[name] = assigned[name], here
            else:
                current += after - before
        else:
            near = [spare for spare in spares[kind] if spare not in taken and math.dist(places[spare], places[here]) < 500]
            if not near:
                continue
            spare = rng.choice(near)
            touched = set(nets_of_cell[name])
            before = sum(net_cost(net) for net in touched)
            assigned[name] = spare
            after = sum(net_cost(net) for net in touched)
            if after > before and rng.random() > math.exp((before - after) / temperature):
                assigned[name] = here
            else:
                taken.discard(here)
                taken.add(spare)
                current += after - before
    current = total_cost()
    say('placement cost after %d annealing steps %.0f' % (steps, current))
    # Buffer each patch net that its driver cannot carry within the slew target: the loads far
    # from the driver move behind a free buf_2 near them, until every net fits
    def estimate(net):
        points = [places[assigned[cell]] for cell, _ in nets_of[net]] + intercept_places.get(net, [])
        length = span(points)
        return length, length * wire + load_cap * (len(points) - 1)

    added_buffers = 0
    for round_number in range(args.buffer_rounds):
        grew = False
        for net in sorted(nets_of):
            driver = drivers.get(net)
            # a single far load gets a buffer near the driver; fanout nets have trees in the patch
            if driver is None or net in anchors or net in intercept_places or len(nets_of[net]) != 2 or kinds[driver] == 'buf':
                continue
            length, cap = estimate(net)
            limit = budget(PREFIX + SPARE_TYPES[kinds[driver]][0])
            if cap <= limit:
                continue
            origin = places[assigned[driver]]
            loads = sorted((cell_pin for cell_pin in nets_of[net] if cell_pin[0] != driver),
                           key=lambda cell_pin: -math.dist(places[assigned[cell_pin[0]]], origin))
            # move the farthest loads until the rest fits, keeping at least one
            far = []
            while len(loads) > 1:
                far.append(loads.pop(0))
                rest = [origin] + [places[assigned[c]] for c, _ in loads]
                if span(rest) * wire + load_cap * (len(rest) - 1) + load_cap <= 0.8 * limit:
                    break
            if not far:
                far = [loads.pop(0)]
            # the buffer stands within a third of the driver's reach, towards the far loads
            centroid = (sum(places[assigned[c]][0] for c, _ in far) / len(far), sum(places[assigned[c]][1] for c, _ in far) / len(far))
            distance = math.dist(origin, centroid)
            reach = limit / wire / 3
            share = min(1.0, reach / distance) if distance > 0 else 0.0
            target = (origin[0] + share * (centroid[0] - origin[0]), origin[1] + share * (centroid[1] - origin[1]))
            # only a free buf_2 within the driver's reach helps
            free = [spare for spare in spares['buf'] if spare not in taken and math.dist(places[spare], origin) < 2 * reach]
            if not free:
                continue
            spare = min(free, key=lambda candidate: math.dist(places[candidate], target))
            added_buffers += 1
            if os.environ.get('SPARE_DEBUG'):
                say('buffer %s: %.0f um %.0f fF of %.0f, %d far loads, spare at %.0f um from the driver' % (
                    net, length, cap * 1000, limit * 1000, len(far), math.dist(places[spare], origin)))
            name = 'b%d_%s' % (added_buffers, net.lower())
            new_net = '%s_b%d' % (net, added_buffers)
            pins = {'A': net, 'X': new_net}
            patch_cells.append((name, 'buf', pins))
            kinds[name] = 'buf'
            assigned[name] = spare
            taken.add(spare)
            drivers[new_net] = name
            for cell, pin in far:
                for entry in patch_cells:
                    if entry[0] == cell:
                        entry[2][pin] = new_net
            nets_of[net] = [cp for cp in nets_of[net] if cp not in far] + [(name, 'A')]
            nets_of[new_net] = [(name, 'X')] + far
            nets_of_cell[name] = [net, new_net]
            for cell, pin in far:
                nets_of_cell[cell] = sorted(set(p for p in next(e for e in patch_cells if e[0] == cell)[2].values()))
            grew = True
        if not grew:
            break
    say('%d buffers added on spare buf_2 cells for nets beyond their drivers\' budget' % added_buffers)
    over = []
    for net in sorted(nets_of):
        driver = drivers.get(net)
        if driver is None or net in anchors:
            continue
        length, cap = estimate(net)
        limit = budget(PREFIX + SPARE_TYPES[kinds[driver]][0])
        if cap > limit:
            over.append('%s %.0f um %.0f fF of %.0f' % (net, length, cap * 1000, limit * 1000))
    say('nets estimated over their driver\'s slew budget: %d%s' % (len(over), ''.join('\n  ' + text for text in over)))
    tight = []
    for net in sorted(anchors):
        used = defaultdict(float)
        for cell, _ in nets_of.get(net, []):
            distance, candidate = tap(net, places[assigned[cell]])
            used[candidate] += distance * wire + load_cap
        for candidate, added in used.items():
            if added > tap_room(candidate):
                tight.append('%s (%s) adds %.0f fF to a room of %.0f' % (net, candidate, added * 1000, tap_room(candidate) * 1000))
    say('taps beyond the room of their nets: %d%s' % (len(tight), ''.join('\n  ' + text for text in tight)))

    # Choose, for each anchor net, the candidate nearest the patch cells that read it, preferring
    # nets without wiring on the held layers
    chosen = {}
    for net in anchors:
        readers = [places[assigned[name]] for name, _ in nets_of.get(net, [])]
        if not readers:
            continue

        def rank(candidate):
            reach = sum(min(abs(p[0] - r[0]) + abs(p[1] - r[1]) for p in net_pin_places[candidate]) for r in readers)
            return (bool(layers.get(candidate, set()) & held_layers), reach)
        chosen[net] = min(anchors[net], key=rank)

    # Reset of each used flop: the nearest leaf of the core reset tree without held layers
    reset_pattern = re.compile('^' + args.reset_nets.replace('*', '.*') + '$')
    reset_nets = [net for net in start.driver if reset_pattern.match(net)]
    if not reset_nets:
        fail('no reset net matches %s' % args.reset_nets)

    # Connections
    # A spare flop's output already drives its scan chain, so that net carries the patch's net
    new_nets = set()
    connections = {}
    kept = {}
    for name, kind, pins in patch_cells:
        output = SPARE_TYPES[kind][2]
        existing = spare_inputs[assigned[name]].get(output)
        if existing and start.loads.get(existing):
            kept[pins[output]] = existing
    for name, kind, pins in patch_cells:
        spare = assigned[name]
        for pin, net in pins.items():
            if net == 'RESET':
                here = places[spare]
                target = min(reset_nets, key=lambda n: (bool(layers.get(n, set()) & held_layers), math.dist(place_of_net(n), here)))
            elif net in chosen:
                target = chosen[net]
            elif net in kept:
                target = kept[net]
            else:
                target = 'eco_' + net.lower()
                new_nets.add(target)
            connections[(spare, pin)] = target
    redirects = []
    for net, (kind, base) in patch.REDRIVE.items():
        old = anchors[net][0]
        new = 'eco_' + (net + '_new').lower()
        for inst, pin in start.loads.get(old, []):
            redirects.append((inst, pin, new))
    for net, targets in patch.PIN_INTERCEPTS.items():
        for target, pin in targets:
            inst = next(i for _, i, _ in start.instances if i.split('$')[0] == target)
            redirects.append((inst, pin, 'eco_' + net.lower()))

    # Check the patched netlist against the new synthesis, register by register
    rename = {assigned[cell]: register for cell, register in patch.new_registers().items()}
    patched = netsim.Netlist(args.start, cells)
    for index, (master, name, pins) in enumerate(patched.instances):
        if name in assigned.values():
            for (spare, pin), net in connections.items():
                if spare == name:
                    pins[pin] = net
        for inst, pin, net in redirects:
            if inst == name:
                pins[pin] = net
    patched.driver = {}
    patched.loads = {}
    for master, name, pins in patched.instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            direction = cell['pins'].get(pin, (None, None))[0] if cell else None
            if direction == 'output' or (cell is None and pin.lower().startswith('dout')):
                patched.driver[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    patched.by_name = {name: (master, pins) for master, name, pins in patched.instances}
    new = netsim.Netlist(args.new, cells)
    mismatches = defaultdict(int)
    passes = [[0.5], [0.1, 0.5, 0.9], [0.05, 0.5, 0.95], [0.2, 0.8]]
    for number, bias in enumerate(passes * 2):
        shared = {}
        rng = random.Random(100 + number)
        # the renamed spare flops share the free values of the registers they stand for
        patched_free = {}
        new_free = free_values(new, cells, shared, rng, width, bias)
        for master, name, pins in patched.instances:
            if name in rename:
                key = rename[name] + '/Q'
                if key not in shared:
                    shared[key] = rng.getrandbits(width)
                patched_free[pins['Q']] = shared[key]
        patched_free.update({k: v for k, v in free_values(patched, cells, shared, rng, width, bias).items() if k not in patched_free})
        for master, name, pins in patched.instances:
            if name in rename:
                patched_free[pins['Q']] = shared[rename[name] + '/Q']
        patched_values = patched.simulate(width, 1, fixed=held, free_values=patched_free)
        new_values = new.simulate(width, 1, fixed=held, free_values=new_free)
        if patched.unevaluated or new.unevaluated:
            fail('cells left unevaluated: %d patched, %d new' % (patched.unevaluated, new.unevaluated))
        ours = next_states(patched, cells, patched_values, shared, mask, rename)
        theirs = next_states(new, cells, new_values, shared, mask)
        for register, value in theirs.items():
            if register not in ours:
                mismatches['missing ' + register] += 1
            elif ours[register] != value:
                mismatches[register] += 1
        for register in ours:
            if register not in theirs and not register.startswith('spare_'):
                mismatches['extra ' + register] += 1
    compared = len(theirs)
    if mismatches:
        for register, count in sorted(mismatches.items())[:40]:
            say('mismatch %s in %d of %d passes' % (register, count, len(passes) * 2))
        fail('%d registers differ from the new synthesis' % len(mismatches))
    say('next state of %d registers and gates equal to the new synthesis over %d passes of %d patterns' % (compared, len(passes) * 2, width))

    # Tcl for the layout tool
    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by eco/spare_patch.py from %s: spare connections of the patch\n' % args.patch)
        for net in sorted(new_nets | {'eco_' + (n + '_new').lower() for n in patch.REDRIVE} | {'eco_' + n.lower() for n in patch.PIN_INTERCEPTS}):
            handle.write('eco_net %s\n' % net)
        for (spare, pin), net in sorted(connections.items()):
            handle.write('eco_connect %s %s %s\n' % (spare, pin, net))
        for inst, pin, net in redirects:
            handle.write('eco_connect {%s} %s %s\n' % (inst, pin, net))

    # Layout net of each patch net, for the timing feedback
    with open(Path(args.report).with_name('spare_nets.txt'), 'w') as handle:
        seen = set()
        for (spare, pin), net in sorted(connections.items()):
            for name, kind, pins in patch_cells:
                if assigned[name] == spare and pin in pins and (pins[pin], net) not in seen:
                    seen.add((pins[pin], net))
                    handle.write('%s %s\n' % (pins[pin], net))

    # The used spares, one a line, for the timing report
    with open(Path(args.report).with_name('spare_cells.txt'), 'w') as handle:
        handle.write(''.join(assigned[name] + '\n' for name, _, _ in patch_cells))

    # Patch netlist for reading
    with open(args.netlist_out, 'w') as handle:
        handle.write('// Generated by eco/spare_patch.py: the patch as placed on spare cells\n')
        for name, kind, pins in patch_cells:
            spare = assigned[name]
            handle.write('%s%s %s ( %s ); // %s\n' % (PREFIX, SPARE_TYPES[kind][0], spare,
                         ', '.join('.%s(%s)' % (pin, connections[(spare, pin)]) for pin in sorted(pins)), name))

    # Report
    regions = {}
    plan = Path(args.start_def).parent / 'spare_plan.txt'
    if plan.exists():
        for line in open(plan):
            parts = line.split()
            if len(parts) == 3:
                regions[parts[0]] = parts[2]
    longest = []
    for net in set(connections.values()):
        points = []
        for (spare, pin), value in connections.items():
            if value == net:
                points.append(places[spare])
        driver = start.driver.get(net)
        if driver and driver[0] in places:
            points.append(places[driver[0]])
        for inst, pin in start.loads.get(net, []):
            if inst in places:
                points.append(places[inst])
        longest.append((span(points), net))
    longest.sort(reverse=True)
    with open(args.report, 'w') as handle:
        handle.write('# Generated by eco/spare_patch.py: spare cells of the patch\n\n')
        handle.write('## Cells by type: patch, spares\n\n')
        for kind in SPARE_TYPES:
            handle.write('%-5s %-10s %3d of %3d\n' % (kind, SPARE_TYPES[kind][0], need.get(kind, 0), len(spares[kind])))
        handle.write('\n## Used spares\n\nspare,type,cluster,region,x_um,y_um,patch_cell,output_net\n')
        for name, kind, pins in patch_cells:
            spare = assigned[name]
            cluster = spare.split('_')[1]
            output = connections[(spare, SPARE_TYPES[kind][2])]
            handle.write('%s,%s,%s,%s,%.1f,%.1f,%s,%s\n' % (spare, SPARE_TYPES[kind][0], cluster, regions.get(spare, 'unknown'),
                         places[spare][0], places[spare][1], name, output))
        handle.write('\n## Spares left by type and region\n\n')
        left = defaultdict(lambda: defaultdict(int))
        for kind, names in all_spares.items():
            for spare in names:
                if spare not in taken:
                    left[regions.get(spare, 'unknown')][kind] += 1
        for region in sorted(left):
            handle.write('%-13s %s\n' % (region, ' '.join('%s %d' % (kind, left[region][kind]) for kind in SPARE_TYPES)))
        handle.write('\n## Longest nets of the patch (bounding box half-perimeter)\n\n')
        for length, net in longest[:10]:
            handle.write('%8.1f um  %s\n' % (length, net))
    say('%d cells on spares, %d new nets, %d pins moved; longest net %.0f um (%s)' % (
        len(patch_cells), len(new_nets), len(redirects), longest[0][0], longest[0][1]))


if __name__ == '__main__':
    main()
