#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist.

Both netlists are simulated from the same random register states and input
values, and a register whose next state differs between them is a changed
register. Its fan-in cone is copied from the new netlist, gate by gate, until
it reaches a net whose values the start database already carries, which is
then used as it is. The gates that the changed registers no longer need are
swept. The result is a list of edits for eco/apply_patch.tcl, which checks
nothing itself: the edited netlist is simulated again with another seed here,
and sign-off proves it against the new netlist. With --table, an edit table
written by hand (a metal-only change) gets that last simulation alone.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
BLOCK = 1024

# Share of ones in each block of 1024 patterns. Wide decodes (a register
# index, a zero count) are true in few uniform patterns, so most blocks lean
# one way.
BIASES = [(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1),
          (5, 0), (5, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (6, 0)]

# A net whose values are one way in fewer patterns than this is too close to
# a constant to stand for another net.
RARE = 8


# Liberty

def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text))
        for index, cell in enumerate(starts):
            name = cell.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 4000]
                found = re.match(r'[^{}]*?(?<![\w])function\s*:\s*"([^"]+)"', tail, re.S)
                if found and re.search(r'direction\s*:\s*output', tail[:found.end()]):
                    pins[pin.group(1)] = found.group(1)
            if pins:
                functions[name] = pins
    return functions


