import gzip
import hashlib
import random
import re
import sys


class NetlistError(Exception):
    pass


# liberty

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;?\s*$')
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"')


class LibPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_role = None


class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.buses = {}
        self.storage = None
        self.storage_vars = ()
        self.storage_attrs = {}
        self.clock_gate = False
        self.memory = False

    def bit_pins(self):
        for name, pin in self.pins.items():
            if name in self.buses:
                for bit in self.buses[name]:
                    yield f'{name}[{bit}]', pin
            else:
                yield name, pin

    def kind(self):
        if self.clock_gate:
            return 'gate'
        if self.storage in ('ff', 'latch'):
            return 'register'
        if self.memory:
            return 'macro'
        return 'logic'


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    types = {}
    stack = []
    current_type = None
    for raw in text.splitlines():
        if '{' not in raw and '}' not in raw and ':' not in raw:
            continue
        line = raw.rstrip().rstrip('\\').rstrip()
        bare = QUOTED.sub('""', line) if '"' in line else line
        opened = GROUP_OPEN.match(line)
        if opened and '{' in bare:
            group, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == 'cell' and len(stack) == 2:
                cells[argument] = LibCell(argument)
            elif group == 'type':
                current_type = types.setdefault(argument, {})
            elif len(stack) >= 3 and stack[1][0] == 'cell':
                cell = cells[stack[1][1]]
                if group in ('pin', 'bus') and len(stack) == 3:
                    cell.pins[argument] = LibPin(argument)
                elif group in ('ff', 'latch') and len(stack) == 3:
                    cell.storage = group
                    cell.storage_vars = tuple(part.strip() for part in argument.split(','))
                elif group == 'memory' and len(stack) == 3:
                    cell.memory = True
        else:
            attribute = SIMPLE_ATTRIBUTE.match(line)
            if attribute and stack:
                name, value = attribute.group(1), attribute.group(2).strip().strip('"')
                top = stack[-1]
                if top[0] == 'type' and current_type is not None:
                    current_type[name] = value
                elif len(stack) >= 2 and stack[1][0] == 'cell':
                    cell = cells[stack[1][1]]
                    if len(stack) == 2:
                        if name == 'area':
                            cell.area = float(value)
                        elif name == 'clock_gating_integrated_cell':
                            cell.clock_gate = True
                    elif len(stack) == 3 and top[0] in ('pin', 'bus'):
                        pin = cell.pins[top[1]]
                        if name == 'direction':
                            pin.direction = value
                        elif name == 'function':
                            pin.function = value
                        elif name == 'clock' and value == 'true':
                            pin.clock = True
                        elif name in ('clock_gate_clock_pin', 'clock_gate_enable_pin',
                                      'clock_gate_test_pin', 'clock_gate_out_pin') and value == 'true':
                            pin.gate_role = name.split('_')[2]
                        elif name == 'bus_type' and top[0] == 'bus':
                            bus = types.get(value)
                            if bus is None:
                                raise NetlistError(f'{path}: bus type {value} not defined')
                            high, low = int(bus['bit_from']), int(bus['bit_to'])
                            step = -1 if high >= low else 1
                            cell.buses[top[1]] = list(range(high, low + step, step))
                    elif len(stack) == 3 and top[0] in ('ff', 'latch'):
                        cell.storage_attrs[name] = value
        closes = bare.count('}')
        for _ in range(closes):
            if stack:
                group, _argument = stack.pop()
                if group == 'type':
                    current_type = None


def read_libraries(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    return cells


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def function_expression(text, names):
    tokens = [match.group(1) or match.group(2) for match in FUNCTION_TOKEN.finditer(text)]
    tokens = [token for token in tokens if token and not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise NetlistError(f'unbalanced function "{text}"')
        elif token == '!':
            value = f'(M ^ {primary()})'
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'M'
        elif token is not None and re.match(r'\w+$', token):
            value = names(token)
        else:
            raise NetlistError(f'cannot read function "{text}"')
        while peek() == "'":
            take()
            value = f'(M ^ {value})'
        return value

    def conjunction():
        value = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                value = f'({value} & {primary()})'
            elif token is not None and (token in ('(', '!') or re.match(r'\w+$', token)):
                value = f'({value} & {primary()})'
            else:
                return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = f'({value} ^ {conjunction()})'
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {exclusive()})'
        return value

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f'trailing tokens in function "{text}"')
    return result


def function_variables(text):
    return {token for token in re.findall(r'\w+', text) if token not in ('0', '1')}


