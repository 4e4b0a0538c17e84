"""Bit-parallel simulation of a flat gate-level netlist

Every register output, macro output and input port is a free variable with random values, and
each combinational net gets a signature: its value on every pattern, as one integer. Two nets
with the same signature compute the same function of the registers and inputs, as far as the
patterns can tell, which the equivalence run then proves.
"""

import random
import re


# Read the functions of the library's cells
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pstart = pin.end()
            depth = 1
            pindex = pstart
            while depth:
                brace = body.find('{', pindex)
                close = body.find('}', pindex)
                if brace != -1 and brace < close:
                    depth += 1
                    pindex = brace + 1
                else:
                    depth -= 1
                    pindex = close + 1
            pbody = body[pstart:pindex]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pbody)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pbody)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


# Turn a Liberty function into a Python expression over pin values
def compile_function(function, mask_name='MASK'):
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    # Juxtaposition is AND in Liberty: "A B" means A & B
    tokens = re.findall(r"\w+|[()&|^~]|'", expression)
    out = []
    previous = None
    for token in tokens:
        if token == "'":
            # postfix complement
            if out and out[-1] == ')':
                depth = 0
                for position in range(len(out) - 1, -1, -1):
                    if out[position] == ')':
                        depth += 1
                    elif out[position] == '(':
                        depth -= 1
                        if depth == 0:
                            out.insert(position, '~')
                            break
            else:
                out.insert(len(out) - 1, '~')
            previous = ')'
            continue
        operand_start = re.match(r'\w', token) or token in '(~'
        if previous is not None and (re.match(r'\w', previous) or previous == ')') and operand_start:
            out.append('&')
        if token == '0' or token == '1':
            out.append('0' if token == '0' else mask_name)
        elif re.match(r'\w', token):
            out.append('p["%s"]' % token)
        else:
            out.append(token)
        previous = token
    return ' '.join(out)


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


# Read a flat structural netlist: instances with named pin connections and assigns
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r'\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);', body):
        for name in names.split(','):
            name = unescape(name)
            if not name:
                continue
            if width:
                high, low = [int(v) for v in width.strip('[]').split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r'\bassign\s+(.*?)\s*=\s*(.*?)\s*;', body):
        assigns.append((unescape(left), unescape(right)))
    instances = []
    pattern = re.compile(r'(\S+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;', re.S)
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'inout', 'assign', 'reg')):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)', connections):
            net = net.strip()
            if net.startswith('{'):
                # a bus as a concatenation, most significant bit first
                bits = [unescape(bit) for bit in re.findall(r'\\\S+\s|[^,\s{}]+', net)]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = bit
            elif net:
                pins[pin] = unescape(net)
        instances.append((master, unescape(name), pins))
    return ports, assigns, instances


def constant(net):
    value = net.replace(' ', '')
    if re.match(r"^1'b[01]$", value) or re.match(r"^1'h[01]$", value):
        return int(value[-1])
    return None


class Netlist:
    def __init__(self, netlist_path, cells):
        self.ports, self.assigns, self.instances = read_netlist(netlist_path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.free = []
        for master, name, pins in self.instances:
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, (None, None))[0] if cell else None
                if direction == 'output' or (cell is None and pin.lower().startswith('dout')):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.by_name = {name: (master, pins) for master, name, pins in self.instances}

    # Signatures of every net for random free variables
    def simulate(self, width, seed, fixed=None, free_values=None):
        fixed = fixed or {}
        mask = (1 << width) - 1
        rng = random.Random(seed)
        values = {}
        compiled = {}

        def free_value(key):
            if free_values is not None and key in free_values:
                return free_values[key]
            return rng.getrandbits(width)

        for port, kind in sorted(self.ports.items()):
            if kind == 'input':
                values[port] = mask if fixed.get(port) == 1 else 0 if port in fixed else free_value(port)
        pending = []
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            if cell is None or cell['sequential']:
                for pin, net in sorted(pins.items()):
                    direction = cell['pins'].get(pin, (None, None))[0] if cell else None
                    if direction == 'output' or (cell is None and net in self.driver and self.driver[net] == (name, pin)):
                        values[net] = free_value(net)
                continue
            pending.append((master, name, pins))
        for left, right in self.assigns:
            pending.append(('assign', left, right))

        # Evaluate in dependency order
        waiting = {}
        ready = []
        needs = {}
        for item in pending:
            if item[0] == 'assign':
                inputs = [item[2]]
            else:
                master, name, pins = item
                cell = self.cells[master]
                inputs = [net for pin, net in pins.items() if cell['pins'].get(pin, (None,))[0] == 'input']
            missing = [net for net in inputs if net not in values and constant(net) is None]
            needs[id(item)] = len(set(missing))
            for net in set(missing):
                waiting.setdefault(net, []).append(item)
            if not missing:
                ready.append(item)
        done = 0
        while ready:
            item = ready.pop()
            done += 1
            outputs = []
            if item[0] == 'assign':
                left, right = item[1], item[2]
                value = constant(right)
                values[left] = (mask if value else 0) if value is not None else values[right]
                outputs.append(left)
            else:
                master, name, pins = item
                cell = self.cells[master]
                p = {}
                for pin, net in pins.items():
                    if cell['pins'].get(pin, (None,))[0] == 'input':
                        value = constant(net)
                        p[pin] = (mask if value else 0) if value is not None else values[net]
                for pin, (direction, function) in cell['pins'].items():
                    if direction != 'output' or pin not in pins:
                        continue
                    if function is None:
                        if master.endswith(('conb_1',)):
                            values[pins[pin]] = mask if pin == 'HI' else 0
                        else:
                            values[pins[pin]] = 0
                    else:
                        key = (master, pin)
                        if key not in compiled:
                            compiled[key] = eval('lambda p, MASK: (%s) & MASK' % compile_function(function))
                        for input_pin in cell['pins']:
                            if cell['pins'][input_pin][0] == 'input' and input_pin not in p:
                                p[input_pin] = 0
                        values[pins[pin]] = compiled[key](p, mask)
                    outputs.append(pins[pin])
            for net in outputs:
                for waiter in waiting.pop(net, []):
                    needs[id(waiter)] -= 1
                    if needs[id(waiter)] == 0:
                        ready.append(waiter)
        self.unevaluated = len(pending) - done
        return values
