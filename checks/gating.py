#!/usr/bin/env python3
# ============================================================================
# gating.py
# Share of flops behind a clock gate
# ============================================================================

import argparse
import re
import sys

TARGET_PCT = 90.0
MAX_TRACE_DEPTH = 64


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pin = None
        self.is_gate = False
        self.gate_output = None

    def buffer_input(self):
        # A buffer or inverter has one input, and its output is that input
        # or its complement
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        if function in (pin, "!" + pin, pin + "'", "(" + pin + ")", "!(" + pin + ")"):
            return pin
        return None


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    cells = {}
    starts = [(m.start(), m.group(1)) for m in
              re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)\s*\{', text)]
    if not starts:
        raise CheckError(f"no cell in Liberty {path}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cell = Cell(name)
        pin_matches = list(re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body))
        for pin_index, match in enumerate(pin_matches):
            pin_end = (pin_matches[pin_index + 1].start()
                       if pin_index + 1 < len(pin_matches) else len(body))
            pin_body = body[match.end():pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            pin = match.group(1)
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                cell.outputs.append(pin)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell.functions[pin] = function.group(1)
                if re.search(r'\bclock_gate_out_pin\s*:\s*true', pin_body):
                    cell.gate_output = pin
        ff = re.search(r'\bff\s*\([^)]*\)\s*\{[^}]*?clocked_on\s*:\s*"([^"]*)"', body)
        if ff:
            cell.clock_pin = ff.group(1).strip()
        if re.search(r'\bclock_gating_integrated_cell\s*:', body):
            cell.is_gate = True
            if cell.gate_output is None and len(cell.outputs) == 1:
                cell.gate_output = cell.outputs[0]
        cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<string>"[^"]*")
    | (?P<punct>[()\[\]{},.;:=#])
    """, re.VERBOSE)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self):
        self.instances = []
        self.aliases = {}

    def root(self, net):
        seen = 0
        while net in self.aliases and self.aliases[net] != net:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise CheckError(f"assign loop at {net}")
        return net


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = tokenize(text, path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ("name", "module"):
            name = tokens[index + 1][1]
            end = index
            while tokens[end] != ("name", "endmodule"):
                end += 1
                if end >= len(tokens):
                    raise CheckError(f"{path}: module {name} has no endmodule")
            modules[name] = (index, end)
            index = end
        index += 1
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    start, end = modules[top]
    return parse_module(tokens[start:end], path)


def parse_net(tokens, index):
    """One net reference: name, name[bit] or a constant. Returns (net, next)."""
    kind, value = tokens[index]
    if kind == "number":
        return "const:" + value, index + 1
    if kind != "name":
        return None, index
    index += 1
    if index < len(tokens) and tokens[index] == ("punct", "["):
        bit = tokens[index + 1][1]
        if tokens[index + 2] != ("punct", "]"):
            return None, index
        value = f"{value}[{bit}]"
        index += 3
    return value, index


def skip_statement(tokens, index):
    while tokens[index] != ("punct", ";"):
        index += 1
    return index + 1


def parse_module(tokens, path):
    netlist = Netlist()
    index = 0
    # module header
    index = skip_statement(tokens, index)
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1",
                    "tri", "parameter", "localparam"}
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "name" and value in declarations:
            index = skip_statement(tokens, index)
            continue
        if kind == "name" and value == "assign":
            left, after = parse_net(tokens, index + 1)
            if left is not None and tokens[after] == ("punct", "="):
                right, after = parse_net(tokens, after + 1)
                if right is not None and tokens[after] == ("punct", ";"):
                    netlist.aliases[left] = right
            index = skip_statement(tokens, index)
            continue
        if kind == "name":
            cell = value
            index += 1
            if tokens[index] == ("punct", "#"):
                depth = 0
                index += 1
                while True:
                    if tokens[index] == ("punct", "("):
                        depth += 1
                    elif tokens[index] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    index += 1
            instance = tokens[index][1]
            index += 1
            if tokens[index] != ("punct", "("):
                raise CheckError(f"{path}: unexpected text after {cell} {instance}")
            pins = {}
            depth = 0
            while True:
                token = tokens[index]
                if token == ("punct", "("):
                    depth += 1
                elif token == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                elif token == ("punct", ".") and depth == 1:
                    pin = tokens[index + 1][1]
                    if tokens[index + 2] != ("punct", "("):
                        raise CheckError(f"{path}: pin {pin} of {instance} has no net")
                    if tokens[index + 3] == ("punct", ")"):
                        index += 4
                        continue
                    net, after = parse_net(tokens, index + 3)
                    if net is not None and tokens[after] == ("punct", ")"):
                        pins[pin] = net
                    index += 2
                    continue
                index += 1
            if tokens[index] != ("punct", ";"):
                raise CheckError(f"{path}: instance {instance} does not end in ';'")
            index += 1
            netlist.instances.append((cell, instance, pins))
            continue
        raise CheckError(f"{path}: unexpected '{value}'")
    return netlist


# ----------------------------------------------------------------------------
# Gated share
# ----------------------------------------------------------------------------

def gated_share(netlist, cells, path):
    drivers = {}
    unknown = set()
    for cell_name, instance, pins in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        for pin in cell.outputs:
            if pin in pins:
                drivers[netlist.root(pins[pin])] = (cell, instance, pins)
    if unknown:
        raise CheckError(f"{path}: cells without Liberty: {' '.join(sorted(unknown))}")

    def behind_gate(net):
        for _ in range(MAX_TRACE_DEPTH):
            driver = drivers.get(netlist.root(net))
            if driver is None:
                return False
            cell, _, pins = driver
            if cell.is_gate:
                return True
            source = cell.buffer_input()
            if source is None or source not in pins:
                return False
            net = pins[source]
        raise CheckError(f"{path}: clock trace deeper than {MAX_TRACE_DEPTH} cells at {net}")

    flops = 0
    gated = 0
    spares = 0
    ungated = []
    for cell_name, instance, pins in netlist.instances:
        cell = cells[cell_name]
        if cell.clock_pin is None:
            continue
        flops += 1
        if cell.clock_pin not in pins:
            raise CheckError(f"{path}: flop {instance} has no {cell.clock_pin} net")
        if behind_gate(pins[cell.clock_pin]):
            gated += 1
            if instance.lstrip("\\").startswith("spare_"):
                spares += 1
        else:
            ungated.append(instance)
    if flops == 0:
        raise CheckError(f"{path}: no flop found")
    return flops, gated, spares, ungated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="chaves_mpr")
    parser.add_argument("--list", metavar="FILE", help="write the ungated flops here")
    args = parser.parse_args()

    failed = False
    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        for path in args.netlists:
            netlist = read_netlist(path, args.top)
            flops, gated, spares, ungated = gated_share(netlist, cells, path)
            share = 100.0 * gated / flops
            verdict = "pass" if share >= TARGET_PCT else "FAIL"
            print(f"gating: {gated} of {flops} flops behind a clock gate "
                  f"({share:.1f}%, target at least {TARGET_PCT:.0f}%) in {path}: {verdict}")
            if spares:
                own = 100.0 * (gated - spares) / (flops - spares)
                print(f"gating: {spares} of the gated flops are spare flops; without them "
                      f"{gated - spares} of {flops - spares} ({own:.1f}%)")
            if args.list:
                with open(args.list, "w") as listing:
                    listing.write("\n".join(sorted(ungated)) + "\n")
            failed = failed or share < TARGET_PCT
    except CheckError as error:
        print(f"gating: FAIL, {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
