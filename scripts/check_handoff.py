#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys
import tomllib

MODE = 'func'                       # the timing views are written from the functional constraints
CORNERS = ('slow', 'typical', 'fast')

# Ports that need no budget. Unread inputs come from the sign-off configuration's allow list.
EXEMPT = {
    'core_clk': 'clock',
    'reg_clk': 'clock',
    'tck': 'clock',
    'core_rst_n': 'reset, asserted asynchronously and released through the core reset synchronizer',
    'reg_rst_n': 'reset, asserted asynchronously and released through the register clock synchronizer',
    'trst_n': 'TAP reset, asynchronous, released with tck held',
    'test_mode': 'test control, held at 0 outside scan test',
    'scan_en': 'scan enable, held at 0 in operation and timed on tck in capture',
}


class CannotRun(Exception):
    pass


class Checks:
    def __init__(self):
        self.misses = 0

    def miss(self, text):
        self.misses += 1
        print(f"MISS {text}")


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(read_text(path))
              if not token.startswith('/*') and token != '\\']
    tokens.append('}')
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                break
            index += 1
            continue
        name, after = token, tokens[index + 1] if index + 1 < len(tokens) else ''
        if after == ':':
            # A simple attribute holds one word or string, and its ';' may be left out.
            stack[-1].attrs.setdefault(name, []).append(unquote(tokens[index + 2]))
            index += 4 if tokens[index + 3] == ';' else 3
        elif after == '(':
            end = tokens.index(')', index + 2)
            args = [unquote(word) for word in tokens[index + 2:end] if word != ',']
            following = tokens[end + 1]
            if following == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                index = end + 2 if following == ';' else end + 1
        else:
            raise CannotRun(f"{path}: cannot read the Liberty near '{name} {after}'")
    if stack:
        raise CannotRun(f"{path}: the Liberty ends inside a group")
    libraries = root.find('library')
    if len(libraries) != 1:
        raise CannotRun(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    if library.attr('time_unit') != '1ps':
        raise CannotRun(f"{path}: time unit {library.attr('time_unit')}, expected 1ps")
    load_unit = library.attr('capacitive_load_unit')
    if not load_unit or [word.lower() for word in load_unit] != ['1', 'ff']:
        raise CannotRun(f"{path}: load unit {load_unit}, expected 1 fF")
    return library


def numbers(text):
    return [float(word) for word in text.replace(',', ' ').split()]


class Table:
    def __init__(self, group, templates, path):
        template = group.args[0] if group.args else 'scalar'
        self.variables = []
        indices = {}
        if template != 'scalar':
            if template not in templates:
                raise CannotRun(f"{path}: table template {template} is not defined")
            for number in (1, 2):
                variable = templates[template].attr(f'variable_{number}')
                if variable:
                    self.variables.append(variable)
                    index = templates[template].attr(f'index_{number}')
                    if index:
                        indices[number] = numbers(index[0])
        for number in (1, 2):
            if group.attr(f'index_{number}'):
                indices[number] = numbers(group.attr(f'index_{number}')[0])
        self.indices = [indices.get(number) for number in range(1, len(self.variables) + 1)]
        if None in self.indices:
            raise CannotRun(f"{path}: a {group.kind} table has no index")
        rows = group.attr('values')
        if rows is None:
            raise CannotRun(f"{path}: a {group.kind} table has no values")
        self.values = [numbers(row) for row in rows]

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise CannotRun(f"no value for the table variable {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(xs, ys, x):
    # Linear between the nearest two points, and extended beyond the ends as the timer does.
    if len(xs) == 1:
        return ys[0]
    segment = 0
    while segment < len(xs) - 2 and x > xs[segment + 1]:
        segment += 1
    x0, x1 = xs[segment], xs[segment + 1]
    y0, y1 = ys[segment], ys[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group, templates, path):
        self.related = group.attr('related_pin')
        self.kind = group.attr('timing_type', 'combinational')
        self.early = 'sdf_cond' in group.attrs
        self.tables = {table.kind: Table(table, templates, path) for table in group.groups
                       if table.kind in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')}


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(path)
        self.templates = {group.args[0]: group for group in library.find('lu_table_template')}
        cells = [cell for cell in library.find('cell') if cell.args == [cell_name]]
        if len(cells) != 1:
            raise CannotRun(f"{path}: no single cell {cell_name}")
        self.pins = {}
        bus_pins = [(pin, bus) for bus in cells[0].find('bus') for pin in bus.find('pin')]
        for pin, bus in [(pin, None) for pin in cells[0].find('pin')] + bus_pins:
            self.pins[pin.args[0]] = {
                'direction': pin.attr('direction') or (bus.attr('direction') if bus else None),
                'capacitance': float(pin.attr('capacitance', 0.0)),
                'arcs': [Arc(group, self.templates, path) for group in pin.find('timing')],
            }
        if not self.pins:
            raise CannotRun(f"{path}: cell {cell_name} has no pins")


class Driver:
    # Output transition of the specification's port driver, from the kit's Liberty, with no
    # transition at its own input as the timer assumes for a driving cell.
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        templates = {group.args[0]: group for group in library.find('lu_table_template')}
        cells = [cell for cell in library.find('cell') if cell.args == [cell_name]]
        if len(cells) != 1:
            raise CannotRun(f"{path}: no cell {cell_name}")
        timings = [group for pin in cells[0].find('pin') if pin.attr('direction') == 'output'
                   for group in pin.find('timing')]
        if len(timings) != 1:
            raise CannotRun(f"{path}: {cell_name} has {len(timings)} output arcs, expected one")
        self.transitions = {}
        for edge in ('rise', 'fall'):
            tables = timings[0].find(f'{edge}_transition')
            if len(tables) != 1:
                raise CannotRun(f"{path}: {cell_name} has no {edge}_transition table")
            self.transitions[edge] = Table(tables[0], templates, path)

    def transition(self, edge, load):
        return self.transitions[edge].at({'input_net_transition': 0.0, 'total_output_net_capacitance': load})


# CONFIGURATION
def load_config(path):
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    included = config.pop('include', None)
    if included:
        merged = load_config(included)
        merge(merged, config)
        return merged
    return config


def merge(base, extra):
    for key, value in extra.items():
        if key in base and isinstance(base[key], list) and isinstance(value, list):
            base[key] = base[key] + value
        elif key in base and isinstance(base[key], dict) and isinstance(value, dict):
            merge(base[key], value)
        else:
            base[key] = value


def in_mode(entry):
    return 'modes' not in entry or MODE in entry['modes']


# PORT BUDGETS
# Port budgets count from the mean arrival of the port's clock at the registers (L), and split
# the period between the outside, the inside and the setup uncertainty. The model's
# arcs count from the clock port and hold its own clock latency, so with the period T, the
# external budgets in and out (maximum at setup, minimum at hold) and the uncertainties u:
#   input, slow view:   L + in_max + setup + u_setup <= capture edge (T, or T/2 for a falling one)
#   input, fast view:   L + in_min >= hold + u_hold + capture edge (0, or -T/2 for a falling one)
#   output, slow view:  launch + clock_to_output + out_max + u_setup <= T + L
#   output, fast view:  launch + early clock_to_output + out_min >= L + u_hold
# where launch is 0 for a rising-edge arc and T/2 for a falling one (tdo). L is the mean arrival
# that the session writing the view measured, in the clock arrival file beside it. Every table is
# read at the transition of the specification's port driver into the pin (into the clock pin for
# the clock). An output's load is the specification's port load on top of the pin's own
# capacitance, where the model's load index begins. Setup is judged at the slow view
# and hold at the fast one, as sign-off judges them. uncertainty_ns lists hold, then setup.
# The constraints' timing derates and the common clock path credit are left out, as the budgets
# leave them out, so these slacks run higher than flat timing of the same ports with the view
# constraints.
def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) != 2:
            raise CannotRun(f"{path}:{number} cannot be read: {line.strip()}")
        arrivals[words[0]] = float(words[1])
    if not arrivals:
        raise CannotRun(f"{path} holds no clock arrival")
    return arrivals


def port_budgets(config, name, direction):
    key = 'input_ns' if direction == 'input' else 'output_ns'
    found = {tuple(entry[key]) for entry in config.get('timing', {}).get('port', [])
             if key in entry and in_mode(entry) and fnmatch.fnmatchcase(name, entry['name'])}
    if len(found) > 1:
        raise CannotRun(f"port {name} matches budgets {sorted(found)} in mode {MODE}")
    return [1000.0 * value for value in found.pop()] if found else None


def clock_settings(config):
    clocks = {}
    for entry in config.get('timing', {}).get('clock', []):
        if in_mode(entry):
            hold, setup = entry['uncertainty_ns']
            clocks[entry['name']] = {'period': 1000.0 * entry['period_ns'], 'setup': 1000.0 * setup,
                                     'hold': 1000.0 * hold}
    return clocks


def worst(arc, kinds, point, pick):
    values = [arc.tables[kind].at(point) for kind in kinds if kind in arc.tables]
    if not values:
        raise CannotRun(f"an arc of type {arc.kind} has no {' or '.join(kinds)} table")
    return pick(values)


def check_budgets(checks, models, arrivals, config, drivers, unread):
    clocks = clock_settings(config)
    load = next((entry['load_ff'] for entry in config['timing']['port'] if 'load_ff' in entry), None)
    driver_cell = next((entry['driver'] for entry in config['timing']['port'] if 'driver' in entry), None)
    if load is None or driver_cell is None:
        raise CannotRun("the configuration names no port driver and load")
    slow, fast = models['slow'], models['fast']
    judged = {}
    slacks = {}
    exempt = []

    def pin_transition(corner, pin, edge):
        return drivers[corner].transition(edge, models[corner].pins[pin]['capacitance'])

    def clock_point(corner, arc, extra):
        edge = 'fall' if 'falling' in arc.kind else 'rise'
        if arc.related not in models[corner].pins:
            raise CannotRun(f"an arc refers to {arc.related}, which is no pin of the model")
        point = {'related_pin_transition': pin_transition(corner, arc.related, edge),
                 'input_net_transition': pin_transition(corner, arc.related, edge)}
        point.update(extra)
        return point

    def clock(name):
        if name not in clocks:
            raise CannotRun(f"arc related to {name}, which is no clock of mode {MODE}")
        return clocks[name]

    def record(port, group, kind, slack):
        slacks[(port, kind)] = min(slack, slacks.get((port, kind), slack))
        entry = judged.setdefault((group, kind), [0, None, None])
        entry[0] += 1
        if entry[1] is None or slack < entry[1]:
            entry[1], entry[2] = slack, port
        if slack < 0:
            checks.miss(f"budget {kind} of {port}: {slack:+.1f} ps")

    for name in sorted(slow.pins):
        pin = slow.pins[name]
        direction = pin['direction']
        if direction not in ('input', 'output'):
            checks.miss(f"port {name} has direction {direction}")
            continue
        budget = port_budgets(config, name, direction)
        fast_pin = fast.pins.get(name)
        arcs = {'slow': [arc for arc in pin['arcs'] if arc.related != name],
                'fast': [arc for arc in fast_pin['arcs'] if arc.related != name] if fast_pin else []}
        if budget is None:
            if name in EXEMPT or name in unread:
                exempt.append(name)
            elif arcs['slow'] or arcs['fast']:
                checks.miss(f"port {name} has arcs but no budget in mode {MODE}")
            else:
                checks.miss(f"port {name} has no arc and no budget, and is not listed as exempt")
            continue
        if not arcs['slow'] and not arcs['fast']:
            if name in EXEMPT or name in unread:
                exempt.append(name)
            else:
                checks.miss(f"port {name} has a budget but no arc in the model")
            continue
        group = next(entry['name'] for entry in config['timing']['port']
                     if fnmatch.fnmatchcase(name, entry['name']) and in_mode(entry)
                     and ('input_ns' if direction == 'input' else 'output_ns') in entry)
        low, high = budget
        if direction == 'input':
            setups = [arc for arc in arcs['slow'] if arc.kind.startswith('setup_')]
            holds = [arc for arc in arcs['fast'] if arc.kind.startswith('hold_')]
            others = [arc.kind for arc in arcs['slow'] + arcs['fast'] if not arc.kind.startswith(('setup_', 'hold_'))]
            if others:
                checks.miss(f"port {name} has arcs of type {', '.join(sorted(set(others)))}, where a budget assumes a register")
            if not setups or not holds:
                checks.miss(f"port {name} lacks a {'setup' if not setups else 'hold'} arc")
            for arc in setups:
                period = clock(arc.related)['period']
                capture = period / 2 if 'falling' in arc.kind else period
                point = clock_point('slow', arc, {'constrained_pin_transition': None})
                values = []
                for kind, edge in (('rise_constraint', 'rise'), ('fall_constraint', 'fall')):
                    if kind in arc.tables:
                        point['constrained_pin_transition'] = pin_transition('slow', name, edge)
                        values.append(arc.tables[kind].at(point))
                setup = max(values)
                slack = capture - (arrivals['slow'][arc.related] + high + setup + clock(arc.related)['setup'])
                record(name, group, 'input setup', slack)
            for arc in holds:
                period = clock(arc.related)['period']
                capture = -period / 2 if 'falling' in arc.kind else 0.0
                point = clock_point('fast', arc, {'constrained_pin_transition': None})
                values = []
                for kind, edge in (('rise_constraint', 'rise'), ('fall_constraint', 'fall')):
                    if kind in arc.tables:
                        point['constrained_pin_transition'] = pin_transition('fast', name, edge)
                        values.append(arc.tables[kind].at(point))
                hold = max(values)
                slack = arrivals['fast'][arc.related] + low - (hold + clock(arc.related)['hold'] + capture)
                record(name, group, 'input hold', slack)
        else:
            launches = {corner: [arc for arc in arcs[corner] if arc.kind in ('rising_edge', 'falling_edge')]
                        for corner in ('slow', 'fast')}
            others = [arc.kind for arc in arcs['slow'] + arcs['fast'] if arc.kind not in ('rising_edge', 'falling_edge')]
            if others:
                checks.miss(f"port {name} has arcs of type {', '.join(sorted(set(others)))}, where a budget assumes a register")
            if not launches['slow'] or not launches['fast']:
                checks.miss(f"port {name} lacks a clock-to-output arc in the {'slow' if not launches['slow'] else 'fast'} view")
            late = [arc for arc in launches['slow'] if not arc.early] or launches['slow']
            early = [arc for arc in launches['fast'] if arc.early] or launches['fast']
            for arc in late:
                period = clock(arc.related)['period']
                launch = period / 2 if arc.kind == 'falling_edge' else 0.0
                delay = worst(arc, ('cell_rise', 'cell_fall'),
                              clock_point('slow', arc, {'total_output_net_capacitance': pin['capacitance'] + load}), max)
                slack = period + arrivals['slow'][arc.related] - (launch + delay + high + clock(arc.related)['setup'])
                record(name, group, 'output setup', slack)
            for arc in early:
                period = clock(arc.related)['period']
                launch = period / 2 if arc.kind == 'falling_edge' else 0.0
                delay = worst(arc, ('cell_rise', 'cell_fall'),
                              clock_point('fast', arc, {'total_output_net_capacitance': fast_pin['capacitance'] + load}), min)
                slack = launch + delay + low - (arrivals['fast'][arc.related] + clock(arc.related)['hold'])
                record(name, group, 'output hold', slack)

    print(f"port budgets, mode {MODE}, driver {driver_cell}, load {load} fF:")
    for (group, kind), (count, slack, port) in sorted(judged.items()):
        print(f"  {group:10s} {kind:13s} {count:4d} arcs, worst slack {slack:+8.1f} ps at {port}")
    reasons = {}
    for name in exempt:
        reason = EXEMPT.get(name) or unread.get(name)
        reasons.setdefault(reason, []).append(name)
    for reason, names in sorted(reasons.items()):
        print(f"  not judged: {', '.join(compress(names))} ({reason})")
    if not judged:
        checks.miss("no port budget was judged")
    return slacks


def compress(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    out = []
    for base, bits in buses.items():
        out.append(base if bits is None else f"{base}[{min(bits)}:{max(bits)}] ({len(bits)} bits)")
    return out


def check_corners(checks, models, load):
    # The three views must hold the same ports and arcs, and each output's clock-to-output must
    # fall from the slow to the typical to the fast view. A session with several corners loaded
    # gave every view the slow clock-to-output.
    reference = {name: sorted((arc.related or '', arc.kind, arc.early) for arc in pin['arcs'])
                 for name, pin in models['slow'].pins.items()}
    for corner in ('typical', 'fast'):
        other = {name: sorted((arc.related or '', arc.kind, arc.early) for arc in pin['arcs'])
                 for name, pin in models[corner].pins.items()}
        if set(other) != set(reference):
            checks.miss(f"the {corner} view has other ports than the slow one: "
                        f"{sorted(set(other) ^ set(reference))[:5]}")
            continue
        differing = [name for name in reference if reference[name] != other[name]]
        if differing:
            checks.miss(f"the {corner} view has other arcs than the slow one at {len(differing)} ports, "
                        f"first {differing[0]}")
    disordered = []
    compared = 0
    for name, pin in models['slow'].pins.items():
        if pin['direction'] != 'output':
            continue
        delays = []
        for corner in CORNERS:
            arcs = [arc for arc in models[corner].pins[name]['arcs']
                    if arc.kind in ('rising_edge', 'falling_edge') and not arc.early]
            if not arcs:
                break
            point = {'input_net_transition': 0.0,
                     'total_output_net_capacitance': models[corner].pins[name]['capacitance'] + load}
            delays.append(max(worst(arc, ('cell_rise', 'cell_fall'), point, max) for arc in arcs))
        if len(delays) == len(CORNERS):
            compared += 1
            if not delays[0] > delays[1] > delays[2]:
                disordered.append((name, delays))
    for name, delays in disordered[:10]:
        checks.miss(f"clock-to-output of {name} does not fall from slow to fast: "
                    f"{', '.join(f'{delay:.1f}' for delay in delays)} ps")
    if len(disordered) > 10:
        checks.miss(f"and {len(disordered) - 10} more outputs out of corner order")
    print(f"corners: {compared} outputs compared, {len(disordered)} out of order")
    if compared == 0:
        checks.miss("no output has a clock-to-output arc in every view")


# LEF AGAINST DEF
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    units = int(words[3])
                elif words[0] == 'DIEAREA':
                    points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                    if len(points) != 2:
                        raise CannotRun(f"{path}: the die area is no rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = box(x1, y1, x2, y2)
                elif words[0] in ('PINS', 'SPECIALNETS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                if section == 'PINS' and statement:
                    raise CannotRun(f"{path}: the last pin has no closing ';'")
                section = None
                continue
            if section == 'PINS':
                statement += words
                if statement[-1] == ';':
                    name, pin = read_def_pin(statement, path)
                    pins[name] = pin
                    statement = []
            else:
                layers.update(re.findall(r'\b(M\d+)\b', line))
    if units is None or die is None:
        raise CannotRun(f"{path}: no units or die area")
    if not pins:
        raise CannotRun(f"{path}: no pins")
    for pin in pins.values():
        layers.update(layer for layer, _ in pin['shapes'])
    return units, die, pins, layers


def read_def_pin(words, path):
    if words[0] != '-':
        raise CannotRun(f"{path}: cannot read the pin statement {' '.join(words[:6])}")
    name = words[1]
    pin = {'direction': None, 'shapes': set()}
    ports = []
    current = None
    index = 2
    while index < len(words) - 1:
        if words[index] != '+':
            raise CannotRun(f"{path}: pin {name}: cannot read '{words[index]}'")
        key = words[index + 1]
        if key in ('NET', 'USE'):
            index += 3
        elif key == 'SPECIAL':
            index += 2
        elif key == 'DIRECTION':
            pin['direction'] = words[index + 2]
            index += 3
        elif key == 'PORT':
            current = {'shapes': [], 'place': None}
            ports.append(current)
            index += 2
        elif key == 'LAYER':
            if current is None:
                current = {'shapes': [], 'place': None}
                ports.append(current)
            layer = words[index + 2]
            index += 3
            while words[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                index += 2
            if words[index] != '(' or words[index + 4] != '(':
                raise CannotRun(f"{path}: pin {name}: cannot read the shape on {layer}")
            x1, y1 = int(words[index + 1]), int(words[index + 2])
            x2, y2 = int(words[index + 5]), int(words[index + 6])
            current['shapes'].append((layer, (x1, y1, x2, y2)))
            index += 8
        elif key in ('PLACED', 'FIXED', 'COVER'):
            if current is None or words[index + 2] != '(':
                raise CannotRun(f"{path}: pin {name}: placement without shapes")
            current['place'] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise CannotRun(f"{path}: pin {name}: cannot read '+ {key}'")
    for port in ports:
        if port['place'] is None:
            raise CannotRun(f"{path}: pin {name} has a port without a placement")
        x, y, orientation = port['place']
        if orientation not in ORIENTATIONS:
            raise CannotRun(f"{path}: pin {name}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port['shapes']:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin['shapes'].add((layer, box(x + ax, y + ay, x + bx, y + by)))
    return name, pin


def read_lef(path, units):
    text = read_text(path)
    statements = [line.split() for line in text.splitlines()]
    macro = {'name': None, 'class': None, 'size': None, 'pins': {}, 'obstructions': []}
    pin = None
    block = None
    layer = None

    def dbu(word):
        return round(float(word) * units)

    for number, words in enumerate(statements, 1):
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key == 'DATABASE':
            if int(words[2]) != units:
                raise CannotRun(f"{path}: LEF database units {words[2]} against the DEF's {units}")
        elif key == 'MACRO':
            macro['name'] = words[1]
        elif key == 'CLASS' and pin is None and block is None:
            macro['class'] = words[1]
        elif key == 'SIZE':
            macro['size'] = (dbu(words[1]), dbu(words[3]))
        elif key == 'PIN':
            pin = {'direction': None, 'shapes': set()}
            macro['pins'][words[1]] = pin
        elif key == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif key == 'PORT':
            block = 'port'
        elif key == 'OBS':
            block = 'obs'
        elif key == 'LAYER' and block:
            layer = words[1]
        elif key == 'RECT' and block:
            rect = box(*[dbu(word) for word in words[1:5]])
            if block == 'port':
                pin['shapes'].add((layer, rect))
            else:
                macro['obstructions'].append((layer, rect))
        elif key == 'END':
            if block:
                block = None
                layer = None
            elif pin is not None and len(words) > 1:
                pin = None
        elif key in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'FOREIGN', 'ORIGIN', 'USE', 'SHAPE', 'SYMMETRY'):
            continue
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{' '.join(words)}'")
    if macro['name'] is None or macro['size'] is None:
        raise CannotRun(f"{path}: no macro or no size")
    return macro


def union_area(rects):
    # Sweep over x. Few rectangles lie on one layer of an abstract, so this is quick enough.
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, low, high = 0, None, None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def check_abstract(checks, lef_path, def_path, level):
    units, die, def_pins, def_layers = read_def(def_path)
    lef = read_lef(lef_path, units)
    if lef['name'] != level or lef['class'] != 'BLOCK':
        checks.miss(f"LEF macro {lef['name']} of class {lef['class']}, expected {level} of class BLOCK")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef['size'] != (width, height):
        checks.miss(f"LEF size {lef['size'][0] / units} by {lef['size'][1] / units} um, "
                    f"DEF die {width / units} by {height / units} um")

    # Pins: name, direction, layer and rectangle, with the DEF moved to the die's corner.
    moved = {name: {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                    for layer, (x1, y1, x2, y2) in pin['shapes']} for name, pin in def_pins.items()}
    for name in sorted(set(def_pins) - set(lef['pins'])):
        checks.miss(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef['pins']) - set(def_pins)):
        checks.miss(f"pin {name} of the LEF is not in the DEF")
    shapes = 0
    for name in sorted(set(def_pins) & set(lef['pins'])):
        lef_pin = lef['pins'][name]
        if lef_pin['direction'] != def_pins[name]['direction']:
            checks.miss(f"pin {name}: LEF direction {lef_pin['direction']}, DEF {def_pins[name]['direction']}")
        if lef_pin['shapes'] != moved[name]:
            extra = sorted(lef_pin['shapes'] - moved[name])[:2]
            lacking = sorted(moved[name] - lef_pin['shapes'])[:2]
            checks.miss(f"pin {name}: LEF shapes differ from the DEF, LEF only {extra}, DEF only {lacking}")
        shapes += len(moved[name])
    print(f"abstract: {len(lef['pins'])} LEF pins against {len(def_pins)} DEF pins, {shapes} shapes, "
          f"size {width / units} by {height / units} um")

    # Blockage: on every metal layer from M1 up to the highest that the DEF uses, the
    # obstructions and the pins together must cover the whole die, so the chip routes nothing
    # through the unit. Nothing may stand outside the die.
    top_metal = max(int(layer[1:]) for layer in def_layers)
    die_box = (0, 0, width, height)
    for number in range(1, top_metal + 1):
        layer = f"M{number}"
        rects = [rect for name, rect in lef['obstructions'] if name == layer]
        rects += [rect for pin in lef['pins'].values() for name, rect in pin['shapes'] if name == layer]
        outside = [rect for rect in rects if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        if outside:
            checks.miss(f"{layer}: {len(outside)} shapes stand outside the die, first {outside[0]}")
        if any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height for rect in rects):
            continue
        clipped = [(max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height))
                   for rect in rects]
        clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
        open_area = width * height - union_area(clipped)
        if open_area > 0:
            checks.miss(f"{layer}: {open_area / units / units:.3f} um2 of the die is neither blocked nor pin")
    print(f"blockage: M1 to M{top_metal} checked over the die {die_box}")


# MANIFEST
def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(checks, manifest_path, root, expected):
    listed = {}
    for number, line in enumerate(read_text(manifest_path).splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r'[0-9a-f]{64}', words[0]) or not words[1].isdigit():
            raise CannotRun(f"{manifest_path}:{number} cannot be read: {line.strip()}")
        listed[words[4]] = (words[0], int(words[1]), words[2], words[3])
    if not listed:
        raise CannotRun(f"{manifest_path} lists no files")
    for path, (digest, size, level, layout) in sorted(listed.items()):
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            checks.miss(f"manifest: {path} is missing")
        elif os.path.getsize(full) == 0:
            checks.miss(f"manifest: {path} is empty")
        elif os.path.getsize(full) != size:
            checks.miss(f"manifest: {path} has {os.path.getsize(full)} bytes, the manifest {size}")
        elif sha256(full) != digest:
            checks.miss(f"manifest: {path} checksum differs from the manifest")
        if path.split('/')[0] != level:
            checks.miss(f"manifest: {path} is listed under level {level}")
    for level in sorted({entry[2] for entry in listed.values()}):
        folder = os.path.join(root, level)
        present = {f"{level}/{name}" for name in os.listdir(folder)} if os.path.isdir(folder) else set()
        for path in sorted(present - set(listed)):
            checks.miss(f"manifest: {path} is in the hand-off but not listed")
    for path in expected:
        if path not in listed:
            checks.miss(f"manifest: the view {path} is not listed")
    total = sum(entry[1] for entry in listed.values())
    print(f"manifest: {len(listed)} files, {total / 1e6:.1f} MB, {len(expected)} expected views")


def expected_views(config_paths):
    views = []
    for level, config_path in config_paths.items():
        views += [f"{level}/{level}.{suffix}" for suffix in ('gds', 'lef', 'v')]
        views += [f"{level}/{level}_{corner}.{suffix}" for corner in CORNERS for suffix in ('lib', 'spef')]
        with open(config_path, 'rb') as handle:
            views += [f"{level}/{level}_{mode['name']}.sdc" for mode in tomllib.load(handle).get('mode', [])]
    return views


# VIEW CONSTRAINTS
def constraint_lines(path):
    lines = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            lines.append(line)
    return lines


def check_view_constraints(checks, view, functional, ports):
    # The view constraints restate the functional ones with the port constraints written in at
    # their source line, less every set_driving_cell.
    expected = []
    for line in constraint_lines(functional):
        if re.fullmatch(r'source \[file join \[file dirname \[info script\]\] ' + re.escape(os.path.basename(ports)) + r'\]', line):
            expected += [port_line for port_line in constraint_lines(ports) if not port_line.startswith('set_driving_cell')]
        else:
            expected.append(line)
    actual = constraint_lines(view)
    if any(line.startswith('set_driving_cell') for line in actual):
        checks.miss(f"{view} sets a driving cell")
    if actual != expected:
        first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b),
                     min(len(actual), len(expected)))
        checks.miss(f"{view} differs from {functional} and {ports} at command {first + 1}: "
                    f"'{actual[first] if first < len(actual) else 'end'}' against "
                    f"'{expected[first] if first < len(expected) else 'end'}'")
    print(f"view constraints: {len(actual)} commands compared with {functional} and {ports}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--handoff', required=True)
    parser.add_argument('--level', default='hpu')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--part-config', required=True)
    parser.add_argument('--driver-liberty', action='append', required=True, help='CORNER=FILE')
    parser.add_argument('--view-sdc', required=True)
    parser.add_argument('--func-sdc', required=True)
    parser.add_argument('--ports-sdc', required=True)
    parser.add_argument('--lef')
    parser.add_argument('--liberty', action='append', default=[], help='CORNER=FILE')
    parser.add_argument('--manifest')
    args = parser.parse_args()

    level = args.level
    folder = os.path.join(args.handoff, level)
    lef = args.lef or os.path.join(folder, f"{level}.lef")
    liberty = {corner: os.path.join(folder, f"{level}_{corner}.lib") for corner in CORNERS}
    liberty.update(dict(item.split('=', 1) for item in args.liberty))
    manifest = args.manifest or os.path.join(args.handoff, 'MANIFEST.txt')
    checks = Checks()
    try:
        print(f"hand-off check of {level}: LEF {lef}, DEF {args.def_path}")
        check_abstract(checks, lef, args.def_path, level)

        config = load_config(args.config)
        unread = {name: entry['reason'] for entry in config.get('allow', [])
                  if entry.get('what') == 'unread_input' for name in entry['names']}
        models = {corner: Model(path, level) for corner, path in liberty.items()}
        for corner, path in liberty.items():
            print(f"liberty {corner}: {path}, {len(models[corner].pins)} pins")
        arrivals = {corner: read_arrivals(os.path.join(folder, f"{level}_{corner}_clock_arrival.txt"))
                    for corner in ('slow', 'fast')}
        driver_cell = next((entry['driver'] for entry in config['timing']['port'] if 'driver' in entry), None)
        load = next((entry['load_ff'] for entry in config['timing']['port'] if 'load_ff' in entry), None)
        drivers = {}
        for item in args.driver_liberty:
            corner, path = item.split('=', 1)
            drivers[corner] = Driver(path, driver_cell)
        for corner in ('slow', 'fast'):
            if corner not in drivers:
                raise CannotRun(f"no driver Liberty for the {corner} corner")
        lef_signals = {name for name, pin in read_lef(lef, 1000)['pins'].items() if name not in ('VDD', 'VSS')}
        if lef_signals != set(models['slow'].pins):
            checks.miss(f"the slow view's ports differ from the LEF's signal pins: "
                        f"{sorted(lef_signals ^ set(models['slow'].pins))[:5]}")
        for corner in ('slow', 'fast'):
            print(f"clock arrival {corner}: "
                  + ', '.join(f"{clock} {time:.1f} ps" for clock, time in sorted(arrivals[corner].items())))
        check_budgets(checks, models, arrivals, config, drivers, unread)
        check_corners(checks, models, load)

        check_manifest(checks, manifest, args.handoff,
                       expected_views({level: args.config, 'hpu_part': args.part_config}))
        check_view_constraints(checks, args.view_sdc, args.func_sdc, args.ports_sdc)
    except (CannotRun, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL hand-off check of {level} cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
    if checks.misses:
        print(f"FAIL hand-off check of {level}: {checks.misses} misses")
        sys.exit(1)
    print(f"PASS hand-off check of {level}: abstract, port budgets, corners, manifest and view constraints")


if __name__ == '__main__':
    main()
