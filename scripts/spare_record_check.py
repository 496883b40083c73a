import argparse
import sys

import openroad
import odb

parser = argparse.ArgumentParser(description="Compares a metal-only ECO's spares_used.txt with the spares that its "
                                 'database has in use.')
parser.add_argument('odb')
parser.add_argument('used', help='spares_used.txt of the ECO')
parser.add_argument('--patch', help="the ECO's patch.txt: every pin of a new cell must be on the patch's net")
arguments = parser.parse_args()
BUFFER_KINDS = ('read_buffer', 'load_buffer')
EXTRA_KINDS = BUFFER_KINDS + ('antenna_diode',)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
faults = []


def net_name(iterm):
    net = iterm.getNet()
    return net.getName() if net else None


def tied(name):
    return name is None or name.startswith('spare_tie_')


# SPARES IN USE
# A spare gate is in use when its output has a net, a spare flip-flop when its data input has left
# its tie net, and a spare diode when it has joined a net.
in_use = set()
spares = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith('spare_') or name.startswith('spare_tie_'):
        continue
    spares[name] = inst
    master = inst.getMaster().getName()
    if 'diode' in master:
        used = not tied(net_name(inst.findITerm('DIODE')))
    elif '__sdf' in master:
        used = not tied(net_name(inst.findITerm('D')))
    else:
        signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ('POWER', 'GROUND')]
        driven = any(iterm.isOutputSignal() and iterm.getNet() for iterm in signal)
        untied = [iterm for iterm in signal if iterm.isInputSignal() and not tied(net_name(iterm))]
        used = driven
        if driven != bool(untied):
            output = 'an output net' if driven else 'no output net'
            faults.append(f'{name} has {output} and {len(untied)} inputs off their tie nets')
    if used:
        in_use.add(name)

# RECORD
rows = []
for number, line in enumerate(open(arguments.used), 1):
    if line.startswith('#') or not line.strip():
        continue
    fields = line.split()
    if len(fields) < 5:
        faults.append(f'{arguments.used} line {number} has {len(fields)} fields')
        continue
    rows.append(fields)
serving = {}
for new_cell, kind, spare, spare_kind, *rest in rows:
    if spare not in spares:
        faults.append(f'{spare} ({new_cell}) is not a spare of the database')
        continue
    if spares[spare].getMaster().getName() != spare_kind:
        faults.append(f'{spare} is a {spares[spare].getMaster().getName()}, not {spare_kind}')
    if kind in EXTRA_KINDS:
        continue
    if spare in serving:
        faults.append(f'{spare} serves both {serving[spare]} and {new_cell}')
    if new_cell in serving.values():
        faults.append(f'{new_cell} has more than one spare')
    serving[spare] = new_cell
listed = {row[2] for row in rows}
for name in sorted(in_use - listed):
    faults.append(f'{name} is in use and not in the record')
for name in sorted(listed - in_use):
    faults.append(f'{name} is in the record and not in use')

# READ BUFFERS AND DIODES
# A read or load buffer must drive a pin of the cell that it serves, and a diode must be on a net of
# it.
cell_spare = {new_cell: spare for spare, new_cell in serving.items()}
buffered = {}
for new_cell, kind, spare, spare_kind, *rest in rows:
    if kind not in EXTRA_KINDS or spare not in spares:
        continue
    gate = spares.get(cell_spare.get(new_cell)) or block.findInst(new_cell)
    pin = spares[spare].findITerm('X' if kind in BUFFER_KINDS else 'DIODE')
    gate_nets = {net_name(iterm) for iterm in gate.getITerms()} if gate else set()
    if gate is None or net_name(pin) not in gate_nets:
        faults.append(f'{spare} ({kind}) is on no net of {new_cell}')
    if kind in BUFFER_KINDS:
        buffered.setdefault(new_cell, {})[net_name(pin)] = net_name(spares[spare].findITerm('A'))

# PATCH NETS
# A spare flip-flop keeps its own output net, which carries its chain on, so the patch's name for
# that net stands for the spare's. A pin that a read or load buffer took is on the buffer's output.
checked = 0
if arguments.patch:
    lines = [line.rstrip('\n').split('\t') for line in open(arguments.patch)]
    new_cells = {fields[1] for fields in lines if fields[0] in ('cell', 'flop')}
    connects = [fields[1:4] for fields in lines if fields[0] == 'connect' and fields[1] in cell_spare]
    alias = {}
    for new_cell, pin, net in connects:
        spare = spares[cell_spare[new_cell]]
        if pin == 'Q' and '__sdf' in spare.getMaster().getName():
            alias[net] = net_name(spare.findITerm('Q'))
    for new_cell, pin, net in connects:
        spare = spares[cell_spare[new_cell]]
        iterm = spare.findITerm(pin)
        actual = net_name(iterm) if iterm else None
        expected = alias.get(net, net)
        checked += 1
        if actual != expected and buffered.get(new_cell, {}).get(actual) != expected:
            faults.append(f'{spare.getName()}/{pin} ({new_cell}) is on {actual}, the patch names {net}')
    for name in sorted(new_cells - set(cell_spare)):
        faults.append(f'{name} of the patch has no spare in the record')

print(f'spare record: {len(rows)} rows, {len(listed)} spares listed, {len(in_use)} in use in the database, '
      f'{checked} patch pins compared')
for fault in faults:
    print(f'spare record: {fault}')
print(f'spare record: {"FAIL" if faults else "PASS"}, {len(faults)} faults')
sys.exit(1 if faults else 0)