def evaluate_function(text, values):
    expression = function_expression(text, lambda name: f'values["{name}"]')
    return eval(expression, {'M': 1, 'values': values}) & 1


# cell models


class CellModel:
    def __init__(self, cell):
        self.name = cell.name
        self.kind = cell.kind()
        self.area = cell.area
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.data_pins = []
        self.state_polarity = 1
        self.gate_pins = {}
        for pin_name, pin in cell.bit_pins():
            if pin.direction == 'input':
                self.inputs.append(pin_name)
                if pin.clock:
                    self.clock_pins.add(pin_name)
            elif pin.direction == 'output':
                self.outputs[pin_name] = pin.function
            elif pin.direction == 'inout':
                raise NetlistError(f'{cell.name}: inout pin {pin_name}')
            if pin.gate_role:
                self.gate_pins[pin.gate_role] = pin_name
        if self.kind == 'gate':
            for role in ('clock', 'enable', 'test', 'out'):
                if role not in self.gate_pins:
                    raise NetlistError(f'{cell.name}: clock gate without a {role} pin')
            self.clock_pins.add(self.gate_pins['clock'])
        elif self.kind == 'register':
            self.register_model(cell)
        elif self.kind == 'logic':
            for pin_name, function in self.outputs.items():
                if function is None:
                    raise NetlistError(f'{cell.name}: output {pin_name} has no function')
                unknown = function_variables(function) - set(self.inputs)
                if unknown:
                    raise NetlistError(f'{cell.name}: function of {pin_name} names {sorted(unknown)}')
        elif self.kind == 'macro':
            self.data_pins = [pin for pin in self.inputs if pin not in self.clock_pins]

    def register_model(self, cell):
        attrs = cell.storage_attrs
        state = cell.storage_vars[0]
        if cell.storage == 'ff':
            clocks = attrs.get('clocked_on', '')
            next_state = attrs.get('next_state')
        else:
            clocks = attrs.get('enable', '')
            next_state = attrs.get('data_in')
        if next_state is None:
            raise NetlistError(f'{cell.name}: storage without next state')
        self.clock_pins |= function_variables(clocks)
        variables = function_variables(next_state)
        if 'SE' in variables:
            self.scan_pins = {'SE', 'SI'} & set(self.inputs)
        if 'D' not in variables:
            raise NetlistError(f'{cell.name}: next state "{next_state}" has no D')
        # polarity of the stored state against D with scan off
        polarity = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                value = evaluate_function(next_state, {'D': data, 'SE': 0, 'SI': scan_in})
                polarity.add(value == data)
        if len(polarity) != 1:
            raise NetlistError(f'{cell.name}: next state "{next_state}" is not D or its inverse')
        self.state_polarity = 1 if polarity.pop() else 0
        self.data_pins = [pin for pin in self.inputs if pin not in self.clock_pins and pin not in self.scan_pins]
        self.state_vars = cell.storage_vars
        for pin_name, function in self.outputs.items():
            if function is None or function_variables(function) - set(self.state_vars):
                raise NetlistError(f'{cell.name}: output {pin_name} is not a function of the state')

    def is_buffer(self):
        return (self.kind == 'logic' and len(self.inputs) == 1 and len(self.outputs) == 1
                and function_variables(next(iter(self.outputs.values()))) == set(self.inputs)
                and next(iter(self.outputs.values())).strip() == self.inputs[0])

    def is_inverter(self):
        if self.kind != 'logic' or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = next(iter(self.outputs.values())).replace(' ', '')
        return function in (f'!{self.inputs[0]}', f'!({self.inputs[0]})', f"{self.inputs[0]}'")

    def is_tie(self):
        return self.kind == 'logic' and not self.inputs and len(self.outputs) == 1

    def output_expression(self, pin_name, names):
        if self.kind == 'logic':
            return function_expression(self.outputs[pin_name], names)
        if self.kind == 'gate':
            pins = self.gate_pins
            return f'({names(pins["clock"])} & ({names(pins["enable"])} | {names(pins["test"])}))'
        raise NetlistError(f'{self.name}: {pin_name} is not combinational')

    def state_output(self, pin_name, state):
        # the stored value is D's, so the first storage variable is it or its inverse
        first = state if self.state_polarity else f'(M ^ {state})'

        def names(name):
            if name == self.state_vars[0]:
                return first
            if len(self.state_vars) > 1 and name == self.state_vars[1]:
                return f'(M ^ {first})'
            raise NetlistError(f'{self.name}: unknown storage variable {name}')
        return function_expression(self.outputs[pin_name], names)


