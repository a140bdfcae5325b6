#!/usr/bin/env python3
"""usage: scan_shift_chains.py trace PINS.json TOP EXPECTED.json NETLIST...
       scan_shift_chains.py check EXPECTED.json SHIFT.log
"""

import itertools
import json
import re
import sys

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
TEST_PORTS = ('test_mode', 'scan_en')
MINIMUM_MATCH = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(' ', text)):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ('id', escaped)
        elif name is not None:
            yield ('id', name)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('num', number)
        else:
            yield ('sym', other)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ('eof', '')

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise SystemExit(f'netlist: expected {value!r}, found {item[1]!r} at token {self.position}')
        self.position += 1
        return item

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = int(self.take()[1])
        self.take(':')
        lsb = int(self.take()[1])
        self.take(']')
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == ')':
            return []
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == '}':
                    return bits
        self.take()
        if kind == 'const':
            width, digits = value.split("'")
            digits = digits.lstrip('sS')
            radix = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[digits[0].lower()]
            number = int(digits[1:].replace('_', ''), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take()[1])
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
            self.take(']')
            return [f'{value}[{high}]']
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f'{value}[{bit}]' for bit in range(msb, lsb + step, step)]
        return [value]

    def modules(self):
        modules = {}
        while self.peek()[0] != 'eof':
            if self.take()[1] != 'module':
                continue
            module = Module(self.take()[1])
            modules[module.name] = module
            while self.take()[1] != ';':
                pass
            while True:
                kind, word = self.take()
                if word == 'endmodule':
                    break
                if word in ('input', 'output', 'inout', 'wire'):
                    width = self.range()
                    while True:
                        name = self.take()[1]
                        if width:
                            module.ranges[name] = width
                        if word != 'wire':
                            module.ports[name] = word
                        if self.take()[1] == ';':
                            break
                elif word == 'assign':
                    left = self.expression(module)
                    self.take('=')
                    right = self.expression(module)
                    self.take(';')
                    module.assigns.append((left, right))
                elif kind == 'id':
                    instance = self.take()[1]
                    self.take('(')
                    connections = {}
                    while self.peek()[1] == '.':
                        self.take('.')
                        pin = self.take()[1]
                        self.take('(')
                        connections[pin] = self.expression(module)
                        self.take(')')
                        if self.peek()[1] == ',':
                            self.take(',')
                    self.take(')')
                    self.take(';')
                    module.instances.append((word, instance, connections))
        return modules


def compile_function(text):
    expression = text.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ').replace('+', ' or ')
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)) - {'not', 'and', 'or'})
    code = compile(expression.strip(), text, 'eval')
    return names, code


