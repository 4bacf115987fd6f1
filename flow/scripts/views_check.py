#!/usr/bin/env python3
"""Read-back of the slice's LEF against its DEF and of its Liberty against its netlist."""

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Largest difference in ps between the Liberty model and the extracted
# netlist. The model's setup and hold values carry the SDC's derates
# (flow/scripts/view_derate.tcl), since write_timing_model sets them aside
# and the top cannot add them back to a check inside the block; so inputs
# are compared with derates on both sides. Its clock-to-output tables are
# written without derates and the top derates them as cell delays, so
# outputs are compared with derates off on both sides. The model is written
# without any driving cell, and both sides of the read-back drive the data
# inputs with the SDC's cell, so what remains at an input is that driver's
# delay into the model's pin capacitance against its delay into the port's
# real net (6.2 ps at most on the routed slice of release run r5). A model
# written with the clock's driving cell was off by 15 ps at every output on
# that slice, and one written with the data inputs' drivers by 16.7 ps at
# spn_prb_valid, so 10 ps catches both. Without the derates in its checks
# the model was optimistic by up to 20.7 ps at FF and 39.8 ps at SS on the
# routed slice of release run r7 (view_derate's own report).
BOUND_PS = 10.0


class CheckError(Exception):
    pass


# LEF

def lef_macro(path, name):
    """Pins (direction, use, {(layer, rect)}), size and obstruction layers."""
    pins = {}
    size = None
    obstruction_layers = set()
    with open(path) as handle:
        lines = [line.split('#')[0].strip() for line in handle]
    inside = False
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(';', ' ;').split()
        if not words:
            continue
        if words[0] == 'MACRO':
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == name:
            inside = False
        elif words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin = words[1]
            section = 'pin'
            pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
        elif words[0] == 'OBS':
            section = 'obs'
        elif words[0] == 'END' and section == 'pin' and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == 'END' and section == 'obs' and len(words) == 1:
            section = None
        elif words[0] == 'DIRECTION' and section == 'pin':
            pins[pin]['direction'] = words[1]
        elif words[0] == 'USE' and section == 'pin':
            pins[pin]['use'] = words[1]
        elif words[0] == 'LAYER':
            layer = words[1]
            if section == 'obs':
                obstruction_layers.add(layer)
        elif words[0] == 'RECT' and section == 'pin':
            try:
                values = [round(float(value) * 1000) for value in words[1:5]]
            except ValueError:
                raise CheckError(f'{path}:{number}: unparsed RECT: {line}')
            pins[pin]['shapes'].add((layer, tuple(values)))
    if size is None:
        raise CheckError(f'{path}: no MACRO {name} with a SIZE')
    return pins, size, obstruction_layers


def def_pins(path):
    """Pins of the DEF in its own units, moved by the die's origin."""
    pins = {}
    units = None
    die = None
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', text)][:4]
            elif text.startswith('PINS'):
                in_pins = True
            elif text.startswith('END PINS'):
                break
            elif in_pins:
                for statement in re.split(r'(?:^|\s)(?=[-+] )', text):
                    current = def_statement(statement.strip(), pins, current, path)
    if units is None or die is None or not in_pins:
        raise CheckError(f'{path}: no UNITS, DIEAREA or PINS section')
    if units != 1000:
        raise CheckError(f'{path}: DEF units of {units} per um, the check expects 1000')
    for name, pin in pins.items():
        if pin['pending'] or not pin['shapes']:
            raise CheckError(f'{path}: pin {name} has a shape without a placement, or none')
        pin['shapes'] = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                         for layer, (x1, y1, x2, y2) in pin['shapes']}
    return pins, ((die[2] - die[0]) / units, (die[3] - die[1]) / units)