def build_models(cells):
    return {name: CellModel(cell) for name, cell in cells.items()}


# verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S)")
COMMENTS = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)
CONST0 = "1'b0"
CONST1 = "1'b1"


class Instance:
    __slots__ = ('name', 'master', 'pins')

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.name = None
        self.header = []
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = {}

    def add_bus(self, name, high, low):
        step = -1 if high >= low else 1
        self.buses[name] = list(range(high, low + step, step))

    def bits(self, name):
        if name in self.buses:
            return [f'{name}[{bit}]' for bit in self.buses[name]]
        return [name]


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip('sS')
    base, digits = rest[0].lower(), rest[1:].replace('_', '')
    if any(digit in 'xXzZ' for digit in digits):
        raise NetlistError(f'unknown constant {text}')
    value = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    width = int(width)
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as stream:
        text = COMMENTS.sub(' ', stream.read())
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, punctuation, other = match.groups()
        if escaped is not None:
            tokens.append(('id', escaped))
        elif name is not None:
            tokens.append(('id', name))
        elif constant is not None:
            tokens.append(('const', constant))
        elif number is not None:
            tokens.append(('num', number))
        elif punctuation is not None:
            tokens.append(('p', punctuation))
        else:
            raise NetlistError(f'{path}: unexpected character {other!r}')
    netlist = Netlist()
    position = 0

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise NetlistError(f'{path}: expected {value or kind} near token {position}: {tokens[position:position + 8]}')
        position += 1
        return token[1]

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def signal():
        nonlocal position
        kind, value = peek()
        if kind == 'const':
            position += 1
            return constant_bits(value)
        if kind == 'p' and value == '{':
            position += 1
            bits = []
            while True:
                bits.extend(signal())
                if peek() == ('p', ','):
                    position += 1
                    continue
                expect('p', '}')
                return bits
        name = expect('id')
        if peek() == ('p', '['):
            position += 1
            high = int(expect('num'))
            if peek() == ('p', ':'):
                position += 1
                low = int(expect('num'))
                expect('p', ']')
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            expect('p', ']')
            return [f'{name}[{high}]']
        return netlist.bits(name)

    expect('id', 'module')
    netlist.name = expect('id')
    expect('p', '(')
    while peek() != ('p', ')'):
        if peek()[0] == 'id':
            netlist.header.append(peek()[1])
        position += 1
    position += 1
    expect('p', ';')
    while True:
        kind, value = peek()
        if kind is None:
            raise NetlistError(f'{path}: no endmodule')
        if (kind, value) == ('id', 'endmodule'):
            break
        if kind == 'id' and value in ('input', 'output', 'wire', 'inout'):
            position += 1
            if value == 'inout':
                raise NetlistError(f'{path}: inout port')
            bus = None
            if peek() == ('p', '['):
                position += 1
                high = int(expect('num'))
                expect('p', ':')
                low = int(expect('num'))
                expect('p', ']')
                bus = (high, low)
            while True:
                name = expect('id')
                if bus:
                    netlist.add_bus(name, *bus)
                if value != 'wire':
                    netlist.ports[name] = value
                    for bit in netlist.bits(name):
                        netlist.port_bits[bit] = value
                if peek() == ('p', ','):
                    position += 1
                    continue
                expect('p', ';')
                break
            continue
        if kind == 'id' and value == 'assign':
            raise NetlistError(f'{path}: assign statements are not read')
        master = expect('id')
        name = expect('id')
        expect('p', '(')
        pins = {}
        while peek() != ('p', ')'):
            expect('p', '.')
            pin = expect('id')
            expect('p', '(')
            if peek() == ('p', ')'):
                bits = []
            else:
                bits = signal()
            expect('p', ')')
            pins[pin] = bits
            if peek() == ('p', ','):
                position += 1
        position += 1
        expect('p', ';')
        if name in netlist.instances:
            raise NetlistError(f'{path}: instance {name} twice')
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