class Design:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.functions = {}
        self.views = {}
        self.port_traces = {}

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = compile_function(text)
        return self.functions[text]

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.driver = {}
        self.constants = {}
        self.roots = {}
        self.by_name = {}
        for bit_name, direction in self.port_bits():
            if direction == 'input':
                self.driver[bit_name] = ('port', bit_name)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ('alias', source)
        for instance in module.instances:
            master, name, connections = instance
            self.by_name[name] = instance
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    if self.direction(master, pin) == 'output':
                        self.driver[bit] = ('cell', name, pin, len(bits) - 1 - position)

    def port_bits(self):
        for name, direction in self.module.ports.items():
            if name in self.module.ranges:
                msb, lsb = self.module.ranges[name]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    yield f'{name}[{bit}]', direction
            else:
                yield name, direction

    def direction(self, master, pin):
        if master in self.design.cells:
            return self.design.cells[master]['pins'].get(pin)
        if master in self.design.modules:
            return self.design.modules[master].ports.get(pin)
        return None

    def pin_bit(self, instance, pin, index=0):
        master, name, connections = instance
        bits = connections.get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - index]

    def port_name(self, bit):
        return bit.split('[')[0]

    # value of a net in test mode: 0, 1 or None
    def constant(self, bit):
        if bit in self.constants:
            return self.constants[bit]
        self.constants[bit] = None
        value = None
        if bit in ("1'b0", "1'b1"):
            value = int(bit[-1])
        else:
            source = self.driver.get(bit)
            if source is None:
                value = None
            elif source[0] == 'port':
                value = 1 if self.port_name(bit) in TEST_PORTS else None
            elif source[0] == 'alias':
                value = self.constant(source[1])
            else:
                instance = self.by_name[source[1]]
                cell = self.design.cells.get(instance[0])
                if cell and cell.get('kind') == 'logic':
                    names, code = self.design.function(cell['functions'][source[2]])
                    known = {pin: self.constant(self.pin_bit(instance, pin)) for pin in names}
                    value = self.settle(code, known)
        self.constants[bit] = value
        return value

    def settle(self, code, known):
        free = [pin for pin, value in known.items() if value is None]
        results = set()
        for values in itertools.product((False, True), repeat=len(free)):
            scope = {pin: bool(value) for pin, value in known.items() if value is not None}
            scope.update(zip(free, values))
            results.add(bool(eval(code, {}, scope)))
            if len(results) > 1:
                return None
        return int(results.pop())

    # the single input that reaches the output in test mode, and whether it inverts
    def stage(self, instance, output):
        master, name, connections = instance
        cell = self.design.cells[master]
        kind = cell.get('kind')
        if kind == 'clock_gate':
            return None, f'clock gate {name} ({master}) on the chain'
        output_names, output_code = self.design.function(cell['functions'][output])
        if kind == 'logic':
            names, code = output_names, output_code
            def value(scope):
                return eval(code, {}, scope)
        else:
            names, code = self.design.function(cell['next'])
            primary, complement = cell['vars']
            def value(scope):
                state = bool(eval(code, {}, scope))
                return eval(output_code, {}, {primary: state, complement: not state})
            clock_names = self.design.function(cell['clock'])[0]
            names = [pin for pin in names if pin not in clock_names]
        known = {pin: self.constant(self.pin_bit(instance, pin)) for pin in names}
        free = [pin for pin, constant in known.items() if constant is None]
        for candidate in free:
            others = [pin for pin in free if pin != candidate]
            relations = set()
            for values in itertools.product((False, True), repeat=len(others)):
                scope = {pin: bool(constant) for pin, constant in known.items() if constant is not None}
                scope.update(zip(others, values))
                scope[candidate] = False
                low = bool(value(scope))
                scope[candidate] = True
                high = bool(value(scope))
                relations.add((low, high))
            if relations == {(False, True)}:
                return (candidate, False), None
            if relations == {(True, False)}:
                return (candidate, True), None
        return None, f'{name} ({master}) passes no single input in test mode'

    # Walk back from an output port bit, with test_mode and scan_en at 1, through the one
    # input of each cell that still reaches its output, to an input port bit.
    def trace_port(self, bit):
        key = (self.module.name, bit)
        if key in self.design.port_traces:
            return self.design.port_traces[key]
        result = {'start': None, 'flops': [], 'inverting': False, 'latches': 0, 'error': None,
                  'through': None, 'clocks': set()}
        net = bit
        visited = set()
        while True:
            if net in visited:
                result['error'] = f'loop at net {net}'
                break
            visited.add(net)
            source = self.driver.get(net)
            if source is None:
                result['error'] = f'net {net} has no driver'
                break
            if source[0] == 'port':
                result['start'] = net
                break
            if source[0] == 'alias':
                net = source[1]
                continue
            instance = self.by_name[source[1]]
            master = instance[0]
            if master in self.design.modules:
                inner_module = self.design.modules[master]
                port = f'{source[2]}[{source[3]}]' if source[2] in inner_module.ranges else source[2]
                inner = self.design.view(master).trace_port(port)
                result['flops'].extend(f'{instance[1]}/{flop}' for flop in reversed(inner['flops']))
                result['inverting'] ^= inner['inverting']
                result['latches'] += inner['latches']
                result['through'] = f'{instance[1]} chain {source[3]}'
                for root in inner['clocks']:
                    pin, _, index = root.partition('[')
                    if inner_module.ports.get(pin) == 'input':
                        root = self.clock_root(self.pin_bit(instance, pin, int(index[:-1]) if index else 0))
                    else:
                        root = f'{instance[1]}/{root}'
                    result['clocks'].add(root)
                if inner['error']:
                    result['error'] = f'{instance[1]}: {inner["error"]}'
                    break
                pin, _, index = inner['start'].partition('[')
                net = self.pin_bit(instance, pin, int(index[:-1]) if index else 0)
                if net is None:
                    result['error'] = f'{instance[1]}/{pin} is not connected'
                    break
                continue
            if master not in self.design.cells:
                result['error'] = f'{instance[1]} ({master}) has no cell model'
                break
            found, error = self.stage(instance, source[2])
            if error:
                result['error'] = error
                break
            pin, inverting = found
            kind = self.design.cells[master].get('kind')
            if kind == 'ff':
                if pin != 'SI':
                    result['error'] = f'{instance[1]} ({master}) shifts from {pin}, not SI'
                    break
                result['flops'].append(instance[1])
                result['clocks'].add(self.clock_root(self.pin_bit(instance, 'CLK')))
            elif kind == 'latch':
                result['latches'] += 1
            result['inverting'] ^= inverting
            net = self.pin_bit(instance, pin)
        result['flops'].reverse()
        self.design.port_traces[key] = result
        return result

    # scan flops, other flops, latches and clock gates, counted through the hierarchy
    def census(self, prefix=''):
        counts = {'scan_flops': [], 'other_flops': [], 'latches': [], 'clock_gates': [], 'gates_not_open': []}
        for instance in self.module.instances:
            master, name, connections = instance
            if master in self.design.modules:
                inner = self.design.view(master).census(f'{prefix}{name}/')
                for key in counts:
                    counts[key].extend(inner[key])
                for port in TEST_PORTS:
                    bit = self.pin_bit(instance, port)
                    if bit is not None and self.constant(bit) != 1:
                        counts['gates_not_open'].append(f'{prefix}{name}/{port} is not held at 1')
                continue
            cell = self.design.cells.get(master, {})
            kind = cell.get('kind')
            if kind == 'ff':
                counts['scan_flops' if 'SI' in cell['pins'] else 'other_flops'].append(prefix + name)
            elif kind == 'latch':
                counts['latches'].append(prefix + name)
            elif kind == 'clock_gate':
                counts['clock_gates'].append(prefix + name)
                if self.constant(self.pin_bit(instance, 'SE')) != 1:
                    counts['gates_not_open'].append(f'{prefix}{name} has SE not held at 1')
        return counts

    # the port that a clock pin comes from, through buffers and clock gates
    def clock_root(self, net):
        walked = []
        root = None
        while root is None:
            if net in self.roots:
                root = self.roots[net]
                break
            walked.append(net)
            source = self.driver.get(net)
            if source is None:
                root = f'undriven {net}'
            elif source[0] == 'port':
                root = net
            elif source[0] == 'alias':
                net = source[1]
            else:
                instance = self.by_name[source[1]]
                cell = self.design.cells.get(instance[0], {})
                if cell.get('kind') == 'clock_gate':
                    net = self.pin_bit(instance, 'CLK')
                    continue
                found = None
                if cell.get('kind') == 'logic':
                    found, error = self.stage(instance, source[2])
                if found is None:
                    root = instance[1]
                else:
                    net = self.pin_bit(instance, found[0])
        for step in walked:
            self.roots[step] = root
        return root