def def_statement(text, pins, current, path):
    words = text.replace(';', ' ').split()
    if not words:
        return current
    if words[0] == '-':
        pins[words[1]] = {'direction': None, 'use': 'SIGNAL', 'pending': [], 'shapes': set()}
        return words[1]
    if words[0] != '+' or current is None or len(words) < 2:
        raise CheckError(f'{path}: unparsed PINS line: {text}')
    key = words[1]
    pin = pins[current]
    if key == 'DIRECTION':
        pin['direction'] = words[2]
    elif key == 'USE':
        pin['use'] = words[2]
    elif key == 'LAYER':
        numbers = [int(value) for value in re.findall(r'-?\d+', ' '.join(words[3:]))]
        if len(numbers) != 4:
            raise CheckError(f'{path}: unparsed pin shape of {current}: {text}')
        pin['pending'].append((words[2], tuple(numbers)))
    elif key in ('FIXED', 'PLACED', 'COVER'):
        numbers = [int(value) for value in re.findall(r'-?\d+', ' '.join(words[2:]))]
        if len(numbers) != 2:
            raise CheckError(f'{path}: unparsed placement of {current}: {text}')
        for layer, rect in pin['pending']:
            pin['shapes'].add((layer, placed(rect, numbers, words[-1])))
        pin['pending'] = []
    elif key not in ('NET', 'SPECIAL', 'PORT'):
        raise CheckError(f'{path}: unparsed PINS keyword {key} at {current}')
    return current