def bind_pins(netlist, models, path):
    # one net a pin, bus pins split into bits as the library names them
    physical = 0
    for inst in netlist.instances.values():
        model = models.get(inst.master)
        if model is None:
            if inst.pins:
                raise NetlistError(f'{path}: {inst.name} is of {inst.master}, which no library defines')
            physical += 1
            continue
        bound = {}
        for pin, bits in inst.pins.items():
            if not bits:
                continue
            if len(bits) == 1 and (pin in model.outputs or pin in model.inputs):
                bound[pin] = bits[0]
                continue
            names = [name for name in list(model.inputs) + list(model.outputs) if name.startswith(pin + '[')]
            if len(names) != len(bits):
                raise NetlistError(f'{path}: {inst.name} pin {pin} has {len(bits)} bits, {inst.master} has {len(names)}')
            for name, bit in zip(names, bits):
                bound[name] = bit
        for pin in bound:
            if pin not in model.inputs and pin not in model.outputs:
                raise NetlistError(f'{path}: {inst.name} has no pin {pin} on {inst.master}')
        for pin in model.inputs:
            if pin not in bound:
                raise NetlistError(f'{path}: {inst.name} input {pin} is unconnected')
        inst.pins = bound
    netlist.physical = physical
    for inst in list(netlist.instances.values()):
        if inst.master not in models:
            del netlist.instances[inst.name]
    return netlist


SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_]*$')
BUS_BIT = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$')


def verilog_name(name, buses=None):
    if SIMPLE_NAME.match(name) or name in (CONST0, CONST1):
        return name
    bit = BUS_BIT.match(name)
    if bit and buses is not None and bit.group(1) in buses:
        return name
    return '\\' + name + ' '


def write_verilog(netlist, models, path):
    buses = netlist.buses
    nets = set()
    for inst in netlist.instances.values():
        nets.update(inst.pins.values())
    nets -= {CONST0, CONST1}
    lines = [f'module {netlist.name} (' + ',\n    '.join(netlist.header) + ');']
    for name, direction in netlist.ports.items():
        if name in buses:
            bits = buses[name]
            lines.append(f' {direction} [{bits[0]}:{bits[-1]}] {name};')
        else:
            lines.append(f' {direction} {verilog_name(name)};')
    declared = set(netlist.port_bits)
    for name, bits in buses.items():
        if name not in netlist.ports:
            lines.append(f' wire [{bits[0]}:{bits[-1]}] {name};')
            declared.update(f'{name}[{bit}]' for bit in bits)
    for net in sorted(nets - declared):
        lines.append(f' wire {verilog_name(net)};')
    lines.append('')
    for inst in netlist.instances.values():
        model = models[inst.master]
        groups = {}
        for pin, net in inst.pins.items():
            base = pin.split('[')[0] if '[' in pin else pin
            groups.setdefault(base, []).append(pin)
        connections = []
        for base, pins in groups.items():
            if len(pins) == 1 and pins[0] == base:
                connections.append(f'.{base}({verilog_name(inst.pins[base], buses)})')
                continue
            order = [name for name in list(model.inputs) + list(model.outputs) if name.startswith(base + '[')]
            if set(order) != set(pins):
                raise NetlistError(f'{inst.name}: bus {base} is only partly connected')
            bits = ', '.join(verilog_name(inst.pins[name], buses) for name in order)
            connections.append(f'.{base}({{{bits}}})')
        lines.append(f' {inst.master} {verilog_name(inst.name)} (' + ',\n    '.join(connections) + ');')
    lines.append('endmodule')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# connectivity


class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.loads = {}
        for bit, direction in netlist.port_bits.items():
            if direction == 'input':
                self.driver[bit] = ('port', bit)
            else:
                self.loads.setdefault(bit, []).append(('port', bit))
        for inst in netlist.instances.values():
            model = models[inst.master]
            for pin, net in inst.pins.items():
                if pin in model.outputs:
                    if net in (CONST0, CONST1):
                        raise NetlistError(f'{inst.name} output {pin} drives a constant')
                    if net in self.driver:
                        raise NetlistError(f'net {net} has two drivers: {self.driver[net]} and {inst.name}/{pin}')
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))
        for net in self.loads:
            if net not in self.driver and net not in (CONST0, CONST1):
                raise NetlistError(f'net {net} has loads and no driver')

    def model(self, name):
        return self.models[self.netlist.instances[name].master]


def register_key(name):
    return name.split('$', 1)[0]


# Uniform patterns almost never open a decode of many bits (an APB address, a reset released
# with a select), so most blocks of 64 patterns are weighted: every leaf low, every leaf high,
# each bus low, middle or high, or each leaf low or high on its own.
BLOCK_FAMILIES = ('uniform', 'low', 'group', 'high', 'group', 'leaf', 'low', 'group')
GROUP_CHOICES = ('low', 'uniform', 'high')
_block_masks = {}


