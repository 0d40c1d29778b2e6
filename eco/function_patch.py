#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import glob
import os
import random
import re
import sys
import zlib

WIDTH = 1 << 16
BLOCK = 1 << 12
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r'(DFF|SDF|DHL|DLL|ICG)')


def read_liberty(pattern):
    cells = {}
    paths = sorted(glob.glob(pattern))
    if not paths:
        sys.exit('function_patch: no Liberty file matches %s' % pattern)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell \((\w+)\) \{', text):
            following = text.find('\n  cell (', match.end())
            body = text[match.end():following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\n\s*pin \((\w+)\) \{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction : (\w+)', pin.group(2))
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            cells[match.group(1)] = pins
    return cells


def compile_function(text):
    if text in ('0', '1'):
        return compile('MASK' if text == '1' else '0', '<function>', 'eval')
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'value["\1"]', text)
    return compile(text.strip(), '<function>', 'eval')


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def split_items(text):
    items, current, escaped = [], '', False
    for char in text:
        if char == '\\' and not escaped:
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ',' and not escaped:
            items.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


def expand(text, widths):
    text = text.strip()
    if text.startswith('{'):
        text = text[1:-1]
    bits = []
    for item in split_items(text):
        item = item.strip()
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxX]+)$", item)
        if constant:
            width = int(constant.group(1))
            number = int(re.sub('[xX]', '0', constant.group(3)), 2 if constant.group(2) == 'b' else 16)
            bits.extend('#1' if (number >> index) & 1 else '#0' for index in range(width - 1, -1, -1))
            continue
        item = strip(item)
        part = re.match(r'(.*)\[(\d+):(\d+)\]$', item)
        if part and part.group(1) in widths:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            bits.extend('%s[%d]' % (part.group(1), index) for index in range(high, low + step, step))
        elif item in widths:
            bits.extend(widths[item])
        else:
            bits.append(item)
    return bits


class Netlist:
    def __init__(self, path, cells, top):
        self.cells = cells
        self.modules = {}
        with open(path) as handle:
            text = re.sub(r'\(\*.*?\*\)', '', handle.read(), flags=re.S)
        for module in re.finditer(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
            self.modules[strip(module.group(1))] = self.parse_module(module.group(3))
        if top not in self.modules:
            sys.exit('function_patch: %s has no module %s' % (path, top))
        ports, widths, _, _ = self.modules[top]
        self.inputs = ports['input']
        self.outputs = ports['output']
        self.gates = {}
        self.aliases = {}
        self.flatten(top, '', {})

    @staticmethod
    def parse_module(body):
        ports = {'input': [], 'output': []}
        widths = {}
        instances = []
        assigns = []
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire|reg)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if declaration:
                name = strip(declaration.group(5))
                bits = [name]
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    step = -1 if high >= low else 1
                    bits = ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
                widths[name] = bits
                if declaration.group(1) in ports:
                    ports[declaration.group(1)].extend(bits)
                continue
            assign = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
            if assign:
                assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
            if instance:
                connections = {}
                for pin in re.finditer(r'\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)', instance.group(3).strip(), re.S):
                    connections[pin.group(1)] = pin.group(2).strip()
                instances.append((strip(instance.group(1)), strip(instance.group(2)), connections))
                continue
            if not re.match(r'(supply0|supply1|tri|parameter|localparam)\b', statement):
                sys.exit('function_patch: unread statement: %s' % statement[:80])
        return ports, widths, instances, assigns

    def flatten(self, module, prefix, port_map):
        ports, widths, instances, assigns = self.modules[module]

        def net(name):
            if name in ('#0', '#1'):
                return name
            return port_map.get(name, prefix + name)

        def bits(text):
            return [net(bit) for bit in expand(text, widths)]

        for left, right in assigns:
            for target, source in zip(bits(left), bits(right)):
                self.aliases[target] = source
        for cell, name, connections in instances:
            if cell in self.modules:
                _, sub_widths, _, _ = self.modules[cell]
                sub_map = {}
                for pin, text in connections.items():
                    for port_bit, bit in zip(sub_widths[pin], bits(text)):
                        sub_map[port_bit] = bit
                self.flatten(cell, prefix + name + '.', sub_map)
                continue
            pins = {}
            for pin, text in connections.items():
                if not text:
                    continue
                connected = bits(text)
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, bit in enumerate(reversed(connected)):
                        pins['%s[%d]' % (pin, index)] = bit
            self.gates[prefix + name] = (cell, pins)


# The layout separates the levels of a kept module with '/', the synthesis with '.'.
def register_key(name):
    return re.sub(r'_ban_\d+$', '', name.split('$')[0]).replace('/', '.')


