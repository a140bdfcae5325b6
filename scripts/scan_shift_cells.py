#!/usr/bin/env python3
"""usage: scan_shift_cells.py MODELS.v PINS.json LIBERTY...
"""

import gzip
import json
import re
import sys

GROUP = re.compile(r'^\s*([a-z_]+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {'direction', 'function', 'state_function', 'clocked_on', 'next_state', 'clear', 'preset',
        'enable', 'data_in'}


def read_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    stack = []
    with opener(path, 'rt') as library:
        for line in library:
            if '{' not in line and '}' not in line and ':' not in line:
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                parent = stack[-1] if stack else (None, None)
                target = None
                if kind == 'cell':
                    target = {'pins': {}, 'state': []}
                    cells[name] = target
                elif parent[0] == 'cell' and kind == 'pin':
                    target = {}
                    parent[1]['pins'][name] = target
                elif parent[0] == 'cell' and kind in ('ff', 'latch'):
                    target = {'kind': kind, 'vars': [v.strip() for v in name.split(',')]}
                    parent[1]['state'].append(target)
                elif parent[0] == 'cell' and kind == 'statetable':
                    parent[1]['statetable'] = name
                stack.append((kind, target))
                if line.rstrip().endswith('}'):
                    stack.pop()
                continue
            if '}' in line and stack:
                stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1][1] is not None and attribute.group(1) in KEPT:
                stack[-1][1][attribute.group(1)] = attribute.group(2).strip()
    return cells


def verilog(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


# Integrated clock gates are described by a statetable, which is not translated, so they
# get a latch model of their own.
def icg_model(name, pins):
    if set(pins) - {'IQ'} != {'GCLK', 'ENA', 'SE', 'CLK'}:
        raise SystemExit(f'{name}: clock gate with pins {sorted(pins)}')
    return [
        f'module {name} (GCLK, ENA, SE, CLK);',
        '  output GCLK;',
        '  input ENA, SE, CLK;',
        '  reg IQ;',
        '  always_latch',
        '    if (!CLK)',
        '      IQ = ENA | SE;',
        '  assign GCLK = CLK & IQ;',
        'endmodule',
    ]


def model(name, cell):
    pins = {pin: data for pin, data in cell['pins'].items() if data.get('direction') in ('input', 'output')}
    if 'statetable' in cell:
        return icg_model(name, cell['pins'])
    outputs = [pin for pin, data in pins.items() if data['direction'] == 'output']
    inputs = [pin for pin, data in pins.items() if data['direction'] == 'input']
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    if outputs:
        lines.append(f'  output {", ".join(outputs)};')
    if inputs:
        lines.append(f'  input {", ".join(inputs)};')

    for state in cell['state']:
        primary, complement = state['vars']
        lines.append(f'  reg {primary};')
        lines.append(f'  wire {complement} = ~{primary};')
        if state['kind'] == 'ff':
            lines.append(f'  wire clocked = {verilog(state["clocked_on"])};')
            events = ['posedge clocked']
            body = []
            if 'clear' in state:
                lines.append(f'  wire clear = {verilog(state["clear"])};')
                events.append('posedge clear')
                body.append(f'if (clear) {primary} <= 1\'b0;')
            if 'preset' in state:
                lines.append(f'  wire preset = {verilog(state["preset"])};')
                events.append('posedge preset')
                body.append(f'{"else " if body else ""}if (preset) {primary} <= 1\'b1;')
            assignment = f'{primary} <= {verilog(state["next_state"])};'
            body.append(f'else {assignment}' if body else assignment)
            lines.append(f'  always @({" or ".join(events)})')
            lines.extend(f'    {statement}' for statement in body)
        else:
            lines.append('  always_latch')
            lines.append(f'    if ({verilog(state["enable"])})')
            lines.append(f'      {primary} = {verilog(state["data_in"])};')

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            raise SystemExit(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog(function)};')
    lines.append('endmodule')
    return lines


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    models_path, pins_path, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = ['// generated by scripts/scan_shift_cells.py from the ASAP7 Liberty files', '`timescale 1ns/1ps']
    table = {}
    for library in libraries:
        for name, cell in sorted(read_cells(library).items()):
            if name in table:
                continue
            directions = {pin: data['direction'] for pin, data in cell['pins'].items()
                          if data.get('direction') in ('input', 'output')}
            if not any(direction == 'output' for direction in directions.values()):
                table[name] = {'pins': directions}
                continue
            entry = {'pins': directions, 'functions': {}}
            for pin, data in cell['pins'].items():
                if data.get('direction') == 'output':
                    entry['functions'][pin] = data.get('function', data.get('state_function', ''))
            if 'statetable' in cell:
                entry['kind'] = 'clock_gate'
            elif cell['state']:
                state = cell['state'][0]
                entry['kind'] = state['kind']
                entry['vars'] = state['vars']
                entry['next'] = state.get('next_state', state.get('data_in', ''))
                entry['clock'] = state.get('clocked_on', state.get('enable', ''))
            else:
                entry['kind'] = 'logic'
            table[name] = entry
            text.extend(model(name, cell))
    with open(models_path, 'w') as output:
        output.write('\n'.join(text) + '\n')
    with open(pins_path, 'w') as output:
        json.dump(table, output, indent=1, sort_keys=True)
    print(f'cells: {len(table)} models from {len(libraries)} Liberty files')


if __name__ == '__main__':
    main()
