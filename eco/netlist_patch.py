#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import random
import re
import subprocess
import tempfile

# Every net gets a signature: its value under WIDTH random assignments of the registers, macro
# outputs and input ports. A quarter of the patterns hold mostly ones and a quarter mostly zeros,
# so that wide AND and OR terms (a counter's carry, say) are exercised too.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body) is not None
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + block_length(body, pin.end())]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
            clock = re.search(r'\bclock\s*:\s*"?true"?', block)
            pins[pin.group(1)] = {
                'direction': direction.group(1) if direction else 'internal',
                'function': function.group(1) if function else None,
                'clock': clock is not None,
            }
        cells[match.group(1)] = {'sequential': sequential, 'pins': pins}
    for cell in cells.values():
        cell['inputs'] = [name for name, pin in cell['pins'].items() if pin['direction'] == 'input']
        cell['outputs'] = [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']
        cell['clocks'] = {name for name, pin in cell['pins'].items() if pin['clock']}
        cell['evaluate'] = {}
        if not cell['sequential']:
            for name in cell['outputs']:
                cell['evaluate'][name] = compile_function(cell['pins'][name]['function'])
    return cells


def block_length(text, start):
    depth = 1
    position = start
    while depth:
        brace = re.compile(r'[{}]').search(text, position)
        depth += 1 if brace.group() == '{' else -1
        position = brace.end()
    return position - start


def compile_function(function):
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|^+*()]|[01]', function)
    python = []
    for token in tokens:
        if token == '!':
            python.append('~')
        elif token == '+':
            python.append('|')
        elif token == '*':
            python.append('&')
        elif token == '1':
            python.append('MASK')
        elif re.match(r'[A-Za-z_]', token):
            python.append('v[%r]' % token)
        else:
            python.append(token)
    return eval('lambda v: (%s) & MASK' % ' '.join(python), {'MASK': MASK})


def identity_buffer(cell):
    if cell['sequential'] or len(cell['inputs']) != 1 or len(cell['outputs']) != 1:
        return False
    function = cell['pins'][cell['outputs'][0]]['function'] or ''
    return re.sub(r'[\s()]', '', function) == cell['inputs'][0]


# NETLISTS
# A netlist here is flat: instances with a master and pin -> (direction, net), nets with their
# driver and loads, and ports. Names are compared with odb's escapes removed.
def plain(name):
    return name.replace('\\', '')


class Netlist:
    def __init__(self):
        self.insts = {}        # plain name -> {'name', 'master', 'pins': {pin: (dir, net)}, 'xy'}
        self.drivers = {}      # net -> (inst plain name or None for a port, pin)
        self.loads = {}        # net -> [(inst, pin)]
        self.ports = {}        # port plain name -> (direction, net)
        self.clock_nets = set()
        self.net_names = {}    # net -> name as the database spells it

    def add_pin(self, inst, pin, direction, net):
        self.insts[inst]['pins'][pin] = (direction, net)
        if direction == 'output':
            self.drivers[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))


def read_revised(netlist_path, liberty_paths, top):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, 'flatten.ys')
        output = os.path.join(work, 'flat.json')
        with open(script, 'w') as file:
            for path in liberty_paths:
                file.write('read_liberty -lib %s\n' % path)
            file.write('read_verilog %s\n' % netlist_path)
            file.write('hierarchy -top %s\n' % top)
            file.write('setattr -mod -unset keep_hierarchy *\n')
            file.write('flatten -noscopeinfo -separator /\n')
            file.write('write_json %s\n' % output)
        subprocess.run(['yosys', '-q', '-s', script], check=True)
        design = json.load(open(output))['modules'][top]

    netlist = Netlist()
    for name, cell in design['cells'].items():
        netlist.insts[name] = {'name': name, 'master': cell['type'], 'pins': {}, 'xy': None}
        for port, bits in cell['connections'].items():
            direction = cell['port_directions'][port]
            for index, bit in enumerate(bits):
                pin = port if len(bits) == 1 else '%s[%d]' % (port, index)
                netlist.add_pin(name, pin, direction, str(bit))
    for name, port in design['ports'].items():
        for index, bit in enumerate(port['bits']):
            pin = name if len(port['bits']) == 1 else '%s[%d]' % (name, index)
            netlist.ports[pin] = (port['direction'], str(bit))
            if port['direction'] == 'input':
                netlist.drivers[str(bit)] = (None, pin)
            else:
                netlist.loads.setdefault(str(bit), []).append((None, pin))
    netlist.aliases = {}
    for name, net in design['netnames'].items():
        for index, bit in enumerate(net['bits']):
            label = name if len(net['bits']) == 1 else '%s[%d]' % (name, index)
            if not net['hide_name']:
                netlist.aliases.setdefault(str(bit), []).append(label)
                netlist.net_names.setdefault(str(bit), label)
    return netlist