def compile_function(text):
    """Liberty function to Python over WIDTH-bit integers, with its inputs."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^&|()\']|\d', text)
    position = 0
    inputs = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(MASK ^ {primary()})'
        if token == '(':
            inner = expression()
            take()
            result = inner
        elif token in ('0', '1'):
            result = 'MASK' if token == '1' else '0'
        else:
            if token not in inputs:
                inputs.append(token)
            result = f'v[{inputs.index(token)}]'
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    def xor_term():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def and_term():
        result = xor_term()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {xor_term()})'
        return result

    def expression():
        result = and_term()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {and_term()})'
        return result

    code = expression()
    return inputs, eval(f'lambda v: {code}', {'MASK': MASK}), code


def verilog_expression(code, names):
    text = re.sub(r'v\[(\d+)\]', lambda found: names[int(found.group(1))], code)
    text = re.sub(r'(?<![\w\'])0(?![\w])', "1'b0", text.replace('MASK ^ ', '~').replace('MASK', "1'b1"))
    return text


# Netlists

class Netlist:
    def __init__(self, path, spares=()):
        self.spares = spares
        self.insts = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'I':
                    name, master, x, y, status, kind = fields[1:]
                    self.insts[name] = (master, int(x), int(y), status, kind)
                    self.pins[name] = {}
                elif fields[0] == 'P':
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst][pin] = (direction, net)
                    if net:
                        if direction == 'OUTPUT':
                            self.driver[net] = (inst, pin)
                        else:
                            self.loads.setdefault(net, []).append((inst, pin))
                elif fields[0] == 'B':
                    port, direction, net = fields[1:]
                    self.ports[port] = (direction, net)
                    if direction == 'INPUT':
                        self.driver[net] = ('', port)
                    else:
                        self.loads.setdefault(net, []).append(('', port))

    def registers(self):
        return [name for name, entry in self.insts.items() if is_register(entry[0])
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.spares)]


def is_register(master):
    return master.startswith(('SDFH', 'DFFHQN'))


def random_word(key, seed):
    digest = hashlib.sha256(f'{seed}:{key}'.encode()).digest()
    state = int.from_bytes(digest, 'big')
    word = 0
    for index, (depth, ones) in enumerate(BIASES):
        state = int.from_bytes(hashlib.sha256(state.to_bytes(32, 'big') + bytes([index])).digest(), 'big')
        parts = []
        for part in range(depth):
            chunk = b''.join(hashlib.sha256(state.to_bytes(32, 'big') + bytes([index, part, block])).digest()
                             for block in range(BLOCK // 256))
            parts.append(int.from_bytes(chunk, 'big'))
        value = parts[0]
        for other in parts[1:]:
            value = (value | other) if ones else (value & other)
        word |= value << (index * BLOCK)
    return word & MASK


class Simulator:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def variable(self, key):
        return random_word(key, self.seed)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.variable('undriven:' + current)
                stack.pop()
                continue
            inst, pin = source
            if not inst:
                self.values[current] = self.variable('port:' + pin)
                stack.pop()
                continue
            master = self.netlist.insts[inst][0]
            if is_register(master):
                self.values[current] = MASK ^ self.variable('reg:' + inst)
                stack.pop()
                continue
            if master.startswith('TIELO'):
                self.values[current] = 0
                stack.pop()
                continue
            if master.startswith('TIEHI'):
                self.values[current] = MASK
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                self.values[current] = self.variable(f'out:{inst}/{pin}')
                stack.pop()
                continue
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(function)
            inputs, evaluate, _ = self.compiled[(master, pin)]
            nets = [self.netlist.pins[inst][name][1] for name in inputs]
            missing = [other for other in nets if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate([self.values[other] for other in nets])
            stack.pop()
        return self.values[net]


class Prover:
    """Proves nets of the two netlists equal with Yosys's SAT solver."""

    def __init__(self, functions, work):
        self.functions = functions
        self.work = work
        self.free = {}

    def cone(self, netlist, net, tag, lines, names):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            wire = f'{tag}_{len(names)}'
            source = netlist.driver.get(current)
            inst, pin = source if source else ('', '')
            master = netlist.insts[inst][0] if inst else ''
            function = self.functions.get(master, {}).get(pin) if inst else None
            if source is None:
                expression = self.variable('undriven:' + current)
            elif not inst:
                expression = self.variable('port:' + pin)
            elif is_register(master):
                expression = '~' + self.variable('reg:' + inst)
            elif master.startswith('TIELO'):
                expression = "1'b0"
            elif master.startswith('TIEHI'):
                expression = "1'b1"
            elif function is None:
                expression = self.variable(f'out:{inst}/{pin}')
            else:
                inputs, _, code = compile_function(function)
                nets = [netlist.pins[inst][name][1] for name in inputs]
                missing = [other for other in nets if (tag, other) not in names]
                if missing:
                    stack.extend(missing)
                    continue
                expression = verilog_expression(code, [names[(tag, other)] for other in nets])
            lines.append(f'  wire {wire} = {expression};')
            names[(tag, current)] = wire
            stack.pop()
        return names[(tag, net)]

    def variable(self, key):
        if key not in self.free:
            self.free[key] = f'x_{len(self.free)}'
        return self.free[key]

    def prove(self, pairs, new, start):
        """For each (new net, start net, inverted) pair, whether the two are equal."""
        if not pairs:
            return []
        lines = []
        names = {}
        outputs = []
        for index, (net, other, inverted) in enumerate(pairs):
            left = self.cone(new, net, 'a', lines, names)
            right = self.cone(start, other, 'b', lines, names)
            lines.append(f'  assign diff_{index} = {left} ^ {"~" if inverted else ""}{right};')
            outputs.append(f'diff_{index}')
        ports = [f'input {name}' for name in self.free.values()] + [f'output {name}' for name in outputs]
        source = os.path.join(self.work, 'cuts.v')
        with open(source, 'w') as handle:
            handle.write('module cuts(' + ', '.join(ports) + ');\n' + '\n'.join(lines) + '\nendmodule\n')
        commands = [f'read_verilog {source}', 'hierarchy -top cuts']
        for name in outputs:
            commands.append(f'log PROOF {name}')
            commands.append(f'sat -prove {name} 0')
        script = os.path.join(self.work, 'cuts.ys')
        with open(script, 'w') as handle:
            handle.write('\n'.join(commands) + '\n')
        log = subprocess.run(['yosys', '-q', '-l', os.path.join(self.work, 'cuts.log'), '-s', script],
                             capture_output=True, text=True)
        with open(os.path.join(self.work, 'cuts.log')) as handle:
            text = handle.read()
        results = []
        for name in outputs:
            section = text.split(f'PROOF {name}\n', 1)[1].split('PROOF diff_', 1)[0]
            if 'SUCCESS!' in section:
                results.append(True)
            elif 'FAIL!' in section:
                results.append(False)
            else:
                raise SystemExit(f'cone_patch: no verdict for {name} in {self.work}/cuts.log ({log.returncode})')
        return results


def popcount(word):
    return bin(word).count('1')


def next_state_nets(netlist):
    found = {}
    for name in netlist.registers():
        found[name] = netlist.pins[name]['D'][1]
    return found


def changed_registers(start, new, start_sim, new_sim, inserted=()):
    start_d = next_state_nets(start)
    new_d = next_state_nets(new)
    changed = []
    added = []
    for name, net in sorted(new_d.items()):
        if name not in start_d:
            added.append(name)
        elif start_sim.value(start_d[name]) != new_sim.value(net):
            changed.append(name)
    removed = sorted(set(start_d) - set(new_d))
    outputs = [port for port, (direction, net) in sorted(new.ports.items())
               if direction == 'OUTPUT' and port in start.ports
               and not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted)
               and start_sim.value(start.ports[port][1]) != new_sim.value(net)]
    return changed, added, removed, outputs