def placed(rect, place, orient):
    x1, y1, x2, y2 = rect
    turn = {
        'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
        'E': lambda x, y: (y, -x), 'W': lambda x, y: (-y, x),
        'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
        'FE': lambda x, y: (y, x), 'FW': lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (xs[0] + place[0], ys[0] + place[1], xs[1] + place[0], ys[1] + place[1])


def check_lef(args):
    lef, size, obstruction_layers = lef_macro(args.lef, args.design)
    pins, die = def_pins(args.def_file)
    problems = []
    if abs(size[0] - die[0]) > 1e-6 or abs(size[1] - die[1]) > 1e-6:
        problems.append(f'LEF size {size} differs from the die {die}')
    if not obstruction_layers:
        problems.append('LEF has no obstructions')
    for name, pin in sorted(pins.items()):
        if name not in lef:
            problems.append(f'DEF pin {name} is missing from the LEF')
            continue
        if lef[name]['direction'] != pin['direction']:
            problems.append(f'{name}: direction {lef[name]["direction"]} in the LEF, {pin["direction"]} in the DEF')
        if lef[name]['shapes'] != pin['shapes']:
            only_def = sorted(pin['shapes'] - lef[name]['shapes'])[:3]
            only_lef = sorted(lef[name]['shapes'] - pin['shapes'])[:3]
            problems.append(f'{name}: shapes differ, DEF only {only_def}, LEF only {only_lef}')
    for name in sorted(set(lef) - set(pins)):
        problems.append(f'LEF pin {name} is not in the DEF')
    for name, use, layer in args.supply:
        shapes = lef.get(name, {}).get('shapes', set())
        if lef.get(name, {}).get('use') != use or not any(shape[0] == layer for shape in shapes):
            problems.append(f'supply pin {name} ({use} on {layer}) is missing from the LEF')
    supply_shapes = sum(len(lef[name]['shapes']) for name, _, _ in args.supply if name in lef)
    print(f'views lef: {len(pins)} DEF pins, {len(lef)} LEF pins, {supply_shapes} supply shapes, '
          f'obstructions on {len(obstruction_layers)} layers')
    return problems


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                break
            line = text.count('\n', 0, position) + 1
            raise CheckError(f'{path}:{line}: unparsed text')
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        token = match.group(2) or match.group(3) or match.group(5)
        if token is not None:
            tokens.append((token, text.count('\n', 0, match.start()) + 1))
    return tokens


def liberty_groups(path):
    """The whole file as nested groups: (name, args, attributes, children)."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f'{path}:{line}: {message}')

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index][0] != '}':
            name = tokens[index][0]
            index += 1
            if index >= len(tokens):
                fail('file ends inside a group')
            if tokens[index][0] == ':':
                # The model writer leaves the semicolon off some lines.
                index += 1
                if index >= len(tokens) or tokens[index][0] in ';{}()':
                    fail(f'attribute {name} has no value')
                attributes[name] = tokens[index][0].strip('"')
                index += 1
                if index < len(tokens) and tokens[index][0] == ';':
                    index += 1
            elif tokens[index][0] == '(':
                index += 1
                values = []
                while index < len(tokens) and tokens[index][0] != ')':
                    if tokens[index][0] != ',':
                        values.append(tokens[index][0].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == '{':
                    index += 1
                    child_attributes, grandchildren = group_body()
                    if index >= len(tokens) or tokens[index][0] != '}':
                        fail(f'group {name} is not closed')
                    index += 1
                    children.append((name, values, child_attributes, grandchildren))
                elif index < len(tokens) and tokens[index][0] == ';':
                    index += 1
                    attributes.setdefault(name, values)
                else:
                    fail(f'unparsed statement {name}')
            else:
                fail(f'unparsed statement {name}')
        return attributes, children

    if not tokens or tokens[0][0] != 'library':
        raise CheckError(f'{path}: no library group')
    index = 0
    attributes, children = group_body()
    if index != len(tokens):
        fail('text after the end of the library')
    if len(children) != 1:
        fail('expected exactly one library group')
    return children[0]


def liberty_cell_pins(path, design):
    """{pin: (direction, set of timing types, related pins)} of the cell."""
    _, _, _, library = liberty_groups(path)
    bus_types = {}
    for name, values, attributes, _ in library:
        if name == 'type':
            try:
                bus_types[values[0]] = (int(attributes['bit_from']), int(attributes['bit_to']))
            except (KeyError, ValueError):
                raise CheckError(f'{path}: unparsed bus type {values}')
    cells = [child for child in library if child[0] == 'cell' and child[1] and child[1][0] == design]
    if len(cells) != 1:
        raise CheckError(f'{path}: no cell {design}')
    pins = {}

    def add_pin(name, attributes, children, direction=None):
        timing = {(child[2].get('timing_type', 'combinational'), child[2].get('related_pin', ''))
                  for child in children if child[0] == 'timing'}
        pins[name] = (attributes.get('direction', direction), timing)

    for name, values, attributes, children in cells[0][3]:
        if name == 'pin':
            add_pin(values[0], attributes, children)
        elif name == 'bus':
            if attributes.get('bus_type') not in bus_types:
                raise CheckError(f'{path}: bus {values[0]} has no known bus_type')
            low, high = sorted(bus_types[attributes['bus_type']])
            for bit in range(low, high + 1):
                pins.setdefault(f'{values[0]}[{bit}]', (attributes.get('direction'), set()))
            for child in children:
                if child[0] == 'pin':
                    add_pin(child[1][0], child[2], child[3], attributes.get('direction'))
    return pins


def netlist_ports(path, design):
    """[(direction, range, name)] from the module header of a netlist."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf'\s*module\s+{re.escape(design)}\b', line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r'\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;', line)
            if match:
                ports.append(match.groups())
            elif re.match(r'\s*(wire|endmodule|\w+\s+\w+\s*\()', line):
                break
    if not ports:
        raise CheckError(f'{path}: no ports of module {design}')
    return ports


def port_bits(ports):
    bits = {}
    for direction, _, high, low, name in ports:
        if high is None:
            bits[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f'{name}[{bit}]'] = direction
    return bits


def write_wrapper(ports, design, path):
    names = [port[4] for port in ports]
    with open(path, 'w') as handle:
        handle.write(f'module {design}_model ({", ".join(names)});\n')
        for direction, width, _, _, name in ports:
            handle.write(f' {direction} {width or ""}{name};\n')
        connections = ', '.join(f'.{name}({name})' for name in names)
        handle.write(f' {design} u_slice ({connections});\nendmodule\n')


def run_timing(side, args, slacks, wrapper):
    environment = dict(os.environ, VIEWS_SIDE=side, VIEWS_FLOW_VARS=args.flow_vars,
                       VIEWS_NETLIST=args.netlist, VIEWS_SPEF=args.spef, VIEWS_SDC=args.sdc,
                       VIEWS_LIBERTY=args.liberty, VIEWS_WRAPPER=wrapper, VIEWS_SLACKS=slacks)
    log = os.path.join(args.work, f'{side}.log')
    threads = max(1, args.threads // 2)
    command = ['sta', '-no_init', '-no_splash', '-threads', str(threads), '-exit',
               os.path.join(os.path.dirname(os.path.abspath(__file__)), 'views_timing.tcl')]
    if os.path.exists(slacks):
        os.remove(slacks)
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'{side} timing timed out after {args.timeout} s, see {log}')
    if status != 0 or not os.path.exists(slacks):
        raise CheckError(f'{side} timing failed with status {status}, see {log}')
    rows = {}
    with open(slacks) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[row['port']] = row
    return rows


def slack_value(text, where):
    if text == 'INF':
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f'unparsed slack {text!r} at {where}')