def block_spread(bits, blocks):
    data = bytearray(blocks * 8)
    for block in range(blocks):
        if (bits >> block) & 1:
            data[block * 8:block * 8 + 8] = b'\xff' * 8
    return int.from_bytes(bytes(data), 'little')


def family_masks(seed, width):
    key = (seed, width)
    if key not in _block_masks:
        blocks = width // 64
        masks = {}
        for family in set(BLOCK_FAMILIES):
            bits = 0
            for block in range(blocks):
                if BLOCK_FAMILIES[(block + seed) % len(BLOCK_FAMILIES)] == family:
                    bits |= 1 << block
            masks[family] = block_spread(bits, blocks)
        _block_masks[key] = masks
    return _block_masks[key]


def leaf_group(key):
    return re.sub(r'\[\d+\]$', '', key.split('/')[0] if key.startswith('port:') else key)


_group_masks = {}


def leaf_value(seed, key, width):
    if width % 64:
        raise NetlistError(f'pattern count {width} is not a multiple of 64')
    blocks = width // 64
    families = family_masks(seed, width)
    digest = hashlib.sha256(f'{seed}:{key}'.encode()).digest()
    generator = random.Random(digest)
    words = [generator.getrandbits(width) for _ in range(4)]
    low = words[0] & words[1] & words[2] & words[3]
    high = words[0] | words[1] | words[2] | words[3]
    shaped = {'uniform': words[0], 'low': low, 'high': high}
    value = (words[0] & families['uniform']) | (low & families['low']) | (high & families['high'])
    group = leaf_group(key)
    if (seed, width, group) not in _group_masks:
        group_generator = random.Random(hashlib.sha256(f'{seed}:group:{group}'.encode()).digest())
        choice = {name: 0 for name in GROUP_CHOICES}
        for block in range(blocks):
            choice[group_generator.choice(GROUP_CHOICES)] |= 1 << block
        _group_masks[(seed, width, group)] = {name: block_spread(bits, blocks) & families['group']
                                              for name, bits in choice.items()}
    for name, mask in _group_masks[(seed, width, group)].items():
        value |= shaped[name] & mask
    lows = block_spread(generator.getrandbits(blocks), blocks) & families['leaf']
    value |= (low & lows) | (high & families['leaf'] & ~lows)
    return value


class Simulation:

    def __init__(self, graph, width, seed, fixed_inputs, leaf_names):
        self.graph = graph
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {CONST0: 0, CONST1: self.mask}
        self.leaf_of_net = {}
        netlist = graph.netlist
        models = graph.models
        for bit, direction in netlist.port_bits.items():
            if direction != 'input':
                continue
            if bit in fixed_inputs:
                self.values[bit] = self.mask if fixed_inputs[bit] else 0
            else:
                self.values[bit] = leaf_value(seed, 'port:' + bit, width)
            self.leaf_of_net[bit] = 'port:' + bit
        order = []
        pending = {}
        waiting = {}
        for inst in netlist.instances.values():
            model = models[inst.master]
            if model.kind in ('register', 'macro'):
                key = leaf_names(inst)
                for pin, net in inst.pins.items():
                    if pin not in model.outputs:
                        continue
                    if model.kind == 'register':
                        state = leaf_value(seed, key, width)
                        expression = model.state_output(pin, 'state')
                        self.values[net] = eval(expression, {'M': self.mask, 'state': state})
                        self.leaf_of_net[net] = key
                    else:
                        self.values[net] = leaf_value(seed, f'{key}/{pin}', width)
                        self.leaf_of_net[net] = f'{key}/{pin}'
        for inst in netlist.instances.values():
            model = models[inst.master]
            if model.kind in ('register', 'macro'):
                continue
            inputs = [inst.pins[pin] for pin in model.inputs]
            missing = {net for net in inputs if net not in self.values}
            if missing:
                pending[inst.name] = len(missing)
                for net in missing:
                    waiting.setdefault(net, []).append(inst.name)
            else:
                order.append(inst.name)
        # levelize
        ready = list(order)
        order = []
        known = set(self.values)
        while ready:
            name = ready.pop()
            order.append(name)
            inst = netlist.instances[name]
            model = models[inst.master]
            for pin, net in inst.pins.items():
                if pin in model.outputs and net not in known:
                    known.add(net)
                    for load in waiting.pop(net, ()):
                        pending[load] -= 1
                        if pending[load] == 0:
                            del pending[load]
                            ready.append(load)
        if pending:
            stuck = sorted(pending)[:10]
            raise NetlistError(f'{len(pending)} cells never evaluate (a loop or an undriven input), e.g. {stuck}')
        self.order = order
        self.run()

    def run(self):
        netlist = self.graph.netlist
        models = self.graph.models
        names = {}
        lines = ['def evaluate(v, M):']
        for name in self.order:
            inst = netlist.instances[name]
            model = models[inst.master]
            for pin, net in inst.pins.items():
                if pin in model.outputs:
                    key = (inst.master, pin)
                    if key not in names:
                        names[key] = model.output_expression(pin, lambda p: '{' + p + '}')
                    expression = names[key]
                    text = re.sub(r'\{([^}]+)\}', lambda match: f'v[{inst.pins[match.group(1)]!r}]', expression)
                    lines.append(f'    v[{net!r}] = {text}')
        scope = {}
        for start in range(1, len(lines), 4000):
            chunk = ['def evaluate(v, M):'] + lines[start:start + 4000] + ['    return v']
            exec(compile('\n'.join(chunk), '<netlist>', 'exec'), scope)
            scope['evaluate'](self.values, self.mask)

    def signature(self, net):
        return self.values[net]