class Model:
    """Net values of a netlist under named random stimulus."""

    def __init__(self, netlist, seed, held):
        self.netlist = netlist
        self.cells = netlist.cells
        self.seed = seed
        self.value = {'#0': 0, '#1': MASK}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.compiled = {}
        for port in netlist.inputs:
            self.value[port] = (MASK if held[port] else 0) if port in held else self.free('in:' + port)
        blackboxes = []
        for name, (cell, pins) in netlist.gates.items():
            library = self.cells.get(cell)
            for pin, net in pins.items():
                if library is None or library.get(pin, (None,))[0] == 'input':
                    self.loads.setdefault(net, []).append((name, pin))
            if library is None:
                blackboxes.append((name, pins))
                continue
            if SEQUENTIAL.match(cell):
                self.registers[register_key(name)] = name
                state = self.free('register:' + register_key(name))
                for pin, net in pins.items():
                    direction = library.get(pin, (None,))[0]
                    if direction != 'output':
                        continue
                    if pin == 'QN':
                        self.value[net] = ~state & MASK
                    elif pin == 'Q':
                        self.value[net] = state
                    else:
                        self.value[net] = self.free('clock:%s:%s' % (name.replace('/', '.'), pin))
                continue
            for pin, (direction, function) in library.items():
                if direction == 'output' and pins.get(pin):
                    if function is None:
                        sys.exit('function_patch: %s has no function on %s' % (cell, pin))
                    self.driver[pins[pin]] = (name, pin)
        for target, source in netlist.aliases.items():
            self.driver.setdefault(target, ('=', source))
            self.loads.setdefault(source, []).append(('=', target))
        for name, pins in blackboxes:
            for pin, net in pins.items():
                if net not in self.driver and net not in self.value:
                    self.value[net] = self.free('macro:%s:%s' % (name.replace('/', '.'), pin))

    def free(self, key):
        # Each block of patterns leans every input towards 0 or 1 at random, so that wide
        # conjunctions of control bits, such as a take during the core reset, are met.
        generator = random.Random(zlib.crc32(('%d:%s' % (self.seed, key)).encode()))
        value = 0
        for block in range(WIDTH // BLOCK):
            lean = generator.choice((0, 0, 1, 2))
            bits = generator.getrandbits(BLOCK)
            if lean == 1:
                bits &= generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
            elif lean == 2:
                bits |= generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
            value |= bits << (block * BLOCK)
        return value

    def gate_inputs(self, name):
        cell, pins = self.netlist.gates[name]
        return {pin: pins.get(pin) for pin, (direction, _) in self.cells[cell].items() if direction == 'input'}

    def get(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = self.free('undriven:' + current)
                stack.pop()
                continue
            if source[0] == '=':
                if source[1] in self.value:
                    self.value[current] = self.value[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            name, pin = source
            inputs = self.gate_inputs(name)
            missing = [bit for bit in inputs.values() if bit and bit not in self.value]
            if missing:
                stack.extend(missing)
                continue
            cell = self.netlist.gates[name][0]
            function = self.cells[cell][pin][1]
            if function not in self.compiled:
                self.compiled[function] = compile_function(function)
            values = {input_pin: self.value[bit] if bit else 0 for input_pin, bit in inputs.items()}
            self.value[current] = eval(self.compiled[function], {'MASK': MASK}, {'value': values}) & MASK
            stack.pop()
        return self.value[net]

    def next_states(self):
        states = {}
        for key, name in self.registers.items():
            pins = self.netlist.gates[name][1]
            if pins.get('D'):
                states[key] = self.get(pins['D'])
        return states

    def function(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == '=':
            return None
        name, pin = source
        return self.cells[self.netlist.gates[name][0]][pin][1]

    def root(self, net):
        """the net above any buffers and feed-throughs"""
        while True:
            source = self.driver.get(net)
            if source is None:
                return net
            if source[0] == '=':
                net = source[1]
                continue
            if self.function(net) != 'A':
                return net
            net = self.gate_inputs(source[0])['A']

    def leaves(self, net):
        """load pins of a net, through any buffers and feed-throughs below it"""
        found = []
        for name, pin in self.loads.get(net, []):
            if name == '=':
                found.extend(self.leaves(pin))
                continue
            cell, pins = self.netlist.gates[name]
            library = self.cells.get(cell)
            if library and not SEQUENTIAL.match(cell) and pin == 'A' and any(
                    direction == 'output' and function == 'A' for direction, function in library.values()):
                output = [p for p, (direction, _) in library.items() if direction == 'output'][0]
                if pins.get(output):
                    found.extend(self.leaves(pins[output]))
                continue
            found.append((name, pin))
        return found


def symmetric(cells, cell, pin_a, pin_b, output):
    function = compile_function(cells[cell][output][1])
    inputs = [pin for pin, (direction, _) in cells[cell].items() if direction == 'input']
    generator = random.Random(1)
    values = {pin: generator.getrandbits(64) for pin in inputs}
    swapped = dict(values)
    swapped[pin_a], swapped[pin_b] = values[pin_b], values[pin_a]
    return eval(function, {'MASK': MASK}, {'value': values}) == eval(function, {'MASK': MASK}, {'value': swapped})


# Registers whose next state differs are traced back from their D pins through both netlists
# while the cells agree in function. Where they stop agreeing, the target's cone is copied down to
# nets whose values the layout already carries, and the layout's pins move onto the copy.
class Patch:
    def __init__(self, old, new, cells):
        self.old, self.new, self.cells = old, new, cells
        self.by_value = {}
        for net, value in old.value.items():
            if net.startswith('#'):
                continue
            best = self.by_value.get(value)
            if best is None or self.preference(net) < self.preference(best):
                self.by_value[value] = net
        self.copies = {}
        self.moves = {}
        self.visited = set()
        self.whole_trees = False

    def preference(self, net):
        """a driven net with few loads is the cheapest to tap"""
        driven = net in self.old.driver and self.old.driver[net][0] != '='
        return (0 if driven else 1, len(self.old.loads.get(net, [])), net)

    def pair(self, new_net, old_net, sink):
        new_value = self.new.get(new_net)
        if new_value == self.old.get(old_net):
            return
        if new_value in self.by_value:
            self.move(sink, ('old', self.by_value[new_value]))
            return
        new_root, old_root = self.new.root(new_net), self.old.root(old_net)
        key = (new_root, old_root, sink)
        if key in self.visited:
            return
        self.visited.add(key)
        new_function, old_function = self.new.function(new_root), self.old.function(old_root)
        if new_function is not None and new_function == old_function:
            new_gate = self.new.driver[new_root][0]
            old_gate = self.old.driver[old_root][0]
            for new_pin, old_pin in self.pin_pairs(new_gate, old_gate, self.new.driver[new_root][1]):
                self.pair(self.new.gate_inputs(new_gate)[new_pin], self.old.gate_inputs(old_gate)[old_pin],
                          (old_gate, old_pin))
            return
        self.copy(new_root)
        self.move(sink, ('new', new_root))

    def pin_pairs(self, new_gate, old_gate, output):
        new_inputs = self.new.gate_inputs(new_gate)
        old_inputs = self.old.gate_inputs(old_gate)
        cell = self.new.netlist.gates[new_gate][0]
        pairs = {}
        free_old = [pin for pin in old_inputs]
        for new_pin, net in new_inputs.items():
            value = self.new.get(net)
            for old_pin in free_old:
                if self.old.get(old_inputs[old_pin]) == value and (
                        old_pin == new_pin or symmetric(self.cells, cell, new_pin, old_pin, output)):
                    pairs[new_pin] = old_pin
                    free_old.remove(old_pin)
                    break
        for new_pin in new_inputs:
            if new_pin in pairs:
                continue
            choice = new_pin if new_pin in free_old else next(
                pin for pin in free_old if symmetric(self.cells, cell, new_pin, pin, output))
            pairs[new_pin] = choice
            free_old.remove(choice)
        return pairs.items()

    def copy(self, net):
        if net in self.copies or self.new.get(net) in self.by_value:
            return
        source = self.new.driver.get(net)
        if source is None:
            sys.exit('function_patch: new net %s has no driver and no equal in the layout' % net)
        if source[0] == '=':
            self.copies[net] = ('=', source[1])
            self.copy(source[1])
            return
        self.copies[net] = source
        for input_net in self.new.gate_inputs(source[0]).values():
            if input_net:
                self.copy(input_net)

    def move(self, sink, target):
        self.moves[sink] = target

    def layout_net(self, net):
        """the layout's net for a net of the new netlist"""
        if net in self.copies:
            source = self.copies[net]
            return self.layout_net(source[1]) if source[0] == '=' else 'eco_function_' + net
        return self.by_value[self.new.get(net)]

    def edits(self):
        """new cells, and pin moves, with a whole buffer tree moved at its root where every leaf moves"""
        cells = []
        for net, source in sorted(self.copies.items()):
            if source[0] == '=':
                continue
            gate, _ = source
            cell, pins = self.new.netlist.gates[gate]
            connections = {}
            library = self.cells[cell]
            for pin, bit in pins.items():
                if library[pin][0] == 'output':
                    connections[pin] = 'eco_function_' + bit
                else:
                    connections[pin] = self.layout_net(bit)
            cells.append(('eco_function_' + gate.replace('.', '_'), cell, connections))
        targets = {}
        for sink, (kind, net) in self.moves.items():
            targets.setdefault((kind, net), []).append(sink)
        moves = []
        for (kind, net), sinks in sorted(targets.items()):
            layout = net if kind == 'old' else self.layout_net(net)
            by_root = {}
            for gate, pin in sinks:
                by_root.setdefault(self.old.root(self.old.gate_inputs(gate)[pin]), []).append((gate, pin))
            for root, group in sorted(by_root.items()):
                owned = root in self.old.driver and self.old.driver[root][0] != '='
                leaves = self.old.leaves(root)
                if owned and (sorted(leaves) == sorted(group) or (self.whole_trees and len(group) * 2 > len(leaves))):
                    moves.extend((gate, pin, layout) for gate, pin in self.old.loads.get(root, []) if gate != '=')
                else:
                    moves.extend((gate, pin, layout) for gate, pin in group)
        return cells, moves


def apply(netlist, cells, moves):
    for name, cell, connections in cells:
        netlist.gates[name] = (cell, dict(connections))
    for gate, pin, net in moves:
        netlist.gates[gate][1][pin] = net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='netlist of the laid-out design')
    parser.add_argument('--target', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', required=True, help='glob of the Liberty files that give cell functions')
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1, held in both netlists')
    parser.add_argument('--ignore-output', action='append', default=[], help='glob of outputs that only the layout drives')
    parser.add_argument('--output', required=True, help='Tcl file of the edits')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, level = item.split('=')
        held[port] = int(level)
    layout = Netlist(arguments.layout, cells, arguments.top)
    target = Netlist(arguments.target, cells, arguments.top)
    old = Model(layout, 1, held)
    new = Model(target, 1, held)
    old_states, new_states = old.next_states(), new.next_states()
    missing = sorted(set(new_states) ^ set(old_states))
    if missing:
        sys.exit('function_patch: registers in one netlist only: %s' % ' '.join(missing[:10]))
    changed = sorted(key for key in new_states if new_states[key] != old_states[key])
    compared = [port for port in target.outputs if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore_output)]
    outputs = [port for port in compared if new.get(port) != old.get(port)]
    print('registers %d, changed %d, outputs changed %d' % (len(new_states), len(changed), len(outputs)))

    patch = Patch(old, new, cells)
    for key in changed:
        gate = old.registers[key]
        patch.pair(target.gates[new.registers[key]][1]['D'], layout.gates[gate][1]['D'], (gate, 'D'))
    for port in outputs:
        sys.exit('function_patch: output %s changes, which this patch does not trace' % port)
    # A buffer tree whose loads mostly move is moved whole at its root, which keeps its buffers,
    # provided that the patched layout still agrees with the target. Else only the traced pins move.
    original = {name: (cell, dict(pins)) for name, (cell, pins) in layout.gates.items()}
    for whole_trees in (True, False):
        patch.whole_trees = whole_trees
        new_cells, moves = patch.edits()
        layout.gates = {name: (cell, dict(pins)) for name, (cell, pins) in original.items()}
        apply(layout, new_cells, moves)
        wrong = []
        for seed in (2, 3):
            check_old = Model(layout, seed, held)
            check_new = Model(target, seed, held)
            old_states, new_states = check_old.next_states(), check_new.next_states()
            wrong += [key for key in new_states if new_states[key] != old_states[key]]
            wrong += [port for port in compared if check_new.get(port) != check_old.get(port)]
        print('%s: new cells %d, moved pins %d, differences %d' % (
            'whole buffer trees' if whole_trees else 'traced pins', len(new_cells), len(moves), len(wrong)))
        if not wrong:
            break
    if wrong:
        sys.exit('function_patch: patched layout differs at %d points: %s' % (len(wrong), ' '.join(sorted(set(wrong))[:10])))
    print('patched layout agrees with the target at every register and output')

    with open(arguments.output, 'w') as handle:
        handle.write('# generated by eco/function_patch.py from %s and %s\n' % (arguments.layout, arguments.target))
        handle.write('set function_cells {\n')
        for name, cell, connections in new_cells:
            pins = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(connections.items()))
            handle.write('  {{%s} %s {%s}}\n' % (name, cell, pins))
        handle.write('}\nset function_moves {\n')
        for gate, pin, net in moves:
            handle.write('  {{%s} %s {%s}}\n' % (gate, pin, net))
        handle.write('}\n')


if __name__ == '__main__':
    main()