# Cone copy

class Patch:
    def __init__(self, start, new, start_sim, new_sim, functions, anchor, prefix):
        self.start = start
        self.new = new
        self.start_sim = start_sim
        self.new_sim = new_sim
        self.start_verify = Simulator(start, functions, 'verify')
        self.new_verify = Simulator(new, functions, 'verify')
        self.refuted = set()
        self.functions = functions
        self.anchor = anchor
        self.prefix = prefix
        self.exact = {}
        self.inverse = {}
        for net, source in start.driver.items():
            inst, pin = source
            if inst and start.insts[inst][4] not in ('CORE', 'CORE_TIELOW', 'BLOCK'):
                continue
            # Every input port is buffered, and logic may read only the buffer's output.
            if not inst:
                continue
            word = start_sim.value(net)
            ones = popcount(word)
            if min(ones, WIDTH - ones) < RARE and not (inst and start.insts[inst][0].startswith('TIE')):
                continue
            self.exact.setdefault(word, []).append(net)
            self.inverse.setdefault(MASK ^ word, []).append(net)
        self.reset()

    def reset(self):
        self.rows = []
        self.resolved = {}
        self.cost_memo = {}
        self.match_memo = {}
        self.count = 0
        self.cuts = []
        self.new_registers = {}

    def matches(self, net):
        """Start nets equal to the new net, and those equal to its inverse, on two seeds."""
        if net not in self.match_memo:
            word = self.new_sim.value(net)
            check = self.new_verify.value(net)
            same = [other for other in self.exact.get(word, []) if self.start_verify.value(other) == check
                    and (net, other, False) not in self.refuted]
            inverse = [other for other in self.inverse.get(word, [])
                       if self.start_verify.value(other) == MASK ^ check and (net, other, True) not in self.refuted]
            self.match_memo[net] = (same, inverse)
        return self.match_memo[net]

    def buffer_input(self, net):
        """The input of the synthesis buffer that drives a net, which the copy leaves out."""
        source = self.new.driver.get(net)
        if source and source[0] and self.new.insts[source[0]][0].startswith('BUF'):
            return self.new.pins[source[0]]['A'][1]
        return None

    def name(self, kind):
        self.count += 1
        return f'{self.prefix}_{kind}{self.count}'

    def location(self, net):
        source = self.start.driver.get(net)
        if source and source[0]:
            return self.start.insts[source[0]][1:3]
        return self.anchor

    def nearest(self, nets, point):
        return min(nets, key=lambda net: (abs(self.location(net)[0] - point[0]) +
                                          abs(self.location(net)[1] - point[1]), net))

    def cost(self, net):
        if net in self.cost_memo:
            return self.cost_memo[net]
        source = self.new.driver.get(net)
        same, inverse = self.matches(net)
        through = self.buffer_input(net)
        if same:
            result = 0
        elif through:
            result = self.cost(through)
        elif source and source[0] in self.new_registers:
            result = 0
        elif source is None or not source[0] or is_register(self.new.insts[source[0]][0]):
            result = math.inf
        else:
            inst, pin = source
            inputs = self.functions.get(self.new.insts[inst][0], {}).get(pin)
            copy = math.inf
            if inputs is not None:
                self.cost_memo[net] = math.inf
                copy = 1 + sum(self.cost(self.new.pins[inst][name][1])
                               for name in compile_function(inputs)[0])
            result = min(copy, 1 if inverse else math.inf)
        self.cost_memo[net] = result
        return result

    def resolve(self, net, point):
        """The start database's net, old or new, that carries the new netlist's net."""
        if net in self.resolved:
            return self.resolved[net]
        source = self.new.driver.get(net)
        same, inverse = self.matches(net)
        if source and source[0] in self.new_registers:
            result = self.new_registers[source[0]]['QN']
        elif same:
            result = self.nearest(same, point)
            self.cuts.append((net, result, False))
        elif self.buffer_input(net):
            result = self.resolve(self.buffer_input(net), point)
        else:
            if self.cost(net) == math.inf:
                raise SystemExit(f'cone_patch: net {net} of the new netlist has no source in the start database')
            inst, pin = source
            master = self.new.insts[inst][0]
            inputs = compile_function(self.functions[master][pin])[0]
            copy = 1 + sum(self.cost(self.new.pins[inst][name][1]) for name in inputs)
            if inverse and copy > 1:
                driven = self.nearest(inverse, point)
                self.cuts.append((net, driven, True))
                cell = self.name('g')
                result = self.name('n')
                self.rows.append(['net', result])
                self.rows.append(['inst', cell, 'INVx1_ASAP7_75t_L'])
                self.rows.append(['connect', cell, 'A', driven])
                self.rows.append(['connect', cell, 'Y', result])
            else:
                cell = self.name('g')
                result = self.name('n')
                self.rows.append(['net', result])
                self.rows.append(['inst', cell, master])
                for name in inputs:
                    self.rows.append(['connect', cell, name, self.resolve(self.new.pins[inst][name][1], point)])
                self.rows.append(['connect', cell, pin, result])
        self.resolved[net] = result
        return result