def read_database(path):
    netlist = Netlist()
    netlist.region = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'R':
            netlist.region = [int(value) for value in fields[1:5]]
            netlist.dbu = int(fields[5])
        elif fields[0] == 'C':
            netlist.clock_nets.add(fields[1])
        elif fields[0] == 'P':
            name, direction, net = fields[1], fields[2].lower(), fields[3]
            netlist.ports[plain(name)] = (direction, net)
            netlist.net_names[net] = net
            if direction == 'input':
                netlist.drivers[net] = (None, plain(name))
            else:
                netlist.loads.setdefault(net, []).append((None, plain(name)))
        elif fields[0] == 'I':
            key = plain(fields[1])
            netlist.insts[key] = {'name': fields[1], 'master': fields[2],
                                  'pins': {}, 'xy': (int(fields[3]), int(fields[4]))}
            for field in fields[5:]:
                pin, direction, net = field.split(' ', 2)
                netlist.net_names[net] = net
                netlist.add_pin(key, pin, direction.lower(), net)
    return netlist


# SIGNATURES
class Signatures:
    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.values = {'0': 0, '1': MASK, 'x': 0, 'z': 0}
        self.identifiers = {}

    def identifier(self, net):
        return self.identifiers.setdefault(net, len(self.identifiers))

    def leaf(self, key):
        digest = hashlib.sha256(('%s:%s' % (self.seed, key)).encode()).digest()
        generator = random.Random(digest)
        quarter = WIDTH // 4
        even = generator.getrandbits(WIDTH // 2)
        ones = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        zeros = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        return even | (ones << (WIDTH // 2)) | (zeros << (3 * quarter))

    def driver_kind(self, net):
        inst, pin = self.netlist.drivers.get(net, (None, None))
        if pin is None:
            return 'undriven', None, None
        if inst is None:
            return 'port', inst, pin
        cell = self.cells.get(self.netlist.insts[inst]['master'])
        if cell is None or cell['sequential']:
            return 'state', inst, pin
        return 'gate', inst, pin

    def leaf_key(self, net):
        kind, inst, pin = self.driver_kind(net)
        if kind == 'undriven':
            return 'undriven:' + self.netlist.net_names.get(net, net)
        if kind == 'port':
            return 'port:' + pin
        return '%s/%s' % (inst, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, inst, pin = self.driver_kind(current)
            if kind != 'gate':
                key = self.leaf_key(current)
                value = self.leaf(key)
                if kind == 'state' and pin.endswith('_N') and pin[:-2] in self.netlist.insts[inst]['pins']:
                    value = ~self.leaf('%s/%s' % (inst, pin[:-2])) & MASK
                self.values[current] = value
                stack.pop()
                continue
            cell = self.cells[self.netlist.insts[inst]['master']]
            pins = self.netlist.insts[inst]['pins']
            missing = [pins[name][1] for name in cell['inputs']
                       if name in pins and pins[name][1] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name][1]] if name in pins else 0 for name in cell['inputs']}
            self.values[current] = cell['evaluate'][pin](inputs)
            stack.pop()
        return self.values[net]



# PROOFS
# A signature match is only likely equality: two nets that differ under a rare condition (a header
# taken in one state, say) can agree on all WIDTH patterns. Each reuse of an existing net is
# therefore proved with z3 over the two combinational cones, with the registers, macro outputs and
# ports as shared free inputs; a candidate whose proof fails or is undecided within the time limit
# is not reused. The same proof decides, for endpoints of the modules that the RTL patch touches,
# whether an endpoint whose signatures agree is really unchanged.
PROOF_TIMEOUT_MS = 20000
REUSE_CANDIDATES = 4
PROOF_BATCH = 500


def liberty_smt(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^+*()']|[01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('|', '+'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = ('xor', [result, term])
        return result

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and (peek() in ('&', '*', '!', '(') or re.match(r'[A-Za-z_01]', peek())):
            if peek() in ('&', '*'):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', [parse_unary()])
        token = take()
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise SystemExit('ECO patch: unbalanced Liberty function %r' % function)
        elif token in ('0', '1'):
            node = ('const', token == '1')
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', [node])
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise SystemExit('ECO patch: unparsed Liberty function %r' % function)

    def emit(node, names):
        kind, value = node
        if kind == 'pin':
            return names[value]
        if kind == 'const':
            return 'true' if value else 'false'
        return '(%s %s)' % (kind, ' '.join(emit(child, names) for child in value))
    return lambda names: emit(tree, names)


class Prover:
    def __init__(self, cells):
        self.cells = cells
        self.functions = {}
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def smt_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = liberty_smt(self.cells[master]['pins'][pin]['function'])
        return self.functions[key]

    # Definitions of a net's cone, in order, with leaves declared once per query.
    def cone(self, values, prefix, net, lines, leaves, defined):
        stack = [net]
        while stack:
            current = stack[-1]
            name = '%s%d' % (prefix, values.identifier(current))
            if name in defined:
                stack.pop()
                continue
            if current in ('0', '1', 'x', 'z') and current not in values.netlist.drivers:
                lines.append('(define-fun %s () Bool %s)' % (name, 'true' if current == '1' else 'false'))
                defined.add(name)
                stack.pop()
                continue
            kind, inst, pin = values.driver_kind(current)
            if kind != 'gate':
                key = values.leaf_key(current)
                inverted = False
                if kind == 'state' and pin.endswith('_N') and pin[:-2] in values.netlist.insts[inst]['pins']:
                    key = '%s/%s' % (inst, pin[:-2])
                    inverted = True
                leaf = 'L%d' % leaves.setdefault(key, len(leaves))
                if leaf not in defined:
                    lines.append('(declare-const %s Bool)' % leaf)
                    defined.add(leaf)
                lines.append('(define-fun %s () Bool %s)' % (name, '(not %s)' % leaf if inverted else leaf))
                defined.add(name)
                stack.pop()
                continue
            master = values.netlist.insts[inst]['master']
            cell = self.cells[master]
            pins = values.netlist.insts[inst]['pins']
            missing = [pins[input_pin][1] for input_pin in cell['inputs'] if input_pin in pins
                       and '%s%d' % (prefix, values.identifier(pins[input_pin][1])) not in defined]
            if missing:
                stack.extend(missing)
                continue
            names = {input_pin: ('%s%d' % (prefix, values.identifier(pins[input_pin][1])) if input_pin in pins else 'false')
                     for input_pin in cell['inputs']}
            lines.append('(define-fun %s () Bool %s)' % (name, self.smt_function(master, pin)(names)))
            defined.add(name)
            stack.pop()
        return '%s%d' % (prefix, values.identifier(net))

    # pairs: [(database net, revised net, inverted)]; returns 'equal', 'differ' or 'undecided' each.
    def prove(self, database_values, revised_values, pairs):
        lines = ['(set-option :timeout %d)' % PROOF_TIMEOUT_MS]
        leaves = {}
        defined = set()
        queries = []
        for database_net, revised_net, inverted in pairs:
            left = self.cone(database_values, 'D', database_net, lines, leaves, defined)
            right = self.cone(revised_values, 'R', revised_net, lines, leaves, defined)
            queries.append('(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)'
                           % (left, '(not %s)' % right if inverted else right))
        with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as file:
            file.write('\n'.join(lines + queries) + '\n')
            path = file.name
        try:
            result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(pairs) or any(answer not in ('sat', 'unsat', 'unknown', 'timeout') for answer in answers):
            raise SystemExit('ECO patch: z3 gave %d answers for %d queries: %s %s'
                             % (len(answers), len(pairs), result.stdout[-500:], result.stderr[-500:]))
        verdicts = []
        for answer in answers:
            if answer == 'unsat':
                self.proved += 1
                verdicts.append('equal')
            elif answer == 'sat':
                self.refuted += 1
                verdicts.append('differ')
            else:
                self.undecided += 1
                verdicts.append('undecided')
        return verdicts

# ENDPOINTS
# Register, clock-gate and macro inputs other than clocks, and output ports. Scan pins exist in
# the database only, so they are never compared.
def endpoints(netlist, cells):
    found = {}
    for key, inst in netlist.insts.items():
        cell = cells.get(inst['master'])
        if cell is not None and not cell['sequential']:
            continue
        for pin, (direction, net) in inst['pins'].items():
            if direction != 'input':
                continue
            if cell is not None and pin in cell['clocks']:
                continue
            if cell is None and pin.lower().startswith('clk'):
                continue
            found['%s/%s' % (key, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == 'output':
            found['port:' + name] = net
    return found


# PATCH
class Patch:
    def __init__(self, database, revised, cells, database_values, revised_values, prover):
        self.database = database
        self.revised = revised
        self.cells = cells
        self.database_values = database_values
        self.revised_values = revised_values
        self.revised_registers = registers(revised, cells)
        self.mapped = {}           # revised net -> database net
        self.new_cells = []        # (name, master, {pin: net})
        self.new_flops = []        # (name, master, {pin: net}, revised clock net)
        self.new_nets = []
        self.rewired = []          # (inst, pin, net)
        self.removed = []
        self.reused = 0
        self.count = 0
        self.prover = prover
        self.rejected = []         # (revised net, database net, verdict) of candidates not reused
        self.names = {inst['name'] for inst in database.insts.values()} | set(database.net_names.values())
        x0, y0, x1, y1 = database.region
        self.anchor = ((x0 + x1) / 2, (y0 + y1) / 2)
        self.candidates = {}
        for net in database.drivers:
            if net in database.clock_nets:
                continue
            self.candidates.setdefault(database_values.value(net), []).append(net)

    def fresh(self, stem):
        while True:
            self.count += 1
            name = '%spatch_%d' % (stem, self.count)
            if name not in self.names and name + '_net' not in self.names:
                self.names.update([name, name + '_net'])
                return name

    # An existing net of the same function is reused. Each buffer between it and the gate or
    # register that makes the signal counts as 100 um of distance from the control region, so
    # that a nearby signal is taken near its source and a distant one (the reset) from the
    # nearest leaf of its tree. Delay cells carry hold fixes and are taken last.
    def cost(self, net):
        inst, pin = self.database.drivers[net]
        if inst is None:
            return math.inf
        x, y = self.database.insts[inst]['xy']
        distance = abs(x - self.anchor[0]) + abs(y - self.anchor[1])
        distance += 100 * self.database.dbu * self.buffer_depth(net)
        if 'dly' in self.database.insts[inst]['master']:
            distance += 10 ** 9
        return distance

    def buffer_depth(self, net):
        depth = 0
        while True:
            inst, pin = self.database.drivers.get(net, (None, None))
            cell = self.cells.get(self.database.insts[inst]['master']) if inst is not None else None
            if cell is None or not identity_buffer(cell):
                return depth
            net = self.database.insts[inst]['pins'][cell['inputs'][0]][1]
            depth += 1

    # The cheapest candidates whose equality z3 proves; none if no candidate of the first few is
    # proved.
    def reuse(self, revised_net, invert=False):
        value = self.revised_values.value(revised_net)
        candidates = self.candidates.get(~value & MASK if invert else value, [])
        if not candidates:
            return None
        candidates = sorted(candidates, key=lambda net: (self.cost(net), net))[:REUSE_CANDIDATES]
        verdicts = self.prover.prove(self.database_values, self.revised_values,
                                     [(net, revised_net, invert) for net in candidates])
        for net, verdict in zip(candidates, verdicts):
            if verdict == 'equal':
                return net
            self.rejected.append((self.revised.net_names.get(revised_net, revised_net), net, verdict))
        return None

    def materialize(self, revised_net):
        if revised_net in self.mapped:
            return self.mapped[revised_net]
        net = self.reuse(revised_net)
        if net is not None:
            self.reused += 1
            self.mapped[revised_net] = net
            return net
        kind, inst, pin = self.revised_values.driver_kind(revised_net)
        if kind == 'state' and inst not in self.database.insts and inst in self.revised_registers:
            self.add_flop(inst)
            return self.mapped[revised_net]
        if kind == 'gate' and identity_buffer(self.cells[self.revised.insts[inst]['master']]):
            source = self.revised.insts[inst]
            net = self.materialize(source['pins'][self.cells[source['master']]['inputs'][0]][1])
            self.mapped[revised_net] = net
            return net
        inverse = self.reuse(revised_net, invert=True)
        if kind == 'gate' and inverse is not None:
            stem = inst[:inst.rfind('/') + 1]
            name = self.fresh(stem)
            self.new_nets.append(name + '_net')
            self.new_cells.append((name, 'sky130_fd_sc_hd__inv_1', {'A': inverse, 'Y': name + '_net'}))
            self.reused += 1
            self.mapped[revised_net] = name + '_net'
            return name + '_net'
        if kind != 'gate':
            raise SystemExit('ECO patch: %s (%s) has no counterpart in the database.'
                             % (self.revised.net_names.get(revised_net, revised_net), kind))
        source = self.revised.insts[inst]
        stem = inst[:inst.rfind('/') + 1]
        name = self.fresh(stem)
        net = name + '_net'
        self.new_nets.append(net)
        self.mapped[revised_net] = net
        pins = {pin: net}
        for input_pin in self.cells[source['master']]['inputs']:
            pins[input_pin] = self.materialize(source['pins'][input_pin][1])
        self.new_cells.append((name, source['master'], pins))
        return net

    # A register of the revised netlist that the database lacks is made when a cone first reaches
    # it, so that registers which feed nothing (the flow removes them) are never made. Its outputs
    # are mapped before its inputs, because its own cone may read them.
    def add_flop(self, key):
        source = self.revised.insts[key]
        cell = self.cells[source['master']]
        stem = key[:key.rfind('/') + 1]
        name = key.replace('[', '\\[').replace(']', '\\]')
        pins = {}
        flop = [name, scan_twin(source['master']), pins, None]
        self.new_flops.append(flop)
        for pin in cell['outputs']:
            if pin not in source['pins']:
                continue
            revised_net = source['pins'][pin][1]
            labels = [label for label in self.revised.aliases.get(revised_net, []) if label.startswith(stem)]
            net = (labels[0] if labels else key + '_' + pin).replace('[', '\\[').replace(']', '\\]')
            if net in self.names:
                net = self.fresh(stem) + '_net'
            self.names.add(net)
            self.new_nets.append(net)
            self.mapped[revised_net] = net
            pins[pin] = net
        for pin in cell['inputs']:
            if pin in cell['clocks']:
                flop[3] = source['pins'][pin][1]
            else:
                pins[pin] = self.materialize(source['pins'][pin][1])

    # A changed pin is rewired as far up its buffer tree as the whole tree below serves pins
    # that take the same new function, so that the tree stays in use.
    def rewire_point(self, key, changed):
        inst, pin = key.rsplit('/', 1)
        target = changed[key]
        while True:
            net = self.database.insts[inst]['pins'][pin][1]
            driver, driver_pin = self.database.drivers.get(net, (None, None))
            if driver is None:
                return inst, pin
            cell = self.cells.get(self.database.insts[driver]['master'])
            if cell is None or not identity_buffer(cell) or not self.serves_only(net, target, changed):
                return inst, pin
            inst, pin = driver, cell['inputs'][0]

    def serves_only(self, net, target, changed):
        for inst, pin in self.database.loads.get(net, []):
            if inst is None:
                return False
            master = self.database.insts[inst]['master']
            cell = self.cells.get(master)
            if cell is not None and not cell['outputs'] and not cell['sequential']:
                continue
            key = '%s/%s' % (inst, pin)
            if changed.get(key) == target:
                continue
            if cell is not None and identity_buffer(cell):
                output = self.database.insts[inst]['pins'][cell['outputs'][0]][1]
                if self.serves_only(output, target, changed):
                    continue
            return False
        return True

    # Cells that fed only the rewired pins are removed, back through their fan-in, with the
    # diodes on their nets. Cells that were unloaded before the patch are left alone.
    def sweep(self):
        loads = {}
        for inst, pin, net in self.rewired:
            old = self.database.insts[inst]['pins'][pin][1]
            loads.setdefault(old, set(self.database.loads.get(old, []))).discard((inst, pin))
        for name, master, pins in self.new_cells + [flop[:3] for flop in self.new_flops]:
            for pin, net in pins.items():
                loads.setdefault(net, set(self.database.loads.get(net, []))).add((name, pin))
        removed = set()
        work = list(loads)
        while work:
            net = work.pop()
            current = loads.setdefault(net, set(self.database.loads.get(net, [])))
            live = [load for load in current if load[0] is None or not self.is_diode(load[0])]
            driver, driver_pin = self.database.drivers.get(net, (None, None))
            if live or driver is None or driver in removed:
                continue
            cell = self.cells.get(self.database.insts[driver]['master'])
            if cell is None or cell['sequential']:
                continue
            pins = self.database.insts[driver]['pins']
            outputs = [pins[pin][1] for pin in cell['outputs'] if pin in pins]
            if any(loads.setdefault(output, set(self.database.loads.get(output, []))) for output in outputs
                   if output != net):
                continue
            removed.add(driver)
            removed.update(load[0] for load in current)
            for pin in cell['inputs']:
                if pin in pins:
                    source = pins[pin][1]
                    loads.setdefault(source, set(self.database.loads.get(source, []))).discard((driver, pin))
                    work.append(source)
        self.removed = sorted(self.database.insts[key]['name'] for key in removed)

    def is_diode(self, inst):
        cell = self.cells.get(self.database.insts[inst]['master']) if inst in self.database.insts else None
        return cell is not None and not cell['outputs'] and not cell['sequential']


def registers(netlist, cells):
    return {key for key, inst in netlist.insts.items()
            if cells.get(inst['master'], {}).get('sequential') and re.search(r'__s?e?df', inst['master'])}


def scan_twin(master):
    match = re.match(r'sky130_fd_sc_hd__(e?df[xrs]tp)_(\d+)$', master)
    if match is None:
        raise SystemExit('ECO patch: new register cell %s has no scan twin.' % master)
    return 'sky130_fd_sc_hd__s%s_%s' % (match.group(1), match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True, help='netlist dump of the routed database')
    parser.add_argument('--revised', required=True, help="revised revision's synthesized netlist")
    parser.add_argument('--liberty', required=True, help='standard-cell Liberty, read for cell functions')
    parser.add_argument('--macro-liberty', nargs='*', default=[])
    parser.add_argument('--top', default='huningue')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--seed', default='huningue')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    revised = read_revised(arguments.revised, [arguments.liberty] + arguments.macro_liberty, arguments.top)
    database = read_database(arguments.database)
    database_values = Signatures(database, cells, arguments.seed)
    revised_values = Signatures(revised, cells, arguments.seed)

    # COMPARE
    database_points = endpoints(database, cells)
    revised_points = endpoints(revised, cells)
    changed = {}
    agreeing = []
    for key, revised_net in sorted(revised_points.items()):
        if key.startswith('port:scan_out'):
            continue
        if key not in database_points:
            continue
        if database_values.value(database_points[key]) != revised_values.value(revised_net):
            changed[key] = revised_net
        else:
            agreeing.append(key)

    # Endpoints whose signatures agree are proved unchanged with z3, in batches; one that differs
    # joins the changed endpoints, and one left undecided stops the patch.
    prover = Prover(cells)
    undecided = []
    found = []
    for start in range(0, len(agreeing), PROOF_BATCH):
        batch = agreeing[start:start + PROOF_BATCH]
        verdicts = prover.prove(database_values, revised_values,
                                [(database_points[key], revised_points[key], False) for key in batch])
        for key, verdict in zip(batch, verdicts):
            if verdict == 'differ':
                changed[key] = revised_points[key]
                found.append(key)
            elif verdict == 'undecided':
                undecided.append(key)
    print('ECO patch: %d endpoints compared, %d differ by signature, %d more differ by proof (%s), %d proved unchanged.'
          % (len(agreeing) + len(changed) - len(found), len(changed) - len(found), len(found),
             ', '.join(found[:8]) or 'none', prover.proved))
    if undecided:
        raise SystemExit('ECO patch: %d endpoints are undecided after %d ms each: %s'
                         % (len(undecided), PROOF_TIMEOUT_MS, ', '.join(undecided[:10])))
    missing = sorted(registers(database, cells) - registers(revised, cells))
    if missing:
        raise SystemExit('ECO patch: registers of the database are gone from the revised netlist: %s'
                         % ', '.join(missing[:10]))
    for key in changed:
        if key.startswith('port:'):
            raise SystemExit('ECO patch: output port %s changes function, which this patch does not handle.' % key)

    # BUILD
    patch = Patch(database, revised, cells, database_values, revised_values, prover)
    points = {}
    for key, revised_net in changed.items():
        points.setdefault(patch.rewire_point(key, changed), revised_net)
    for (inst, pin), revised_net in sorted(points.items()):
        net = patch.materialize(revised_net)
        if database.insts[inst]['pins'][pin][1] != net:
            patch.rewired.append((inst, pin, net))
    patch.sweep()

    # Registers that the revised netlist clocks from the same net as each new one
    peers = {}
    for name, master, pins, clock in patch.new_flops:
        peers[name] = sorted(database.insts[key]['name'] for key in registers(revised, cells) & registers(database, cells)
                             if revised.insts[key]['pins'].get('CLK', (None, None))[1] == clock)

    # WRITE
    with open(arguments.patch, 'w') as file:
        for key in sorted(changed):
            file.write('changed\t%s\n' % key)
        for net in patch.new_nets:
            file.write('net\t%s\n' % net)
        for name, master, pins in patch.new_cells:
            file.write('cell\t%s\t%s\n' % (name, master))
        for name, master, pins, clock in patch.new_flops:
            file.write('flop\t%s\t%s\t%s\n' % (name, master, '\t'.join(peers[name])))
        for name, master, pins in patch.new_cells:
            for pin, net in sorted(pins.items()):
                file.write('connect\t%s\t%s\t%s\n' % (name, pin, net))
        for name, master, pins, clock in patch.new_flops:
            for pin, net in sorted(pins.items()):
                file.write('connect\t%s\t%s\t%s\n' % (name, pin, net))
        for inst, pin, net in patch.rewired:
            file.write('connect\t%s\t%s\t%s\n' % (database.insts[inst]['name'], pin, net))
        for name in patch.removed:
            file.write('remove\t%s\n' % name)

    print('ECO patch: %d endpoints change, %d rewired pins, %d new registers, %d new cells, '
          '%d nets reused, %d cells removed.' % (len(changed), len(patch.rewired), len(patch.new_flops),
                                                 len(patch.new_cells), patch.reused, len(patch.removed)))
    print('ECO patch: %d reuse candidates rejected by proof (%d refuted, %d undecided).'
          % (len(patch.rejected), sum(1 for item in patch.rejected if item[2] == 'differ'),
             sum(1 for item in patch.rejected if item[2] == 'undecided')))
    for revised_name, database_net, verdict in patch.rejected[:20]:
        print('ECO patch: %s not taken from %s (%s).' % (revised_name, database_net, verdict))


if __name__ == '__main__':
    main()