def trace(arguments):
    pins_path, top, expected_path = arguments[:3]
    cells = json.load(open(pins_path))
    modules = {}
    for path in arguments[3:]:
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())
    if top not in modules:
        raise SystemExit(f'trace: module {top} is not in {", ".join(arguments[3:])}')
    design = Design(cells, modules)
    view = design.view(top)

    outputs = sorted((int(bit[9:-1]), bit) for bit, direction in view.port_bits()
                     if direction == 'output' and bit.startswith('scan_out['))
    chains = []
    chained = set()
    for index, bit in outputs:
        result = view.trace_port(bit)
        error = result['error']
        if error is None and result['start'] != f'scan_in[{index}]':
            error = f'starts at {result["start"]}, not scan_in[{index}]'
        chained.update(result['flops'])
        chains.append({
            'index': index,
            'name': result['through'] or f'{top} chain {index}',
            'clocks': sorted(result['clocks']),
            'length': len(result['flops']),
            'inverting': result['inverting'],
            'latches': result['latches'],
            'first': result['flops'][0] if result['flops'] else None,
            'last': result['flops'][-1] if result['flops'] else None,
            'error': error,
        })

    counts = view.census()
    unchained = [flop for flop in counts['scan_flops'] if flop not in chained]
    summary = {
        'top': top,
        'scan_flops': len(counts['scan_flops']),
        'other_flops': counts['other_flops'],
        'latches': counts['latches'],
        'clock_gates': len(counts['clock_gates']),
        'gates_not_open': counts['gates_not_open'],
        'unchained': unchained,
        'chains': chains,
    }
    with open(expected_path, 'w') as output:
        json.dump(summary, output, indent=1)

    print(f'trace: {top}, {len(chains)} chains, {summary["scan_flops"]} scan flops, '
          f'{len(unchained)} on no chain, {len(counts["other_flops"])} other flops, '
          f'{len(counts["latches"])} latches, {summary["clock_gates"]} clock gates')
    for chain in chains:
        state = chain['error'] or (f'{chain["length"]} flops, {"inverting" if chain["inverting"] else "non-inverting"}'
                                   f', {chain["first"]} to {chain["last"]}')
        print(f'trace: chain {chain["index"]} ({chain["name"]}, {" ".join(chain["clocks"]) or "no clock"}): {state}')