def compare(netlist, model, column, direction, problems, bounded):
    """Worst (difference, port) of model minus netlist slack in one column."""
    worst = None
    for port, row in sorted(netlist.items()):
        if row['direction'] != direction:
            continue
        ours = slack_value(row[column], f'{port} {column} of the netlist')
        theirs = slack_value(model[port][column], f'{port} {column} of the model')
        if (ours is None) != (theirs is None):
            timed = 'the netlist' if theirs is None else 'the model'
            problems.append(f'{port}: {column} is timed only in {timed}')
            continue
        if ours is None:
            continue
        difference = theirs - ours
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, port)
        if bounded and abs(difference) > BOUND_PS:
            problems.append(f'{port}: {column} differs by {difference:.1f} ps')
    return worst


def check_liberty(args):
    os.makedirs(args.work, exist_ok=True)
    problems = []
    ports = netlist_ports(args.netlist, args.design)
    bits = port_bits(ports)
    pins = liberty_cell_pins(args.liberty, args.design)
    for name, direction in sorted(bits.items()):
        if name not in pins:
            problems.append(f'port {name} is missing from the Liberty')
        elif pins[name][0] != direction:
            problems.append(f'port {name} is {pins[name][0]} in the Liberty, {direction} in the netlist')
    supply = sorted(set(pins) - set(bits))
    if any(name not in ('VDD', 'VSS') for name in supply):
        problems.append(f'Liberty pins that the netlist lacks: {supply}')
    if problems:
        return problems

    wrapper = os.path.join(args.work, 'model_wrapper.v')
    write_wrapper(ports, args.design, wrapper)
    with ThreadPoolExecutor(2) as pool:
        netlist_run = pool.submit(run_timing, 'netlist', args, os.path.join(args.work, 'netlist.tsv'), wrapper)
        model_run = pool.submit(run_timing, 'model', args, os.path.join(args.work, 'model.tsv'), wrapper)
        netlist = netlist_run.result()
        model = model_run.result()
    missing = sorted((set(netlist) ^ set(model)) | (set(bits) - set(netlist) - {'clk'}))
    if missing:
        raise CheckError(f'the two timing sessions report different ports: {missing[:5]}')

    # Inputs are bounded with derates, outputs without (see BOUND_PS). The
    # other figures are for the record: the model's single clock-to-output
    # table stands for the shortest path as well.
    lines = []
    for label, column, direction, bounded in (
            ('input setup with derates', 'setup', 'input', True),
            ('input hold with derates', 'hold', 'input', True),
            ('output clock-to-output, latest', 'setup_underated', 'output', True),
            ('output clock-to-output, earliest', 'hold_underated', 'output', False),
            ('input setup without derates', 'setup_underated', 'input', False),
            ('input hold without derates', 'hold_underated', 'input', False),
            ('output latest with derates', 'setup', 'output', False)):
        worst = compare(netlist, model, column, direction, problems, bounded)
        if worst is None:
            problems.append(f'no timed {direction} for {label}')
            continue
        note = f'bound {BOUND_PS:.0f} ps' if bounded else 'for the record'
        lines.append(f'views liberty: {label}: worst difference {worst[0]:+.1f} ps at {worst[1]} ({note})')
    timed = [port for port, row in netlist.items() if row['setup'] != 'INF' or row['hold'] != 'INF']
    print('\n'.join(lines))
    print(f'views liberty: {len(timed)} of {len(netlist)} ports timed, model minus netlist slack, '
          f'positive where the model is optimistic')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='lamar_sf_slice')
    commands = parser.add_subparsers(dest='command', required=True)
    lef = commands.add_parser('lef')
    lef.add_argument('lef')
    lef.add_argument('def_file')
    lef.add_argument('--supply', nargs=3, action='append', metavar=('PIN', 'USE', 'LAYER'),
                     default=[])
    liberty = commands.add_parser('liberty')
    liberty.add_argument('liberty')
    liberty.add_argument('--netlist', required=True)
    liberty.add_argument('--spef', required=True)
    liberty.add_argument('--sdc', required=True)
    liberty.add_argument('--flow-vars', required=True)
    liberty.add_argument('--work', required=True)
    liberty.add_argument('--threads', type=int, default=4, help='for both sessions together')
    liberty.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    try:
        problems = check_lef(args) if args.command == 'lef' else check_liberty(args)
    except (CheckError, OSError) as error:
        problems = [str(error)]
    for problem in problems[:20]:
        print(f'views {args.command}: {problem}')
    if len(problems) > 20:
        print(f'views {args.command}: and {len(problems) - 20} more')
    print(f'views {args.command}: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