def sweep(netlist, removed_loads, kept, functions):
    """Gates that drive nothing once the given loads are gone and that no new cell reads."""
    loads = {net: set(entries) for net, entries in netlist.loads.items()}
    for net, entry in removed_loads:
        loads.get(net, set()).discard(entry)
    for net in kept:
        loads.setdefault(net, set()).add(('', 'new cell'))
    dead = []
    queue = [net for net, _ in removed_loads]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = netlist.driver.get(net)
        if not source or not source[0] or source[0] in dead:
            continue
        inst = source[0]
        master, _, _, _, kind = netlist.insts[inst]
        if kind != 'CORE' or is_register(master) or master not in functions:
            continue
        outputs = [entry[1] for pin, entry in netlist.pins[inst].items() if entry[0] == 'OUTPUT']
        if any(loads.get(other) for other in outputs if other):
            continue
        dead.append(inst)
        for pin, (direction, other) in netlist.pins[inst].items():
            if direction == 'INPUT' and other:
                loads.get(other, set()).discard((inst, pin))
                queue.append(other)
    return dead


def clock_root(netlist, net):
    """The port at the root of a clock net through buffers and inverters, or None behind a gate."""
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if not inst:
            return pin
        master = netlist.insts[inst][0]
        if not master.startswith(('BUF', 'INV')):
            return None
        net = netlist.pins[inst]['A'][1]
    return None


