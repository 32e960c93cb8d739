import argparse
import collections
import fnmatch
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist_model import (CONST0, CONST1, Bdd, BddLimit, Cones, Graph, Instance, Netlist,
                           NetlistError, Simulation, bind_pins, build_models, leaf_value,
                           read_libraries, read_verilog, register_key, write_verilog)


class PatchError(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith('\\') else name


def unit_of(name):
    name = plain(name)
    match = re.match(r'(g_bank\[\d+\])\.', name)
    if match:
        return match.group(1)
    if '.' in name:
        return name.split('.', 1)[0]
    return None


def popcount(value):
    return bin(value).count('1')


class Design:
    def __init__(self, netlist, models, plan):
        self.netlist = netlist
        self.models = models
        self.plan = plan
        self.graph = Graph(netlist, models)
        self.registers = {}
        self.macros = set()
        self.gates = set()
        for inst in netlist.instances.values():
            kind = models[inst.master].kind
            if kind == 'register':
                key = register_key(inst.name)
                if key in self.registers:
                    raise PatchError(f'register {key} twice: {self.registers[key]} and {inst.name}')
                self.registers[key] = inst.name
            elif kind == 'macro':
                self.macros.add(inst.name)
            elif kind == 'gate':
                self.gates.add(inst.name)
        self.trace_clocks()

    def model(self, name):
        return self.models[self.netlist.instances[name].master]

    def inst(self, name):
        return self.netlist.instances[name]

    def outputs(self, name):
        inst = self.inst(name)
        model = self.models[inst.master]
        return [(pin, net) for pin, net in inst.pins.items() if pin in model.outputs]

    def passes_clock(self, name):
        model = self.model(name)
        return model.is_buffer() or model.is_inverter()

    def trace_clocks(self):
        # clock nets, the cells on them, the gate or port above each sink
        self.clock_nets = set()
        self.clock_cells = set()
        self.source_of = {}
        self.sinks_of = collections.defaultdict(set)
        self.root_of = {}
        work = []
        for port in self.plan['clocks']:
            self.clock_nets.add(port)
            work.append((port, ('port', port), port))
        while work:
            net, source, root = work.pop()
            for load, pin in self.graph.loads.get(net, ()):
                if load == 'port':
                    continue
                model = self.model(load)
                if pin in model.clock_pins and model.kind == 'gate':
                    self.root_of[load] = root
                    self.clock_cells.add(load)
                    self.sinks_of[source].add(('gate', load))
                    out = self.inst(load).pins.get(model.gate_pins['out'])
                    if out is not None:
                        self.clock_nets.add(out)
                        work.append((out, ('gate', load), root))
                elif pin in model.clock_pins:
                    self.source_of[load] = (source, root)
                    if model.kind == 'register':
                        self.sinks_of[source].add(('register', register_key(load)))
                    else:
                        self.sinks_of[source].add(('macro', load))
                elif model.kind == 'logic' and self.passes_clock(load):
                    self.clock_cells.add(load)
                    for _pin, out in self.outputs(load):
                        if out not in self.clock_nets:
                            self.clock_nets.add(out)
                            work.append((out, source, root))

    def is_port_buffer(self, name):
        model = self.model(name)
        if not (model.is_buffer() or model.is_inverter()):
            return False
        inst = self.inst(name)
        for pin, net in inst.pins.items():
            if self.netlist.port_bits.get(net):
                return True
        return False

    def endpoints(self, scan_outputs):
        found = {}
        for inst in self.netlist.instances.values():
            model = self.models[inst.master]
            if model.kind == 'register':
                key = register_key(inst.name)
                for pin in model.data_pins:
                    found[('register', key, pin)] = inst.pins[pin]
            elif model.kind == 'macro':
                for pin in model.data_pins:
                    found[('macro', inst.name, pin)] = inst.pins[pin]
        for bit, direction in self.netlist.port_bits.items():
            if direction == 'output' and bit.split('[')[0] not in scan_outputs:
                found[('port', bit)] = bit
        return found

    def forward_sinks(self, start_nets, limit=200000):
        # registers, macros, gates and ports behind these nets
        sinks = set()
        seen = set(start_nets)
        work = list(start_nets)
        steps = 0
        while work:
            net = work.pop()
            for load, pin in self.graph.loads.get(net, ()):
                if load == 'port':
                    sinks.add(('port', pin))
                    continue
                model = self.model(load)
                if model.kind == 'logic':
                    steps += 1
                    if steps > limit:
                        raise PatchError(f'forward trace from {sorted(start_nets)[:3]} passes {limit} cells')
                    for _pin, out in self.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            work.append(out)
                elif pin in model.clock_pins:
                    continue
                elif model.kind == 'register':
                    sinks.add(('register', register_key(load)))
                else:
                    sinks.add((model.kind, load))
        return sinks, seen

    def sink_unit(self, sink):
        kind, name = sink
        if kind == 'gate' and unit_of(name) is None:
            units = {self.sink_unit(inner) for inner in self.sinks_of.get(('gate', name), ())}
            units.discard(None)
            return units.pop() if len(units) == 1 else None
        if kind == 'port':
            return 'ports'
        return unit_of(name)


def load_design(path, models, plan):
    netlist = read_verilog(path)
    bind_pins(netlist, models, path)
    return Design(netlist, models, plan)


def leaf_name(models):
    def name(inst):
        if models[inst.master].kind == 'register':
            return register_key(inst.name)
        return inst.name
    return name


def simulate(design, plan, seed):
    width = plan.get('patterns', 4096)
    fixed = {design.plan['scan']['enable']: design.plan['scan'].get('enable_value', 0)}
    return Simulation(design.graph, width, seed, fixed, leaf_name(design.models))


class Exact:

    def __init__(self, plan, models):
        self.limit = plan.get('bdd_nodes', 2000000)
        self.fixed = {plan['scan']['enable']: plan['scan'].get('enable_value', 0)}
        self.models = models
        self.designs = {}
        self.resets = 0
        self.reset()

    def reset(self):
        self.manager = Bdd(self.limit)
        self.cones = {}

    def cone(self, design):
        key = id(design)
        if key not in self.cones:
            self.designs[key] = design
            self.cones[key] = Cones(design.graph, self.manager, self.fixed, leaf_name(self.models))
        return self.cones[key]

    def equal(self, left_design, left_net, right_design, right_net):
        # None when the diagrams outgrow the node budget
        try:
            left = self.cone(left_design).node(left_net)
            right = self.cone(right_design).node(right_net)
        except BddLimit:
            self.resets += 1
            self.reset()
            return None
        if len(self.manager.nodes) > self.limit // 2:
            self.resets += 1
            self.reset()
        return left == right


# clock gates


def map_gates(base, new):
    # Only the explicit gates keep their names from one synthesis to the next. An inferred gate
    # stands for the new gate that most of its registers and macros hang on.
    images = {}
    for gate in sorted(base.gates):
        if gate in new.gates and '$' not in gate:
            images[gate] = gate
            continue
        sinks = {sink for sink in base.sinks_of.get(('gate', gate), ()) if sink[0] != 'gate'}
        votes = collections.Counter()
        for sink in sinks:
            kind, key = sink
            if kind == 'register':
                name = new.registers.get(key)
            else:
                name = key if key in new.netlist.instances else None
            if name is None:
                continue
            source = new.source_of.get(name, (None, None))[0]
            if source and source[0] == 'gate':
                votes[source[1]] += 1
        if not votes:
            raise PatchError(f'gate {gate} gates nothing that the new netlist has')
        (best, count), = votes.most_common(1)
        if count * 2 <= len(sinks):
            raise PatchError(f'gate {gate}: only {count} of its {len(sinks)} sinks hang on {best} in the new netlist')
        images[gate] = best
    return images


# edit list


class Patch:
    def __init__(self, base, new, base_sim, new_sim, plan):
        self.base = base
        self.new = new
        self.plan = plan
        self.nets = []
        self.added = collections.OrderedDict()
        self.flops = collections.OrderedDict()
        self.connects = collections.OrderedDict()
        self.memo = {}
        self.cell_count = 0
        self.net_count = 0
        self.new_sim = new_sim
        self.exact = None
        self.rejected = 0
        self.branch = None
        self.set_base_sim(base_sim, set())

    def set_base_sim(self, base_sim, excluded):
        self.base_sim = base_sim
        width = base_sim.width
        minority = self.plan.get('reuse_min_minority', width // 64)
        self.table = collections.defaultdict(list)
        for net, value in base_sim.values.items():
            if net in excluded or net in (CONST0, CONST1) or net in self.base.clock_nets:
                continue
            if net not in self.base.graph.driver:
                continue
            ones = popcount(value)
            if min(ones, width - ones) < minority:
                continue
            self.table[value].append(net)
        self.units = {}

    def new_net_name(self):
        self.net_count += 1
        name = f'eco1_n{self.net_count}'
        self.nets.append(name)
        return name

    def new_cell_name(self):
        self.cell_count += 1
        return f'eco1_c{self.cell_count}'

    def base_net_rank(self, net, unit):
        # same unit first, then the net that logic drives rather than a buffer or a port
        name, _pin = self.base.graph.driver[net]
        if name == 'port':
            kind = 2
        elif self.base.model(name).is_buffer():
            kind = 1
        else:
            kind = 0
        same = 0 if unit is not None and self.net_unit(net) == unit else 1
        return (same, kind, len(self.base.graph.loads.get(net, ())), net)

    def net_unit(self, net):
        if net not in self.units:
            driver = self.base.graph.driver.get(net)
            unit = unit_of(driver[0]) if driver and driver[0] != 'port' else None
            if unit is None:
                try:
                    sinks, _ = self.base.forward_sinks([net], limit=2000)
                except PatchError:
                    sinks = set()
                units = collections.Counter(self.base.sink_unit(sink) for sink in sinks)
                units.pop(None, None)
                unit = units.most_common(1)[0][0] if units else None
            self.units[net] = unit
        return self.units[net]

    def choose(self, candidates, unit, net):
        # a signature match is taken only where the decision diagrams agree as well
        for candidate in sorted(candidates, key=lambda candidate: self.base_net_rank(candidate, unit)):
            if self.exact is None:
                return candidate
            same = self.exact.equal(self.base, candidate, self.new, net)
            if same:
                return candidate
            self.rejected += 1
        return None

    def bring(self, net, unit):
        if net in self.memo:
            return self.memo[net]
        if net in (CONST0, CONST1):
            return self.tie(net, unit)
        value = self.new_sim.values[net]
        if self.branch is not None and net in self.branch[2]:
            branch, branch_value, _dependent = self.branch
            if value == branch_value:
                self.memo[net] = branch
                return branch
            if value == branch_value ^ self.base_sim.mask:
                self.memo[net] = self.inverted(branch, unit)
                return self.memo[net]
        candidates = self.table.get(value)
        driver = self.new.graph.driver.get(net)
        if driver is None:
            raise PatchError(f'new net {net} has no driver')
        name, pin = driver
        if name == 'port':
            if net not in self.base.netlist.port_bits:
                raise PatchError(f'input port {net} is not in the base netlist')
            result = (self.choose(candidates, unit, net) if candidates else None) or net
            if result == net and not self.base.graph.loads.get(net):
                # A port bit that the release left unused gets a buffer of its own, as the flow
                # gives every used input.
                cell = self.new_cell_name()
                result = self.new_net_name()
                buffer = self.plan['port_buffer']
                self.added[cell] = {'name': cell, 'master': buffer['master'],
                                    'pins': {buffer['input']: net, buffer['output']: result}, 'unit': unit}
            self.memo[net] = result
            return result
        model = self.new.model(name)
        if model.kind == 'register':
            key = register_key(name)
            base_name = self.base.registers.get(key)
            if base_name is None:
                raise PatchError(f'new register {key} was not set up before its output was used')
            for _pin, base_net in self.base.outputs(base_name):
                if self.base_sim.values[base_net] == value:
                    self.memo[net] = base_net
                    return base_net
            for _pin, base_net in self.base.outputs(base_name):
                if self.base_sim.values[base_net] == value ^ self.base_sim.mask:
                    self.memo[net] = self.inverted(base_net, unit)
                    return self.memo[net]
            raise PatchError(f'no output of base register {base_name} matches {name}/{pin}')
        if model.kind == 'macro':
            base_net = self.base.inst(name).pins.get(pin) if name in self.base.netlist.instances else None
            if base_net is None or self.base_sim.values.get(base_net) != value:
                raise PatchError(f'macro output {name}/{pin} is not in the base netlist')
            self.memo[net] = base_net
            return base_net
        if model.kind == 'gate':
            raise PatchError(f'data logic reads the gated clock of {name}')
        result = self.choose(candidates, unit, net) if candidates else None
        if result is not None:
            self.memo[net] = result
            return result
        inst = self.new.inst(name)
        cell = self.new_cell_name()
        outputs = {}
        for out_pin, out_net in inst.pins.items():
            if out_pin in model.outputs:
                outputs[out_pin] = self.new_net_name()
                self.memo[out_net] = outputs[out_pin]
        pins = {in_pin: self.bring(inst.pins[in_pin], unit) for in_pin in model.inputs}
        pins.update(outputs)
        self.added[cell] = {'name': cell, 'master': inst.master, 'pins': pins, 'unit': unit}
        return self.memo[net]

    def bring_complement(self, net, unit):
        driver = self.new.graph.driver.get(net)
        if driver and driver[0] != 'port' and self.new.model(driver[0]).is_inverter():
            inverter = self.new.inst(driver[0])
            return self.bring(inverter.pins[self.new.model(driver[0]).inputs[0]], unit)
        for load, _pin in self.new.graph.loads.get(net, ()):
            if load != 'port' and self.new.model(load).is_inverter():
                return self.bring(self.new.outputs(load)[0][1], unit)
        return self.inverted(self.bring(net, unit), unit)

    def inverted(self, source, unit):
        key = ('inverted', source)
        if key not in self.memo:
            cell = self.new_cell_name()
            out = self.new_net_name()
            inverter = self.plan['inverter']
            self.added[cell] = {'name': cell, 'master': inverter['master'],
                                'pins': {inverter['input']: source, inverter['output']: out}, 'unit': unit}
            self.memo[key] = out
        return self.memo[key]

    def tie(self, constant, unit):
        key = ('tie', constant, unit)
        if key not in self.memo:
            cell = self.new_cell_name()
            out = self.new_net_name()
            tie = self.plan['ties']['1' if constant == CONST1 else '0']
            self.added[cell] = {'name': cell, 'master': tie['master'], 'pins': {tie['output']: out}, 'unit': unit}
            self.memo[key] = out
        return self.memo[key]

    def connect(self, inst, pin, net):
        key = (inst, pin)
        if key in self.connects and self.connects[key] != net:
            raise PatchError(f'{inst}/{pin} is reconnected twice')
        self.connects[key] = net


def apply_edits(base, edits, models):
    # new flops hang on their gate's output, where the layout will hang them on its tree
    netlist = Netlist()
    netlist.name = base.netlist.name
    netlist.header = list(base.netlist.header)
    netlist.ports = dict(base.netlist.ports)
    netlist.port_bits = dict(base.netlist.port_bits)
    netlist.buses = dict(base.netlist.buses)
    removed = set(edits['remove'])
    for name in removed:
        if name not in base.netlist.instances:
            raise PatchError(f'removed cell {name} is not in the base netlist')
    for name, inst in base.netlist.instances.items():
        if name not in removed:
            netlist.instances[name] = Instance(name, inst.master, dict(inst.pins))
    known_nets = set(base.graph.driver) | set(base.graph.loads) | set(edits['nets'])
    for entry in edits['connect']:
        inst = netlist.instances.get(entry['inst'])
        if inst is None:
            raise PatchError(f'reconnected cell {entry["inst"]} is not in the patched netlist')
        if entry['pin'] not in inst.pins:
            raise PatchError(f'{entry["inst"]} has no connected pin {entry["pin"]}')
        if entry['net'] not in known_nets:
            raise PatchError(f'reconnection to unknown net {entry["net"]}')
        inst.pins[entry['pin']] = entry['net']
    for entry in edits['add']:
        if entry['name'] in netlist.instances:
            raise PatchError(f'added cell {entry["name"]} exists already')
        for net in entry['pins'].values():
            if net not in known_nets and net not in (CONST0, CONST1):
                raise PatchError(f'added cell {entry["name"]} names unknown net {net}')
        netlist.instances[entry['name']] = Instance(entry['name'], entry['master'], dict(entry['pins']))
    for entry in edits['flops']:
        gate = netlist.instances.get(entry['clock_gate'])
        if gate is None:
            raise PatchError(f'flop {entry["name"]} hangs on missing gate {entry["clock_gate"]}')
        gate_model = models[gate.master]
        model = models.get(entry['master'])
        if model is None or model.kind != 'register':
            raise PatchError(f'flop {entry["name"]} has master {entry["master"]}, which is no register')
        pins = dict(entry['pins'])
        for pin in model.clock_pins:
            pins[pin] = gate.pins[gate_model.gate_pins['out']]
        if entry['name'] in netlist.instances:
            raise PatchError(f'flop {entry["name"]} exists already')
        netlist.instances[entry['name']] = Instance(entry['name'], entry['master'], pins)
    for inst in netlist.instances.values():
        model = models[inst.master]
        for pin in model.inputs:
            if pin not in inst.pins:
                raise PatchError(f'{inst.name} input {pin} is unconnected after the edits')
    return netlist


def sweep(base, edits, models):
    # cells that drove something before the rewiring and nothing after it
    patched = apply_edits(base, edits, models)
    loads = collections.Counter()
    for inst in patched.instances.values():
        model = models[inst.master]
        for pin, net in inst.pins.items():
            if pin not in model.outputs:
                loads[net] += 1
    for bit, direction in patched.port_bits.items():
        if direction == 'output':
            loads[bit] += 1
    protected = base.clock_cells | base.gates | base.macros | set(base.registers.values())
    removed = set()
    work = list(patched.instances)
    while work:
        name = work.pop()
        if name in removed or name in protected or name.startswith('eco1_') or name not in base.netlist.instances:
            continue
        inst = patched.instances[name]
        model = models[inst.master]
        if model.kind != 'logic' or base.is_port_buffer(name):
            continue
        outputs = [net for pin, net in inst.pins.items() if pin in model.outputs]
        if not outputs or any(loads[net] for net in outputs):
            continue
        original = any(base.graph.loads.get(net) for net in outputs)
        if not original:
            continue
        removed.add(name)
        for pin, net in inst.pins.items():
            if pin in model.outputs or net in (CONST0, CONST1):
                continue
            loads[net] -= 1
            if loads[net] == 0:
                driver = base.graph.driver.get(net)
                if driver and driver[0] != 'port':
                    work.append(driver[0])
    return sorted(removed)


# the method


def compare(base, base_points, base_sim, new, new_points, new_sim, exact, units):
    # endpoints of the exact units by decision diagram, the rest by signature
    differing = []
    undecided = []
    for key, new_net in new_points.items():
        base_net = base_points.get(key)
        if base_net is None:
            continue
        if exact is not None and endpoint_unit(key, base) in units:
            same = exact.equal(base, base_net, new, new_net)
            if same is None:
                undecided.append(key)
            elif not same:
                differing.append(key)
        elif base_sim.values[base_net] != new_sim.values[new_net]:
            differing.append(key)
    return differing, undecided


def endpoint_unit(key, base):
    if key[0] == 'port':
        return 'ports'
    if key[0] == 'gate':
        return base.sink_unit(('gate', key[1]))
    return unit_of(key[1])


def scan_only(design, name, plan):
    # a register whose output reaches only scan inputs and scan outputs
    scan = plan['scan']
    work = [net for _pin, net in design.outputs(name)]
    seen = set(work)
    while work:
        net = work.pop()
        for load, pin in design.graph.loads.get(net, ()):
            if load == 'port':
                if pin.split('[')[0] not in scan['outputs']:
                    return False
                continue
            model = design.model(load)
            if pin in model.scan_pins:
                continue
            if model.is_buffer() or model.is_inverter():
                for _pin, out in design.outputs(load):
                    if out not in seen:
                        seen.add(out)
                        work.append(out)
                continue
            return False
    return True


class Report:
    def __init__(self):
        self.lines = []
        self.start = time.time()

    def __call__(self, text=''):
        self.lines.append(text)
        print(text, flush=True)

    def step(self, text):
        self(f'[{time.time() - self.start:6.1f} s] {text}')


def new_gate_enable(new, gate):
    model = new.model(gate)
    return new.inst(gate).pins[model.gate_pins['enable']]


def check(base, new, edits, models, plan, report, seed, patched_netlist=None):
    failures = []
    if patched_netlist is None:
        patched_netlist = apply_edits(base, edits, models)
    patched = Design(patched_netlist, models, plan)
    patched_sim = simulate(patched, plan, seed)
    new_sim = simulate(new, plan, seed)
    scan_outputs = plan['scan']['outputs']
    base_points = patched.endpoints(scan_outputs)
    new_points = new.endpoints(scan_outputs)
    for key in sorted(set(new_points) - set(base_points)):
        failures.append(f'endpoint {key} of the new netlist is missing from the patched base')
    for key in sorted(set(base_points) - set(new_points)):
        if key[0] == 'register' and scan_only(patched, patched.registers[key[1]], plan):
            continue
        failures.append(f'endpoint {key} of the patched base is not in the new netlist')
    for key in sorted(set(patched.registers) - set(new.registers)):
        if not scan_only(patched, patched.registers[key], plan):
            failures.append(f'register {key} is only in the patched base')
    images = map_gates(patched, new)
    base_points.update(gate_points(patched, images))
    new_points.update(new_gate_points(new, images))
    exact = Exact(plan, models)
    differing, undecided = compare(patched, base_points, patched_sim, new, new_points, new_sim,
                                   exact, plan['copy_units'])
    for key in differing:
        failures.append(f'endpoint {key} differs')
    for key in undecided:
        failures.append(f'endpoint {key} is undecided within {exact.limit} decision diagram nodes')
    exact_count = sum(1 for key in new_points if key in base_points and endpoint_unit(key, patched) in plan['copy_units'])
    moved = 0
    for key, name in sorted(patched.registers.items()):
        new_name = new.registers.get(key)
        if new_name is None or name not in patched.source_of:
            continue
        source = patched.source_of[name][0]
        image = ('gate', images[source[1]]) if source[0] == 'gate' else source
        if image != new.source_of[new_name][0]:
            moved += 1
            if moved <= 20:
                failures.append(f'register {key} hangs on {source[1]}, which stands for {image[1]}, '
                                f'the new netlist hangs it on {new.source_of[new_name][0][1]}')
    if moved > 20:
        failures.append(f'{moved - 20} more registers hang on other gates than in the new netlist')
    for gate, image in sorted(images.items()):
        if patched.root_of.get(gate) != new.root_of.get(image):
            failures.append(f'gate {gate} is on {patched.root_of.get(gate)}, {image} on {new.root_of.get(image)}')
    for flop in edits['flops']:
        key = register_key(flop['name'])
        new_name = new.registers.get(key)
        if new_name is None:
            failures.append(f'new flop {flop["name"]} is not a register of the new netlist')
            continue
        new_source = new.source_of[new_name][0]
        if new_source[0] != 'gate' or images.get(flop['clock_gate']) != new_source[1]:
            failures.append(f'flop {flop["name"]} hangs on {flop["clock_gate"]}, which stands for '
                            f'{images.get(flop["clock_gate"])}, not {new_source[1]}')
        if patched.root_of.get(flop['clock_gate']) != flop['clock']:
            failures.append(f'flop {flop["name"]} is on {flop["clock"]}, its gate {flop["clock_gate"]} on '
                            f'{patched.root_of.get(flop["clock_gate"])}')
        if new.source_of[new_name][1] != flop['clock']:
            failures.append(f'flop {flop["name"]} is on {flop["clock"]}, the new netlist has it on {new.source_of[new_name][1]}')
    masters = collections.Counter(entry['master'] for entry in edits['add'])
    masters.update(entry['master'] for entry in edits['flops'])
    for master in masters:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in plan['dont_use']):
            failures.append(f'added master {master} is barred')
    limits = plan.get('limits', {})
    if 'new_flops' in limits and len(edits['flops']) != limits['new_flops']:
        failures.append(f'{len(edits["flops"])} new flops, the plan expects {limits["new_flops"]}')
    if 'cells_added' in limits and len(edits['add']) > limits['cells_added']:
        failures.append(f'{len(edits["add"])} cells added, the plan allows {limits["cells_added"]}')
    for name in edits['nets'] + [entry['name'] for entry in edits['add']]:
        if not name.startswith('eco1_'):
            failures.append(f'new name {name} does not start with eco1_')
    report.step(f'check on seed {seed}: {len(new_points)} endpoints compared ({len(images)} gate enables), '
                f'{exact_count} of them in {plan["copy_units"]} exactly, {len(differing)} differ, '
                f'{len(undecided)} undecided, {len(failures)} failures')
    return failures


def load_plan(path):
    with open(path) as stream:
        plan = json.load(stream)
    for field in ('rectify', 'clocks', 'scan', 'copy_units', 'dont_use', 'inverter', 'ties', 'port_buffer'):
        if field not in plan:
            raise PatchError(f'plan {path} has no "{field}"')
    return plan


def rectification_loads(base, new, base_sim, new_sim, plan, seed):
    by_source = collections.defaultdict(list)
    for entry in plan['rectify']:
        by_source[entry['base_source']].append(entry)
    found = []
    summaries = []
    for source, entries in by_source.items():
        register = base.registers.get(source)
        if register is None:
            raise PatchError(f'rectification source {source} is no base register')
        for entry in entries:
            if plain(entry['new_net']) not in new_sim.values:
                raise PatchError(f'new net {entry["new_net"]} is not in the new netlist')
        state = leaf_value(seed, source, base_sim.width)

        # copies of the source through buffers and inverters
        loads = []
        work = [net for _pin, net in base.outputs(register)]
        seen = set(work)
        while work:
            net = work.pop()
            for load, pin in base.graph.loads.get(net, ()):
                if load == 'port':
                    raise PatchError(f'{source} reaches port {pin} through buffers only')
                model = base.model(load)
                if model.kind == 'logic' and (model.is_buffer() or model.is_inverter()):
                    for _pin, out in base.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            work.append(out)
                    continue
                value = base_sim.values[net]
                if value == state:
                    polarity = 1
                elif value == state ^ base_sim.mask:
                    polarity = 0
                else:
                    raise PatchError(f'load {load}/{pin} of {source} sees neither it nor its inverse')
                loads.append((load, pin, polarity))

        # the scope that each load reaches
        scope_entries = {entry['scope']: entry for entry in entries}
        kept = []
        for load, pin, polarity in sorted(loads):
            model = base.model(load)
            if model.kind == 'logic':
                sinks, _ = base.forward_sinks([net for _pin, net in base.outputs(load)])
            elif model.kind == 'register':
                sinks = {('register', register_key(load))}
            else:
                sinks = {(model.kind, load)}
            scopes = set()
            for sink in sinks:
                name = base.registers[sink[1]] if sink[0] == 'register' else sink[1]
                hit = [scope for scope in scope_entries if plain(name).startswith(scope + '.')]
                if not hit and sink[0] == 'gate' and unit_of(name) is None:
                    unit = base.sink_unit(sink)
                    hit = [scope for scope in scope_entries if unit and scope.startswith(unit + '.')]
                scopes.add(hit[0] if hit else None)
            named = scopes - {None}
            if len(named) > 1 or (named and None in scopes):
                listed = sorted(str(scope) for scope in scopes)
                raise PatchError(f'load {load}/{pin} of {source} reaches more than one scope: {listed}')
            if not named:
                kept.append((load, pin))
                continue
            found.append((scope_entries[named.pop()], load, pin, polarity))
        counts = collections.Counter(entry['scope'] for entry, *_ in found)
        for entry in entries:
            if counts[entry['scope']] == 0:
                raise PatchError(f'no load of {source} lies in scope {entry["scope"]}')
        summaries.append((source, loads, kept))
    return found, summaries


def current_edits(patch, base_path, new_path):
    return {
        'base': base_path,
        'new': new_path,
        'nets': list(patch.nets),
        'add': [{'name': entry['name'], 'master': entry['master'], 'pins': entry['pins'],
                 'near': entry.get('near', [])} for entry in patch.added.values()],
        'flops': list(patch.flops.values()),
        'connect': [{'inst': inst, 'pin': pin, 'net': net} for (inst, pin), net in patch.connects.items()],
        'remove': [],
    }


def nearby(base, edits, models):
    # existing cells next to each added cell, through other added cells where needed
    patched = apply_edits(base, edits, models)
    graph = Graph(patched, models)
    added = {entry['name'] for entry in edits['add']} | {entry['name'] for entry in edits['flops']}

    def neighbours(name):
        result = set()
        for pin, net in patched.instances[name].pins.items():
            driver = graph.driver.get(net)
            if driver and driver[0] != 'port':
                result.add(driver[0])
            for load, _pin in graph.loads.get(net, ()):
                if load != 'port' and load != name:
                    result.add(load)
        return result

    near = {}
    for name in added:
        found = set()
        frontier = {name}
        seen = {name}
        for _depth in range(4):
            step = set()
            for cell in frontier:
                step |= neighbours(cell)
            step -= seen
            seen |= step
            found = {cell for cell in step if cell not in added and cell in base.netlist.instances
                     and cell not in base.clock_cells}
            if found:
                break
            frontier = step
        near[name] = sorted(found)[:8]
    return near


def main():
    parser = argparse.ArgumentParser(description='Edit list that turns the routed netlist into the new one.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--libs', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--edits', help='check this edit list instead of making one')
    args = parser.parse_args()
    report = Report()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, 'check_report.txt' if args.edits else 'report.txt')
    status = 1
    try:
        status = run(args, report)
    except (PatchError, NetlistError) as error:
        report(f'FAIL: {error}')
    finally:
        with open(report_path, 'w') as stream:
            stream.write('\n'.join(report.lines) + '\n')
    sys.exit(status)


def gate_points(design, images):
    return {('gate', gate): design.inst(gate).pins[design.model(gate).gate_pins['enable']] for gate in images}


def new_gate_points(new, images):
    return {('gate', gate): new_gate_enable(new, image) for gate, image in images.items()}


def by_unit(report, keys, base):
    counts = collections.Counter(endpoint_unit(key, base) for key in keys)
    for unit, count in sorted(counts.items(), key=lambda item: str(item[0])):
        report(f'  {unit}: {count}')


def run(args, report):
    plan = load_plan(args.plan)
    libs = args.libs.split()
    models = build_models(read_libraries(libs))
    report.step(f'libraries: {len(libs)} files, {len(models)} cells')
    base = load_design(args.base, models, plan)
    report.step(f'base {args.base}: {len(base.netlist.instances)} cells, {len(base.registers)} registers, '
                f'{len(base.gates)} gates, {len(base.macros)} macros, {base.netlist.physical} physical cells')
    new = load_design(args.new, models, plan)
    report.step(f'new {args.new}: {len(new.netlist.instances)} cells, {len(new.registers)} registers, '
                f'{len(new.gates)} gates, {len(new.macros)} macros')
    if set(base.netlist.port_bits) != set(new.netlist.port_bits):
        raise PatchError('the two netlists have different ports')
    for key in sorted(set(base.registers) - set(new.registers)):
        if not scan_only(base, base.registers[key], plan):
            raise PatchError(f'register {key} is only in the base netlist')
    check_seed = plan.get('check_seed', 2)
    if args.edits:
        with open(args.edits) as stream:
            edits = json.load(stream)
        report(f'checking {args.edits}')
        failures = check(base, new, edits, models, plan, report, check_seed)
        for failure in failures[:50]:
            report(f'  {failure}')
        if failures:
            raise PatchError(f'{len(failures)} failures in the check of {args.edits}')
        report(f'PASS: {args.edits}')
        return 0

    out = os.path.join(args.out, 'edits.json')
    for stale in (out, os.path.join(args.out, 'patched.v')):
        if os.path.exists(stale):
            os.remove(stale)

    # signatures
    seed = plan.get('seed', 1)
    base_sim = simulate(base, plan, seed)
    new_sim = simulate(new, plan, seed)
    report.step(f'simulation: {base_sim.width} patterns, seed {seed}')
    scan_outputs = plan['scan']['outputs']
    base_points = base.endpoints(scan_outputs)
    new_points = new.endpoints(scan_outputs)
    images = map_gates(base, new)
    base_points.update(gate_points(base, images))
    new_points.update(new_gate_points(new, images))
    new_only = sorted(set(new.registers) - set(base.registers))
    exact = Exact(plan, models)
    differing, undecided = compare(base, base_points, base_sim, new, new_points, new_sim,
                                   exact, plan['copy_units'])
    differing += undecided
    report()
    report(f'endpoints compared: {len(new_points)}, those in {plan["copy_units"]} exactly '
           f'({len(undecided)} undecided, taken as changed)')
    report('changed endpoints of the released netlist, by unit:')
    by_unit(report, differing, base)
    with open(os.path.join(args.out, 'changed_endpoints.txt'), 'w') as stream:
        for key in sorted(differing, key=str):
            stream.write(' '.join(key) + '\n')
    report(f'  registers only in the new netlist: {len(new_only)}')

    # rectification points
    report()
    found, summaries = rectification_loads(base, new, base_sim, new_sim, plan, seed)
    for source, loads, kept in summaries:
        report(f'rectification of {source}: {len(loads)} loads after its buffers and inverters, '
               f'{len(kept)} outside every scope')
        for load, pin in kept:
            report(f'  kept: {load}/{pin}')
    downstream = set()
    for _entry, load, _pin, _polarity in found:
        if base.model(load).kind == 'logic':
            _sinks, nets = base.forward_sinks([net for _pin, net in base.outputs(load)])
            downstream |= nets
    patch = Patch(base, new, base_sim, new_sim, plan)
    patch.set_base_sim(base_sim, downstream)
    patch.exact = exact

    # new flops, so that every cone can read them
    for key in new_only:
        for _pin, net in new.outputs(new.registers[key]):
            patch.memo[net] = patch.new_net_name()
    for key in new_only:
        name = new.registers[key]
        inst = new.inst(name)
        model = new.model(name)
        unit = unit_of(name)
        pins = {pin: patch.bring(inst.pins[pin], unit) for pin in model.data_pins}
        for pin, net in new.outputs(name):
            pins[pin] = patch.memo[net]
        source, root = new.source_of[name]
        if source[0] != 'gate':
            raise PatchError(f'new flop {name} has no clock gate in the new netlist')
        candidates = [gate for gate, image in images.items() if image == source[1]
                      and base.root_of.get(gate) == new.root_of.get(source[1])]
        if not candidates:
            raise PatchError(f'no base gate stands for {source[1]}, the gate of new flop {name}')
        prefix = key.split('[')[0]

        def gate_rank(gate):
            same = sum(1 for kind, other in base.sinks_of.get(('gate', gate), ())
                       if kind == 'register' and other.split('[')[0] == prefix)
            return (-same, gate != source[1], gate)
        candidates.sort(key=gate_rank)
        patch.flops[key] = {'name': name, 'master': inst.master, 'pins': pins, 'clock': root,
                            'clock_gate': candidates[0], 'near': []}

    # rectification
    # Each bank's copy reads the source from the branch that fed the bank's load, so that the
    # released buffers between the source and the bank stay in place. Nets that depend on the
    # source are copied afresh for every bank, since the branch differs from bank to bank; the
    # rest of the cone is shared.
    for entry, load, pin, polarity in found:
        target = plain(entry['new_net'])
        unit = unit_of(entry['scope'] + '.')
        branch = base.inst(load).pins[pin]
        source_nets = [net for _pin, net in new.outputs(new.registers[entry['base_source']])]
        _sinks, dependent = new.forward_sinks(source_nets)
        saved = patch.memo
        patch.memo = {key: value for key, value in saved.items() if key not in dependent}
        dependent = dependent | set(source_nets)
        patch.branch = (branch, base_sim.values[branch], dependent)
        net = patch.bring(target, unit) if polarity else patch.bring_complement(target, unit)
        patch.branch = None
        for key, value in patch.memo.items():
            if key not in dependent and key not in saved and key not in source_nets:
                saved[key] = value
        patch.memo = saved
        patch.connect(load, pin, net)
        report(f'  {entry["scope"]}: {load}/{pin} ({"true" if polarity else "inverted"}) to {net}')
    edits = current_edits(patch, args.base, args.new)
    stage = Design(apply_edits(base, edits, models), models, plan)
    stage_sim = simulate(stage, plan, seed)
    stage_points = stage.endpoints(scan_outputs)
    stage_points.update(gate_points(stage, images))
    remaining, undecided = compare(stage, stage_points, stage_sim, new, new_points, new_sim,
                                   exact, plan['copy_units'])
    remaining += undecided
    report.step(f'after rectification and new flops: {len(remaining)} endpoints still differ')
    by_unit(report, remaining, base)
    outside = [key for key in remaining if endpoint_unit(key, base) not in plan['copy_units']]
    for key in outside[:40]:
        report(f'  outside the units to copy: {key}')
    if outside:
        raise PatchError(f'{len(outside)} endpoints outside {plan["copy_units"]} still differ after rectification')

    # cone copies on the rectified netlist
    patch.base = stage
    patch.set_base_sim(stage_sim, set())
    for key in sorted(remaining, key=str):
        unit = endpoint_unit(key, base)
        if key[0] == 'register':
            patch.connect(base.registers[key[1]], key[2], patch.bring(new_points[key], unit))
        elif key[0] == 'macro':
            patch.connect(key[1], key[2], patch.bring(new_points[key], unit))
        elif key[0] == 'gate':
            target = new_gate_enable(new, images[key[1]])
            patch.connect(key[1], base.model(key[1]).gate_pins['enable'], patch.bring(target, unit))
        else:
            raise PatchError(f'changed output port {key[1]} is not handled')
    patch.base = base

    # sweep and placement hints
    edits = current_edits(patch, args.base, args.new)
    edits['remove'] = sweep(base, edits, models)
    near = nearby(base, edits, models)
    for entry in edits['add'] + edits['flops']:
        entry['near'] = near.get(entry['name'], [])
    report.step(f'edit list: {len(edits["add"])} cells added, {len(edits["flops"])} flops, '
                f'{len(edits["connect"])} pins reconnected, {len(edits["remove"])} cells removed')
    with open(out, 'w') as stream:
        json.dump(edits, stream, indent=1)
    with open(out) as stream:
        edits = json.load(stream)
    summary(report, base, edits, models, patch, len(found))

    # patched netlist, checked as it reads back
    verilog = os.path.join(args.out, 'patched.v')
    written = verilog + '.tmp'
    write_verilog(apply_edits(base, edits, models), models, written)
    patched = read_verilog(written)
    bind_pins(patched, models, written)
    if patched.header != base.netlist.header or patched.ports != base.netlist.ports:
        raise PatchError(f'{written} does not read back with the ports of the base netlist')
    report.step(f'patched netlist {verilog}: {len(patched.instances)} cells, physical cells left out')
    failures = check(base, new, edits, models, plan, report, check_seed, patched)
    for failure in failures[:50]:
        report(f'  {failure}')
    if failures:
        os.remove(written)
        rejected = out.replace('.json', '.rejected.json')
        os.replace(out, rejected)
        raise PatchError(f'{len(failures)} failures in the check of {rejected}')
    os.replace(written, verilog)
    report(f'PASS: {out} and {verilog}')
    return 0


def summary(report, base, edits, models, patch, moved):
    report()
    masters = collections.Counter(entry['master'] for entry in edits['add'])
    area = sum(models[master].area * count for master, count in masters.items())
    report(f'cells added: {len(edits["add"])}, {area:.3f} um2')
    for master, count in sorted(masters.items()):
        report(f'  {master}: {count}')
    units = collections.Counter(entry.get('unit') for entry in patch.added.values())
    report('cells added by unit: ' + ', '.join(f'{unit} {count}' for unit, count in sorted(units.items(), key=str)))
    flop_area = sum(models[entry['master']].area for entry in edits['flops'])
    report(f'new flops: {len(edits["flops"])}, {flop_area:.3f} um2 before the scan swap')
    gates = collections.Counter((entry['clock_gate'], entry['clock']) for entry in edits['flops'])
    for (gate, clock), count in sorted(gates.items()):
        report(f'  {count} on {gate} ({clock})')
    removed = collections.Counter(base.inst(name).master for name in edits['remove'])
    removed_area = sum(models[master].area * count for master, count in removed.items())
    report(f'cells removed: {len(edits["remove"])}, {removed_area:.3f} um2')
    for master, count in sorted(removed.items()):
        report(f'  {master}: {count}')
    report(f'pins reconnected: {len(edits["connect"])} ({moved} by rectification)')
    report(f'new nets: {len(edits["nets"])}')
    report(f'signature matches refused by the decision diagrams: {patch.rejected}, '
           f'budget resets: {patch.exact.resets}')
    report(f'estimate for the plan: {len(edits["add"])} cells and {len(edits["flops"])} flops added, '
           f'{len(edits["remove"])} cells removed, {area + flop_area - removed_area:+.3f} um2 of cell area '
           f'before scan swap and repair')


if __name__ == '__main__':
    main()