# binary decision diagrams


class BddLimit(Exception):
    pass


sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))


# variables are ordered as they are first asked for
class Bdd:

    def __init__(self, limit):
        self.nodes = [(-1, 0, 0), (-1, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.levels = {}
        self.limit = limit

    def variable(self, key):
        level = self.levels.setdefault(key, len(self.levels))
        return self.make(level, 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            if node > self.limit:
                raise BddLimit(f'more than {self.limit} nodes')
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def apply(self, operation, left, right):
        if operation == '&':
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == '|':
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        result = self.cache.get(key)
        if result is not None:
            return result
        level_left, level_right = self.level(left), self.level(right)
        level = min(level_left, level_right)
        left_low, left_high = (self.nodes[left][1], self.nodes[left][2]) if level_left == level else (left, left)
        right_low, right_high = (self.nodes[right][1], self.nodes[right][2]) if level_right == level else (right, right)
        result = self.make(level, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result


class BddValue:
    __slots__ = ('manager', 'node')

    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return BddValue(self.manager, self.manager.apply('&', self.node, other.node))

    def __or__(self, other):
        return BddValue(self.manager, self.manager.apply('|', self.node, other.node))

    def __xor__(self, other):
        return BddValue(self.manager, self.manager.apply('^', self.node, other.node))

    def __rxor__(self, other):
        return self.__xor__(other)

    def __rand__(self, other):
        return self.__and__(other)

    def __ror__(self, other):
        return self.__or__(other)


class Cones:

    def __init__(self, graph, manager, fixed_inputs, leaf_names):
        self.graph = graph
        self.manager = manager
        self.fixed = fixed_inputs
        self.leaf_names = leaf_names
        self.memo = {CONST0: 0, CONST1: 1}
        self.expressions = {}

    def node(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.graph.driver.get(current)
            if driver is None:
                raise NetlistError(f'net {current} has no driver')
            name, pin = driver
            if name == 'port':
                if current in self.fixed:
                    self.memo[current] = 1 if self.fixed[current] else 0
                else:
                    self.memo[current] = self.manager.variable('port:' + current)
                stack.pop()
                continue
            inst = self.graph.netlist.instances[name]
            model = self.graph.models[inst.master]
            if model.kind in ('register', 'macro'):
                key = self.leaf_names(inst)
                if model.kind == 'macro':
                    self.memo[current] = self.manager.variable(f'{key}/{pin}')
                else:
                    state = BddValue(self.manager, self.manager.variable(key))
                    expression = model.state_output(pin, 'state')
                    self.memo[current] = eval(expression, {'M': BddValue(self.manager, 1), 'state': state}).node
                stack.pop()
                continue
            inputs = [inst.pins[input_pin] for input_pin in model.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 ** 6:
                    raise NetlistError(f'loop through {current}')
                continue
            values = {input_pin: BddValue(self.manager, self.memo[inst.pins[input_pin]]) for input_pin in model.inputs}
            for out_pin, out_net in inst.pins.items():
                if out_pin in model.outputs:
                    key = (inst.master, out_pin)
                    if key not in self.expressions:
                        text = model.output_expression(out_pin, lambda p: f'x[{p!r}]')
                        self.expressions[key] = compile(text, key[0], 'eval')
                    result = eval(self.expressions[key], {'M': BddValue(self.manager, 1), 'x': values})
                    self.memo[out_net] = result.node if isinstance(result, BddValue) else (1 if result else 0)
            stack.pop()
        return self.memo[net]