def copy_cones(patch, start, new, changed, added, leaf, enable, anchor, functions):
    for name in added:
        patch.new_registers[name] = {'QN': patch.name('q')}
    for name in added:
        entry = patch.new_registers[name]
        patch.rows.append(['net', entry['QN']])
        patch.rows.append(['inst', name, new.insts[name][0]])
        patch.rows.append(['connect', name, 'CLK', leaf])
        patch.rows.append(['connect', name, 'SE', enable])
        patch.rows.append(['connect', name, 'QN', entry['QN']])

    # Cones
    removed_loads = []
    for name in changed + added:
        point = start.insts[name][1:3] if name in start.insts else anchor
        target = patch.resolve(new.pins[name]['D'][1], point)
        if name in start.insts:
            old = start.pins[name]['D'][1]
            if old == target:
                continue
            patch.rows.append(['disconnect', name, 'D'])
            removed_loads.append((old, (name, 'D')))
        patch.rows.append(['connect', name, 'D', target])
    kept = {row[3] for row in patch.rows if row[0] == 'connect' and row[3] in start.driver}
    dead = sweep(start, removed_loads, kept, functions)
    for inst in dead:
        patch.rows.append(['remove', inst])
    return dead, removed_loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True, help='table of the start database (dump_netlist.tcl)')
    parser.add_argument('--new', required=True, help='table of the resynthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--chains', help="start database's scan chain table")
    parser.add_argument('--chain', type=int, help='chain of the new registers')
    parser.add_argument('--clock', help='clock port of the new registers')
    parser.add_argument('--scan-enable')
    parser.add_argument('--inserted', nargs='*', default=[], help='outputs that layout adds or rewires (scan)')
    parser.add_argument('--spares', nargs='*', default=[], help="spare cells of the start, which the new netlist lacks")
    parser.add_argument('--prefix', default='eco', help='start of the names of new cells and nets')
    parser.add_argument('--patch', help='edits for apply_patch.tcl')
    parser.add_argument('--table', help='an edit table to check, in place of a cone copy')
    parser.add_argument('--chains-out')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    needed = [] if args.table else ['chains', 'chain', 'clock', 'scan_enable', 'patch', 'chains_out']
    missing = [name for name in needed if getattr(args, name) is None]
    if missing:
        parser.error('a cone copy needs ' + ', '.join('--' + name.replace('_', '-') for name in missing))

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    functions = liberty_functions(paths)
    start = Netlist(args.start, args.spares)
    new = Netlist(args.new)
    report = []

    def note(line):
        print(f'cone_patch: {line}')
        report.append(line)

    if args.table:
        with open(args.table) as handle:
            rows = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
        note(f'{len(paths)} Liberty files, {len(functions)} cells with functions, {WIDTH} patterns')
        note(f'{args.table}: {len(rows)} edits, ' + ', '.join(
            f'{sum(row[0] == kind for row in rows)} {kind}' for kind in ('net', 'inst', 'connect', 'disconnect', 'remove')))
        try:
            check(start, new, rows, functions, args.inserted, note, {})
        finally:
            with open(args.report, 'w') as handle:
                handle.write('\n'.join(report) + '\n')
        return

    start_sim = Simulator(start, functions, 'first')
    new_sim = Simulator(new, functions, 'first')
    changed, added, removed, outputs = changed_registers(start, new, start_sim, new_sim, args.inserted)
    note(f'{len(paths)} Liberty files, {len(functions)} cells with functions, {WIDTH} patterns')
    note(f'registers: {len(changed)} changed, {len(added)} added, {len(removed)} removed')
    for name in changed:
        note(f'  changed {name}')
    for name in added:
        note(f'  added {name}')
    for name in removed:
        note(f'  removed {name}')
    if removed or outputs:
        raise SystemExit(f'cone_patch: registers removed ({removed}) or outputs changed ({outputs}) '
                         'need more than a cone copy')

    # Anchor of the new registers: the registers of the same module
    modules = {name.split('.')[0] for name in added}
    same = [start.insts[name][1:3] for name in start.registers() if name.split('.')[0] in modules]
    anchor = (sum(x for x, _ in same) // len(same), sum(y for _, y in same) // len(same))

    patch = Patch(start, new, start_sim, new_sim, functions, anchor, args.prefix)
    prover = Prover(functions, os.path.dirname(os.path.abspath(args.patch)))

    # New registers, on the clock leaf of the nearest register clocked straight from the port
    leaves = {}
    for name in start.registers():
        net = start.pins[name]['CLK'][1]
        if net not in leaves:
            leaves[net] = clock_root(start, net) == args.clock
    plain = [name for name in start.registers() if leaves[start.pins[name]['CLK'][1]]]
    if not plain:
        raise SystemExit(f'cone_patch: no register is clocked from {args.clock} without a gate')
    nearest = min(plain, key=lambda name: abs(start.insts[name][1] - anchor[0]) + abs(start.insts[name][2] - anchor[1]))
    leaf = start.pins[nearest]['CLK'][1]
    enable = start.ports[args.scan_enable][1]
    note(f'new registers clocked by {leaf}, the leaf of {nearest}')

    # Cones
    # A net that the simulation takes for an existing one is a cut only once
    # the SAT solver proves them equal. A refuted pair is barred and the cones
    # are copied again.
    for attempt in range(1, 21):
        patch.reset()
        dead, removed_loads = copy_cones(patch, start, new, changed, added, leaf, enable, anchor, functions)
        verdicts = prover.prove(patch.cuts, new, start)
        refuted = [cut for cut, verdict in zip(patch.cuts, verdicts) if not verdict]
        note(f'attempt {attempt}: {len(patch.cuts)} cuts, {len(refuted)} refuted by the SAT solver')
        for net, other, inverted in refuted:
            note(f'  {net} of the new netlist is not {"the inverse of " if inverted else ""}{other}')
        if not refuted:
            break
        patch.refuted.update(refuted)
    else:
        raise SystemExit('cone_patch: cuts still refuted after 20 attempts')
    cells = [row for row in patch.rows if row[0] == 'inst']
    note(f'cells added: {len(cells)} ({len(added)} registers), cells removed: {len(dead)}')

    # Scan chain
    chain_rows = []
    with open(args.chains) as handle:
        header = handle.readline()
        for line in handle:
            chain, position, inst = line.rstrip('\n').split('\t')
            chain_rows.append([int(chain), int(position), inst])
    members = [row[2] for row in chain_rows if row[0] == args.chain]
    after = min(range(len(members)), key=lambda index: abs(start.insts[members[index]][1] - anchor[0]) +
                abs(start.insts[members[index]][2] - anchor[1]))
    if after + 1 < len(members):
        follower = members[after + 1]
        scan_net = start.pins[follower]['SI'][1]
        patch.rows.append(['disconnect', follower, 'SI'])
    else:
        follower = None
        scan_net = start.pins[members[after]]['QN'][1]
    for name in added:
        patch.rows.append(['connect', name, 'SI', scan_net])
        scan_net = patch.new_registers[name]['QN']
    if follower:
        patch.rows.append(['connect', follower, 'SI', scan_net])
    else:
        note('the new registers end the chain')
    members[after + 1:after + 1] = added
    note(f'chain {args.chain}: {len(added)} registers after {members[after]}, now {len(members)} long')
    with open(args.chains_out, 'w') as handle:
        handle.write(header)
        for chain in sorted({row[0] for row in chain_rows}):
            names = members if chain == args.chain else [row[2] for row in chain_rows if row[0] == chain]
            for position, inst in enumerate(names):
                handle.write(f'{chain}\t{position}\t{inst}\n')

    # Initial places: the middle of the cells that each new cell connects to
    places = {}
    for _ in range(4):
        for row in cells:
            cell = row[1]
            points = []
            for other in patch.rows:
                if other[0] != 'connect' or other[1] != cell:
                    continue
                net = other[3]
                if len(start.loads.get(net, [])) > 50:
                    continue
                for inst, _ in start.loads.get(net, []) + ([start.driver[net]] if net in start.driver else []):
                    if inst and inst in start.insts and inst not in dead:
                        points.append(start.insts[inst][1:3])
                for another in patch.rows:
                    if another[0] == 'connect' and another[3] == net and another[1] in places and another[1] != cell:
                        points.append(places[another[1]])
            if points:
                places[cell] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            else:
                places[cell] = anchor
    for row in cells:
        row.extend(places[row[1]])

    # The edits are written before the check so that a failed one can be read.
    with open(args.patch + '.unchecked', 'w') as handle:
        for row in patch.rows:
            handle.write('\t'.join(str(field) for field in row) + '\n')
    check(start, new, patch.rows, functions, args.inserted, note, patch.resolved)
    os.replace(args.patch + '.unchecked', args.patch)
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')


def check(start, new, rows, functions, inserted, note, resolved):
    """Simulates the edited start netlist with a fresh seed against the new one."""
    edited = Netlist.__new__(Netlist)
    edited.spares = start.spares
    edited.insts = dict(start.insts)
    edited.pins = {name: dict(pins) for name, pins in start.pins.items()}
    edited.ports = dict(start.ports)
    for row in rows:
        if row[0] == 'inst':
            edited.insts[row[1]] = (row[2], 0, 0, 'PLACED', 'CORE')
            edited.pins[row[1]] = {}
        elif row[0] == 'connect':
            known = edited.pins[row[1]].get(row[2])
            outputs = functions.get(edited.insts[row[1]][0], {})
            direction = known[0] if known else 'OUTPUT' if row[2] in ('Y', 'QN', 'GCLK') or row[2] in outputs else 'INPUT'
            edited.pins[row[1]][row[2]] = (direction, row[3])
        elif row[0] == 'disconnect':
            direction = edited.pins[row[1]][row[2]][0]
            edited.pins[row[1]][row[2]] = (direction, '')
        elif row[0] == 'remove':
            del edited.insts[row[1]]
            del edited.pins[row[1]]
    edited.driver = {}
    edited.loads = {}
    for inst, pins in edited.pins.items():
        for pin, (direction, net) in pins.items():
            if net:
                if direction == 'OUTPUT':
                    edited.driver[net] = (inst, pin)
                else:
                    edited.loads.setdefault(net, []).append((inst, pin))
    for port, (direction, net) in edited.ports.items():
        if direction == 'INPUT':
            edited.driver[net] = ('', port)
    edited_sim = Simulator(edited, functions, 'second')
    new_sim = Simulator(new, functions, 'second')
    changed, added, removed, outputs = changed_registers(edited, new, edited_sim, new_sim, inserted)
    if changed or added or removed or outputs:
        for net, other in resolved.items():
            if new_sim.value(net) != edited_sim.value(other):
                note(f'  new net {net} differs from {other}, which carries it')
        raise SystemExit(f'cone_patch: the edited netlist still differs: {changed} {added} {removed} {outputs}')
    note('the edited netlist matches the new one at every register and output on a second seed')


if __name__ == '__main__':
    sys.exit(main())
