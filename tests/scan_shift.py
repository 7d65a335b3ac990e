#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUFx|HB\dxp67|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")
LOCKUP = re.compile(r"^DLLx\d_")
SPARE = re.compile(r"^(u_part\d+/)?spare_\d\d_\d\d$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []              # (master, name, {pin: [bit nets]})
        self.assigns = []                # (left bits, right bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parenthesised()
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("specify", "function", "task", "initial", "always", "generate", "table"):
                closing = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                           "generate": "endgenerate", "table": "endtable"}.get(value)
                if closing:
                    while self.take() != closing:
                        pass
                else:
                    self.skip_to(";")
            elif kind == "directive" or value in ("parameter", "localparam", "timeunit", "timeprecision"):
                self.take()
                if kind != "directive":
                    self.skip_to(";")
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read '{value}'")

    def skip_parenthesised(self):
        if self.peek()[1] == "#":
            self.take("#")
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek()[1] != ")":
            value = self.peek()[1]
            if value in ("input", "output", "inout"):
                direction = self.take()
                width = None
                continue
            if value in ("wire", "logic", "reg", "signed"):
                self.take()
                continue
            if value == "[":
                width = self.range()
                continue
            if value == ",":
                self.take()
                continue
            name = self.take()
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if width:
                    module.ranges[name] = width
        self.take(")")

    def declaration(self, module, direction):
        width = None
        while True:
            value = self.peek()[1]
            if value in ("wire", "logic", "reg", "signed"):
                self.take()
            elif value == "[":
                width = self.range()
            else:
                break
        while True:
            name = self.take()
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if width:
                module.ranges[name] = width
            if self.peek()[1] == "=":
                self.skip_to(";")
                return
            separator = self.take()
            if separator == ";":
                return

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.skip_parenthesised()
        # Gate primitives in the kit's models have no instance name and connect by position.
        name = self.take() if self.peek()[1] != "(" else None
        if self.peek()[1] == "[":
            self.range()
        if name is None or self.peek(1)[1] != ".":
            self.skip_parenthesised()
            self.take(";")
            return
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        return [f"1'b{'1' if int(text) else '0'}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    return modules


# CONNECTIVITY
class Design:
    """Bit-level connectivity of one module: every pin and port on a net."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                parent[find(a)] = find(b)
        self.loads = defaultdict(list)           # net -> [(instance, pin)]
        self.driver = {}                         # net -> (instance, pin)
        self.pins = {}                           # instance -> {pin: [nets]}
        self.master = {}
        for master, name, pins in module.instances:
            self.master[name] = master
            self.pins[name] = {}
            model = self.masters.get(master)
            directions = self.directions_of(master)
            for pin, nets in pins.items():
                high, low = model.ranges[pin] if model and pin in model.ranges else (len(nets) - 1, 0)
                step = -1 if high >= low else 1
                for position, net in enumerate(nets):
                    net = find(net)
                    pin_bit = pin if len(nets) == 1 and pin not in (model.ranges if model else {}) \
                        else f"{pin}[{high + step * position}]"
                    self.pins[name][pin_bit] = net
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.port_nets = {}
        for port in module.ports:
            bits = [port] if port not in module.ranges else \
                [f"{port}[{index}]" for index in range(*ordered(module.ranges[port]))]
            for bit in bits:
                self.port_nets[bit] = find(bit)

    def directions_of(self, master):
        model = self.masters.get(master)
        if model is None:
            if BUFFER.match(master) or INVERTER.match(master) or SCAN_FLOP.match(master) or LOCKUP.match(master) \
                    or master.startswith("ICG"):
                raise NetlistError(f"no model gives the pins of {master}")
            return {}
        return model.directions

    def net(self, instance, pin):
        return self.pins[instance].get(pin)


def ordered(pair):
    high, low = pair
    return (low, high + 1) if high >= low else (high, low + 1)


def master_twin(name, masters):
    if name in masters:
        return masters[name]
    rvt = VT_SUFFIX.sub("_ASAP7_75t_R", name)
    return masters.get(rvt)


# CHAIN TRACE
def next_stop(design, net, partition_name, output_ports):
    """Follows a net through buffers, inverters and lockup latches to the scan stops it reaches."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, port_net in output_ports.items():
            if port_net == net:
                stops.append(("port", port, inverted))
        for instance, pin in design.loads.get(net, []):
            master = design.master[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif master == partition_name and pin.startswith("scan_in["):
                stops.append(("partition", f"{instance}/{pin}", inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = design.net(instance, "Y")
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
            elif LOCKUP.match(master) and pin == "D":
                # A lockup latch passes its input within the same shift cycle.
                output = design.net(instance, "Q")
                if output is not None:
                    pending.append((output, inverted))
    return stops


def clock_port(design, instance, pin, input_ports):
    """The input port that clocks a pin, back through buffers, inverters and clock gates."""
    net = design.net(instance, pin)
    for _ in range(64):
        for port, port_net in input_ports.items():
            if port_net == net:
                return port
        if net not in design.driver:
            return None
        driver, _pin = design.driver[net]
        master = design.master[driver]
        if master.startswith("ICG"):
            net = design.net(driver, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.net(driver, "A")
        else:
            return None
    return None


def trace(design, partition_name, partition_table, scan_in, scan_out):
    inputs = {port: net for port, net in design.port_nets.items() if design.module.directions.get(port.split("[")[0]) == "input"}
    outputs = {port: net for port, net in design.port_nets.items() if port.startswith(f"{scan_out}[")}
    chain_count = len([port for port in inputs if port.startswith(f"{scan_in}[")])
    chains = []
    problems = []
    on_chain = set()
    for index in range(chain_count):
        net = design.port_nets[f"{scan_in}[{index}]"]
        length = 0
        inverted = 0
        clocks = set()
        flops = []
        end = None
        while True:
            stops = next_stop(design, net, partition_name, outputs)
            if len(stops) != 1:
                problems.append(f"chain {index}: {len(stops)} scan stops after {length} flops "
                                f"({', '.join(stop[1] for stop in stops[:4]) or 'none'})")
                break
            kind, name, path_inverted = stops[0]
            inverted ^= path_inverted
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in on_chain:
                    problems.append(f"chain {index}: {name} is reached twice")
                    break
                on_chain.add(name)
                flops.append(name)
                length += 1
                inverted ^= 1                    # the scan flops have only QN
                clocks.add(clock_port(design, name, "CLK", inputs))
                net = design.net(name, "QN")
            else:
                instance, pin = name.rsplit("/", 1)
                part_chain = int(pin[len("scan_in["):-1])
                if partition_table is None:
                    problems.append(f"chain {index}: no chain table for {instance}")
                    break
                if part_chain != index:
                    problems.append(f"chain {index}: enters {instance} on scan_in[{part_chain}]")
                    break
                record = partition_table["chains"][part_chain]
                length += record["length"]
                inverted ^= record["inverted"]
                clocks.add(clock_port(design, instance, partition_table["clock"], inputs))
                flops.append(f"{instance}:{record['length']}")
                net = design.net(instance, f"scan_out[{part_chain}]")
            if net is None:
                problems.append(f"chain {index}: {flops[-1]} drives no net")
                break
        if end is not None and end != f"{scan_out}[{index}]":
            problems.append(f"chain {index}: ends on {end}, not {scan_out}[{index}]")
        if None in clocks or len(clocks) != 1:
            problems.append(f"chain {index}: clocked by {sorted(str(clock) for clock in clocks)}")
        chains.append({"index": index, "length": length, "inverted": inverted,
                       "clock": sorted(str(clock) for clock in clocks)[0] if clocks else None,
                       "end": end, "members": flops})

    # Spare flops (spare_GG_MM) stay out of the chains by design, with SI and
    # SE tied low, and are counted apart.
    scan_flops = {name for name, master in design.master.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if SPARE.match(name)}
    if spares & on_chain:
        problems.append(f"{len(spares & on_chain)} spare flops on a chain ({', '.join(sorted(spares & on_chain)[:3])})")
    missing = sorted(scan_flops - spares - on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain ({', '.join(missing[:3])})")
    return chains, problems


# COMMANDS
def design_of(netlist_paths, top, model_files):
    modules = read_modules(netlist_paths)
    if top not in modules:
        raise NetlistError(f"no module {top} in {' '.join(map(str, netlist_paths))}")
    masters = read_modules(model_files)
    for name, module in modules.items():
        masters[name] = module
    lookup = {}
    for master, _name, _pins in modules[top].instances:
        model = master_twin(master, masters)
        if model is not None:
            lookup[master] = model
    return Design(modules[top], lookup), modules


def command_trace(arguments):
    design, _modules = design_of(arguments.netlist, arguments.top, arguments.models)
    partition_table = None
    if arguments.partition_table:
        partition_table = json.loads(Path(arguments.partition_table).read_text())
    chains, problems = trace(design, arguments.partition, partition_table, "scan_in", "scan_out")

    if arguments.record:
        recorded = [int(value) for value in Path(arguments.record).read_text().split()]
        traced = [chain["length"] for chain in chains]
        if recorded != traced:
            problems.append(f"chain lengths {traced} differ from the layout's record {recorded}")

    table = {"top": arguments.top, "netlist": arguments.netlist[0], "clock": arguments.clock,
             "chains": [{key: chain[key] for key in ("index", "length", "inverted", "clock")} for chain in chains]}
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, clock {chain['clock']}, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}, ends on {chain['end']}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan_trace: {'FAIL' if problems else 'PASS'}, {len(chains)} chains of {arguments.top}")
    if problems:
        return 1
    Path(arguments.table).write_text(json.dumps(table, indent=1) + "\n")
    if arguments.header:
        write_header(table, Path(arguments.header), arguments.register_clock)
    return 0


def write_header(table, path, register_clock):
    chains = table["chains"]
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"localparam bit INVERTED [CHAINS] = {array(chain['inverted'] for chain in chains)};",
        f"localparam bit ON_REGISTER_CLOCK [CHAINS] = {array(int(chain['clock'] == register_clock) for chain in chains)};",
    ]
    path.write_text("\n".join(lines) + "\n")


def command_models(arguments):
    """Thin wrappers that give the L and SL cells the function of their RVT twins, and empty physical cells."""
    masters = read_modules(arguments.models)
    modules = read_modules(arguments.netlist)
    used = {}
    for module in modules.values():
        for master, _name, pins in module.instances:
            used.setdefault(master, set()).update(pins)
    defined = set(masters) | set(modules)
    lines = []
    for master in sorted(used):
        if master in defined or master in arguments.provided:
            continue
        rvt = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if rvt in masters and rvt != master:
            model = masters[rvt]
            ports = model.ports
            declarations = "".join(f"  {model.directions[port]} {port};\n" for port in ports)
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"module {master} ({', '.join(ports)});\n{declarations}  {rvt} twin ({connections});\nendmodule\n")
        elif not used[master]:
            lines.append(f"module {master};\nendmodule\n")
        else:
            print(f"FAIL no model for {master}")
            return 1
    Path(arguments.out).write_text("\n".join(lines))
    print(f"{len(lines)} wrapper modules in {arguments.out}")
    return 0


def command_break(arguments):
    """Writes a copy of a netlist in which two flops of one chain have their SI nets swapped."""
    text = Path(arguments.netlist[0]).read_text()
    table = json.loads(Path(arguments.table).read_text())
    design, _modules = design_of(arguments.netlist, table["top"], arguments.models)
    partition_table = json.loads(Path(arguments.partition_table).read_text()) if arguments.partition_table else None
    chains, problems = trace(design, arguments.partition, partition_table, "scan_in", "scan_out")
    if problems:
        print("\n".join(problems))
        return 1
    members = [name for name in chains[arguments.chain]["members"] if ":" not in name]
    first = members[len(members) // 3]
    second = members[2 * len(members) // 3]
    edits = []
    for name in (first, second):
        pattern = re.compile(r"SDF\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.DOTALL)
        match = pattern.search(text)
        if not match:
            print(f"FAIL {name} not found in {arguments.netlist[0]}")
            return 1
        si = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        edits.append((match.start(1) + si.start(1), match.start(1) + si.end(1), si.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(edits)
    broken = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(arguments.out).write_text(broken)
    print(f"chain {arguments.chain}: SI of {first} and {second} swapped in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first")
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--clock", required=True, help="the clock port of this level")
    trace_parser.add_argument("--register-clock", default="clk_reg")
    trace_parser.add_argument("--partition", default="msc_part")
    trace_parser.add_argument("--partition-table")
    trace_parser.add_argument("--record")
    trace_parser.add_argument("--table", required=True)
    trace_parser.add_argument("--header")
    trace_parser.add_argument("--models", nargs="+", required=True)

    models_parser = commands.add_parser("models")
    models_parser.add_argument("--netlist", nargs="+", required=True)
    models_parser.add_argument("--models", nargs="+", required=True)
    models_parser.add_argument("--provided", nargs="*", default=[])
    models_parser.add_argument("--out", required=True)

    break_parser = commands.add_parser("break")
    break_parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first")
    break_parser.add_argument("--table", required=True)
    break_parser.add_argument("--partition-table")
    break_parser.add_argument("--chain", type=int, default=0)
    break_parser.add_argument("--partition", default="msc_part")
    break_parser.add_argument("--out", required=True)
    break_parser.add_argument("--models", nargs="+", required=True)

    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "models": command_models, "break": command_break}[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print(f"scan_{arguments.command}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