def check(arguments):
    expected_path, log_path = arguments[:2]
    expected = json.load(open(expected_path))
    chains = expected['chains']
    samples = []
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 4 and fields[0] == 'shift':
                samples.append((fields[2], fields[3]))
    problems = []
    if not samples:
        problems.append('the simulation log has no shift cycles')
    elif len(samples[0][0]) != len(chains):
        problems.append(f'the netlist has {len(chains)} scan outputs and the testbench drives {len(samples[0][0])}')
    if not chains:
        problems.append('the netlist has no scan_out port')
    if expected['unchained']:
        problems.append(f'{len(expected["unchained"])} scan flops on no chain, first {expected["unchained"][0]}')
    for entry in expected['gates_not_open']:
        problems.append(entry)

    cycles = len(samples)
    failed = 0
    print(f'{"chain":>5}  {"name":<20} {"clock":<10} {"expected":>8} {"measured":>8} {"polarity":<9} result')
    for chain in chains:
        index = chain['index']
        width = len(samples[0][0]) if samples else 0
        inputs = ''.join(sample[0][-1 - index] for sample in samples) if index < width else ''
        outputs = ''.join(sample[1][-1 - index] for sample in samples) if index < width else ''
        length = chain['length']
        reasons = [chain['error'] or (None if index < width else 'not in the simulation log')]
        if chain['error'] is None and cycles < length + MINIMUM_MATCH:
            reasons.append(f'{cycles} cycles are too few to flush {length} flops')
        unknown = [cycle for cycle in range(length, len(outputs)) if outputs[cycle] not in '01']
        if unknown:
            reasons.append(f'scan_out[{index}] unknown at cycle {unknown[0]} after the flush')
        measured, inverted = measure(inputs, outputs)
        if measured is None:
            reasons.append('scan_out shows no delayed copy of scan_in')
        elif chain['error'] is None and measured != length:
            reasons.append(f'delay {measured} differs from {length} flops')
        elif chain['error'] is None and inverted != chain['inverting']:
            reasons.append('polarity differs from the netlist')
        reasons = [reason for reason in reasons if reason]
        reason = '; '.join(reasons) or None
        failed += reason is not None
        expected_length = '-' if chain['error'] else length
        measured_length = '-' if measured is None else measured
        polarity = '-' if measured is None else ('inverted' if inverted else 'true')
        clock = ' '.join(chain['clocks']) or '-'
        result = 'PASS' if reason is None else f'FAIL ({reason})'
        print(f'{index:>5}  {chain["name"]:<20} {clock:<10} {expected_length:>8} {measured_length:>8} '
              f'{polarity:<9} {result}')
    for problem in problems:
        print(f'FAIL: {problem}')
    print(f'scan_shift: {cycles} cycles, {len(chains)} chains, {len(problems)} other failures')
    print(f'scan_shift: {len(chains) - failed} passed, {failed + len(problems)} failed')
    return 1 if failed or problems else 0


# the smallest delay at which the output repeats the input, and its polarity
def measure(inputs, outputs):
    cycles = len(inputs)
    if cycles < MINIMUM_MATCH or any(bit not in '01' for bit in inputs):
        return None, None
    known = [bit in '01' for bit in outputs]
    stimulus = int(inputs[::-1], 2)
    response = int(''.join(bit if bit in '01' else '0' for bit in outputs)[::-1], 2)
    for delay in range(0, cycles - MINIMUM_MATCH + 1):
        if not all(known[delay:]):
            continue
        window = (1 << (cycles - delay)) - 1
        shifted = (response >> delay) & window
        source = stimulus & window
        if shifted == source:
            return delay, False
        if shifted == source ^ window:
            return delay, True
    return None, None


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ('trace', 'check'):
        raise SystemExit(__doc__)
    if sys.argv[1] == 'trace':
        trace(sys.argv[2:])
    else:
        sys.exit(check(sys.argv[2:]))


if __name__ == '__main__':
    main()
