#!/usr/bin/env python3
import argparse
import random
import re
import sys


class NetlistError(Exception):
    pass


# PARSING
# The netlists come from OpenROAD's write_verilog: flat modules, named pin connections,
# escaped identifiers, bus bits and concatenations on hierarchical instances.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:60]!r}")
        position = match.end()
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:60]!r}")
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, msb, lsb, name) in declaration order
        self.instances = []      # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []        # (lhs bit, rhs bit)
        self.ranges = {}         # bus name to (msb, lsb), ports and wires

    def port(self, name):
        for entry in self.ports:
            if entry[3] == name:
                return entry
        return None

    def port_bits(self, name):
        direction, msb, lsb, _ = self.port(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def parse_expression(module, items):
    """Net bits of a connection, most significant first."""
    if items and items[0] == "{":
        if items[-1] != "}":
            raise NetlistError("unbalanced concatenation")
        items = items[1:-1]
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item == ",":
            position += 1
            continue
        if position + 3 < len(items) and items[position + 1:position + 2] == ["["] and items[position + 3] == "]":
            bits.append(f"{item}[{items[position + 2]}]")
            position += 4
            continue
        if "'" in item:
            bits.extend(constant_bits(item))
        elif item in module.ranges:
            msb, lsb = module.ranges[item]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{item}[{index}]" for index in range(msb, lsb + step, step))
        elif item not in ("[", "]", "(", ")", "{", "}", ",", ";", ".", ":", "="):
            bits.append(item)
        else:
            raise NetlistError(f"connection {' '.join(items)} not understood")
        position += 1
    return bits


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens_of(handle.read())
        words.append("endmodule")
        index = 0
        while index < len(words) - 1:
            if words[index] != "module":
                raise NetlistError(f"{path}: expected module, found {words[index]}")
            module = Module(words[index + 1])
            index += 2
            while words[index] != ";":
                index += 1
            index += 1
            while words[index] != "endmodule":
                statement = []
                while words[index] != ";":
                    statement.append(words[index])
                    index += 1
                    if index == len(words) - 1:
                        raise NetlistError(f"{path}: file ends inside module {module.name}")
                index += 1
                add_statement(module, statement, path)
            if index == len(words) - 1:
                raise NetlistError(f"{path}: module {module.name} has no endmodule")
            index += 1
            modules[module.name] = module
    return modules


def add_statement(module, statement, path):
    head = statement[0]
    if head in ("input", "output", "inout"):
        msb = lsb = None
        rest = statement[1:]
        if rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name != ",":
                module.ports.append((head, msb, lsb, name))
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
        return
    if head == "wire":
        if statement[1] == "[":
            for name in statement[6:]:
                if name != ",":
                    module.ranges[name] = (int(statement[2]), int(statement[4]))
        return
    if head == "assign":
        equal = statement.index("=")
        lhs = parse_expression(module, statement[1:equal])
        rhs = parse_expression(module, statement[equal + 1:])
        if len(lhs) != len(rhs):
            raise NetlistError(f"{path}: assign widths differ in {' '.join(statement)}")
        module.assigns.extend(zip(lhs, rhs))
        return
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: instance {name} not understood")
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{path}: pin list of {name} not understood")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = parse_expression(module, body[position + 3:end])
        position = end + 1
    module.instances.append((master, name, pins))


def find_top(modules, name):
    if name not in modules:
        raise NetlistError(f"module {name} not found in the netlist")
    return modules[name]


# PORTS
# Taps, fill and decaps carry no signal pins and get empty modules if a netlist keeps them.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PORTS = {"scan_in", "scan_out", "scan_en", "test_mode"}
CLOCK_RESET = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n"}


def width_text(msb, lsb):
    return "" if msb is None else f"[{msb}:{lsb}] "


def write_dut(module, path):
    """Testbench signals, the DUT instance and a task that idles every other input."""
    lines = []
    for direction, msb, lsb, name in module.ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} {width_text(msb, lsb)}{name};")
    lines.append("")
    lines.append(f"{module.name} u_dut (")
    connections = [f"  .{name}({name})" for _, _, _, name in module.ports]
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    lines.append("task automatic idle_inputs();")
    for direction, msb, lsb, name in module.ports:
        if direction == "input" and name not in SCAN_PORTS | CLOCK_RESET:
            lines.append(f"  {name} = '0;")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def payload_owner(module, name):
    """The valid output that qualifies a payload output, or None for a control output."""
    outputs = {entry[3] for entry in module.ports if entry[0] == "output"}
    if name.endswith("valid") or name.endswith("ready"):
        return None
    axi = re.match(r"^(.*_(?:aw|w|ar))[a-z]+$", name)
    if axi and axi.group(1) + "valid" in outputs:
        return axi.group(1) + "valid"
    cut = name.rfind("_")
    while cut > 0:
        valid = name[:cut] + "_valid"
        if valid in outputs:
            return valid
        cut = name.rfind("_", 0, cut)
    return None


def classify_outputs(module):
    control, payload, test = [], [], []
    for direction, msb, lsb, name in module.ports:
        if direction != "output":
            continue
        if name in SCAN_PORTS:
            test.append(name)
            continue
        owner = payload_owner(module, name)
        if owner is None:
            control.append(name)
        else:
            payload.append((name, owner))
    return control, payload, test


def write_reset_checks(module, path, report):
    control, payload, test = classify_outputs(module)
    names = control + [name for name, owner in payload]
    lines = [f"localparam int CONTROL_OUTPUTS = {len(control)};",
             f"localparam int CHECKED_OUTPUTS = {len(names)};",
             "",
             "function automatic string output_name(int index);",
             "  case (index)"]
    for index, name in enumerate(names):
        lines.append(f"    {index}: return \"{name}\";")
    lines += ["    default: return \"?\";",
              "  endcase",
              "endfunction",
              "",
              "task automatic check_outputs(input string label);"]
    for index, name in enumerate(control):
        lines.append(f"  if ((^{name}) === 1'bx) flag_unknown({index}, label, $sformatf(\"%b\", {name}));")
    for index, (name, owner) in enumerate(payload, len(control)):
        lines.append(f"  if ({owner} === 1'b1 && (^{name}) === 1'bx) flag_unknown({index}, label, $sformatf(\"%b\", {name}));")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic int unknown_controls();")
    lines.append("  int count = 0;")
    for name in control:
        lines.append(f"  if ((^{name}) === 1'bx) count++;")
    lines.append("  return count;")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(report, "w") as handle:
        for name in control:
            handle.write(f"control {name}\n")
        for name, owner in payload:
            handle.write(f"payload {name} while {owner}\n")
        for name in test:
            handle.write(f"test {name}\n")
    return control, payload, test


# SCAN STRUCTURE
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.ports = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if master in modules:
                    sub_bits = modules[master].port_bits(pin)
                    if len(sub_bits) != len(bits):
                        raise NetlistError(f"{name}.{pin} has {len(bits)} bits, {master} declares {len(sub_bits)}")
                    for sub_bit, net in zip(sub_bits, bits):
                        self.loads.setdefault(net, []).append((master, name, pin, sub_bit))
                else:
                    for net in bits:
                        self.loads.setdefault(net, []).append((master, name, pin, None))
        self.by_name = {name: (master, pins) for master, name, pins in module.instances}
        for lhs, rhs in module.assigns:
            self.loads.setdefault(rhs, []).append(("assign", lhs, "A", None))
        for direction, msb, lsb, name in module.ports:
            for bit in module.port_bits(name):
                self.ports[bit] = direction

    def output_net(self, instance, pin):
        if instance[0] == "assign":
            return instance[1]
        master, pins = self.by_name[instance[1]]
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def reach(self, net):
        """Scan elements and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for master, name, pin, sub_bit in self.loads.get(net, []):
                if master == "assign":
                    pending.append((name, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LATCH.match(master) and pin == "D" and name.startswith("scan_lockup_"):
                    found.append(("latch", name, inversions))
                elif master in self.modules and sub_bit.startswith("scan_in["):
                    found.append(("block", (name, master, sub_bit), inversions))
                elif BUFFER.match(master) and pin == "A":
                    output = self.output_net((master, name), "Y")
                    if output:
                        pending.append((output, inversions))
                elif INVERTER.match(master) and pin == "A":
                    output = self.output_net((master, name), "Y")
                    if output:
                        pending.append((output, inversions + 1))
        return found


def trace_module(module, modules, block_chains):
    """Per scan_in bit: flops, latches, inversions and the scan_out bit that it ends on."""
    if module.port("scan_in") is None or module.port("scan_out") is None:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    connectivity = Connectivity(module, modules)
    ins = list(reversed(module.port_bits("scan_in")))
    chains = []
    visited_flops = {}
    visited_blocks = {}
    for index, start in enumerate(ins):
        flops = latches = inversions = 0
        blocks = []
        net = start
        end = None
        problem = None
        for _ in range(200000):
            found = connectivity.reach(net)
            elements = [entry for entry in found if entry[0] != "port"]
            ports = [entry for entry in found if entry[0] == "port"]
            if len(elements) > 1:
                problem = f"net {net} feeds {len(elements)} scan inputs"
                break
            if not elements:
                if len(ports) == 1:
                    end = ports[0][1]
                    inversions += ports[0][2]
                elif len(ports) > 1:
                    problem = f"net {net} reaches {len(ports)} output ports"
                else:
                    problem = f"net {net} reaches no scan input or scan_out"
                break
            kind, item, extra = elements[0]
            inversions += extra
            if kind == "flop":
                if item in visited_flops:
                    problem = f"flop {item} already on chain {visited_flops[item]}"
                    break
                visited_flops[item] = index
                flops += 1
                inversions += 1
                net = connectivity.output_net(("cell", item), "QN")
            elif kind == "latch":
                latches += 1
                net = connectivity.output_net(("cell", item), "Q")
            else:
                name, master, sub_bit = item
                sub_index = int(sub_bit[len("scan_in["):-1])
                sub = block_chains[master][sub_index]
                if sub["problem"]:
                    problem = f"{name} chain {sub_index}: {sub['problem']}"
                    break
                key = (name, sub_index)
                if key in visited_blocks:
                    problem = f"{name} chain {sub_index} entered twice"
                    break
                visited_blocks[key] = index
                blocks.append(f"{name}:{sub_index}")
                flops += sub["flops"]
                latches += sub["latches"]
                inversions += sub["inversions"]
                out_index = int(sub["end"][len("scan_out["):-1])
                out_bits = list(reversed(modules[master].port_bits("scan_out")))
                nets = connectivity.by_name[name][1].get("scan_out", [])
                nets = list(reversed(nets))
                if out_index >= len(nets) or len(nets) != len(out_bits):
                    problem = f"{name} scan_out not connected"
                    break
                net = nets[out_index]
            if net is None:
                problem = f"scan element output not connected after {flops} flops"
                break
        else:
            problem = "chain does not end"
        chains.append({"index": index, "flops": flops, "latches": latches, "inversions": inversions,
                       "end": end, "blocks": blocks, "problem": problem})
    all_flops = [name for master, name, pins in module.instances if SCAN_FLOP.match(master)]
    missing = [name for name in all_flops if name not in visited_flops]
    all_blocks = []
    for master, name, pins in module.instances:
        if master in block_chains:
            all_blocks += [(name, chain) for chain in range(len(block_chains[master]))]
    missing_blocks = [f"{name}:{chain}" for name, chain in all_blocks if (name, chain) not in visited_blocks]
    return chains, missing, missing_blocks, len(all_flops)


def structure(args):
    modules = parse_netlist(args.netlist)
    block_chains = {}
    faults = []
    if args.block:
        block = find_top(modules, args.block)
        chains, missing, missing_blocks, total = trace_module(block, modules, {})
        block_chains[args.block] = chains
        for chain in chains:
            if chain["problem"]:
                faults.append(f"{args.block} chain {chain['index']}: {chain['problem']}")
        if missing:
            faults.append(f"{args.block}: {len(missing)} of {total} scan flops on no chain (first {missing[0]})")
    top = find_top(modules, args.top)
    chains, missing, missing_blocks, total = trace_module(top, modules, block_chains)
    if missing:
        faults.append(f"{args.top}: {len(missing)} of {total} scan flops on no chain (first {missing[0]})")
    if missing_blocks:
        faults.append(f"{args.top}: block chains on no chain: {' '.join(missing_blocks[:6])}")
    with open(args.output, "w") as handle:
        for chain in chains:
            expected_end = f"scan_out[{chain['index']}]"
            if chain["problem"]:
                faults.append(f"chain {chain['index']}: {chain['problem']}")
            elif chain["end"] != expected_end:
                faults.append(f"chain {chain['index']} ends on {chain['end']}, not {expected_end}")
            handle.write(f"{chain['index']} {chain['flops']} {chain['inversions'] % 2} {chain['latches']} "
                         f"{','.join(chain['blocks']) or '-'}\n")
    print(f"structure: {len(chains)} chains, {total} scan flops in {args.top}", end="")
    if args.block:
        print(f", {len(block_chains[args.block])} chains in each {args.block}", end="")
    print()
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


# PORT FILES
def ports(args):
    modules = parse_netlist(args.netlist)
    top = find_top(modules, args.top)
    missing = [name for name in sorted(SCAN_PORTS | CLOCK_RESET) if top.port(name) is None]
    if missing:
        print(f"FAULT {args.top} lacks ports {' '.join(missing)}")
        return 1
    write_dut(top, args.dut)
    if args.checks:
        control, payload, test = write_reset_checks(top, args.checks, args.classes)
        print(f"outputs: {len(control)} control, {len(payload)} payload, {len(test)} test")
    masters = set()
    physical = set()
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in modules:
                continue
            if PHYSICAL.match(master) and not any(pins.values()):
                physical.add(master)
            else:
                masters.add(master)
    with open(args.physical, "w") as handle:
        for master in sorted(physical - masters):
            handle.write(f"module {master}();\nendmodule\n")
    with open(args.masters, "w") as handle:
        handle.write("\n".join(sorted(masters)) + "\n")
    scan_bits = top.port_bits("scan_in")
    print(f"ports: {len(top.ports)} in {args.top}, scan_in width {len(scan_bits)}, {len(masters)} cell types")
    return 0


# SHIFT PATTERNS
HEAD = 40


def pattern(args):
    generator = random.Random(args.seed)
    rows = []
    for cycle in range(args.cycles):
        bits = []
        for chain in range(args.chains):
            if cycle < HEAD:
                bits.append("1" if cycle == 8 + chain % 24 else "0")
            else:
                bits.append(str(generator.getrandbits(1)))
        rows.append("".join(reversed(bits)))
    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return 0


def read_rows(path, chains):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if len(line) != chains:
                raise NetlistError(f"{path}: row of {len(line)} bits, expected {chains}")
            rows.append(line[::-1])
    return rows


def analyse(args):
    inputs = read_rows(args.pattern, args.chains)
    outputs = read_rows(args.capture, args.chains)
    if len(outputs) != len(inputs):
        print(f"FAULT captured {len(outputs)} cycles of {len(inputs)}")
        return 1
    expected = {}
    with open(args.structure) as handle:
        for line in handle:
            index, flops, polarity, latches, blocks = line.split()
            expected[int(index)] = (int(flops), int(polarity), int(latches), blocks)
    cycles = len(inputs)
    faults = 0
    lengths = []
    for chain in range(args.chains):
        sent = "".join(row[chain] for row in inputs)
        seen = "".join(row[chain] for row in outputs)
        inverted_sent = sent.translate(str.maketrans("01", "10"))
        matches = []
        for length in range(0, cycles - args.window + 1):
            tail = seen[length:]
            if "x" in tail or "z" in tail:
                continue
            if tail == sent[:cycles - length]:
                matches.append((length, 0))
            if tail == inverted_sent[:cycles - length]:
                matches.append((length, 1))
        flops, polarity, latches, blocks = expected.get(chain, (None, None, None, "-"))
        where = "" if blocks == "-" else f" via {blocks}"
        if len(matches) != 1:
            state = "no arrival" if not matches else f"{len(matches)} candidate lengths"
            print(f"FAIL chain {chain}: {state} within {cycles} cycles, structure says {flops} flops{where}")
            faults += 1
            lengths.append(None)
            continue
        length, found_polarity = matches[0]
        lengths.append(length)
        text = "inverted" if found_polarity else "true"
        verdict = "ok  "
        notes = []
        if length != flops:
            notes.append(f"structure says {flops}")
        if found_polarity != polarity:
            notes.append(f"structure says {'inverted' if polarity else 'true'}")
        if found_polarity != length % 2:
            notes.append("polarity differs from the flop count's parity")
        if notes:
            verdict = "FAIL"
            faults += 1
        print(f"{verdict} chain {chain}: {length} flops, {text}{where}"
              + (f", {latches} lockup" if latches else "") + (f" ({'; '.join(notes)})" if notes else ""))
    found = [length for length in lengths if length is not None]
    if found:
        print(f"lengths: {min(found)} to {max(found)}, {sum(found)} flops in {len(found)} chains")

    # The stitcher deals each level's flops out evenly, so its chains differ by two flops at most.
    groups = {}
    for chain, length in enumerate(lengths):
        if length is not None:
            owner = "block" if expected.get(chain, (0, 0, 0, "-"))[3] != "-" else "level"
            groups.setdefault(owner, []).append((length, chain))
    for owner, members in groups.items():
        shortest, longest = min(members), max(members)
        if longest[0] - shortest[0] > 2:
            print(f"FAIL {owner} chains range from {shortest[0]} (chain {shortest[1]}) to {longest[0]} "
                  f"(chain {longest[1]}) flops, more than the stitcher's spread of 2")
            faults += 1
    if args.report:
        reported = []
        with open(args.report) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) scan_in\[(\d+)\] (\d+) flops", line)
                if match:
                    reported.append((int(match.group(2)), int(match.group(3))))
        if not reported:
            print(f"FAIL no chains in {args.report}")
            faults += 1
        for port, count in reported:
            chain = port
            if chain < 0 or chain >= len(lengths) or lengths[chain] != count:
                got = lengths[chain] if 0 <= chain < len(lengths) else None
                print(f"FAIL stitch report gives chain {port} {count} flops, simulation {got}")
                faults += 1
        if reported:
            print(f"stitch report {args.report}: {len(reported)} chains compared")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("ports")
    command.add_argument("--top", required=True)
    command.add_argument("--dut", required=True)
    command.add_argument("--masters", required=True)
    command.add_argument("--physical", required=True)
    command.add_argument("--checks")
    command.add_argument("--classes")
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("structure")
    command.add_argument("--top", required=True)
    command.add_argument("--block")
    command.add_argument("--output", required=True)
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("pattern")
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--cycles", type=int, required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--output", required=True)

    command = commands.add_parser("analyse")
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--pattern", required=True)
    command.add_argument("--capture", required=True)
    command.add_argument("--structure", required=True)
    command.add_argument("--window", type=int, default=128)
    command.add_argument("--report")

    args = parser.parse_args()
    handlers = {"ports": ports, "structure": structure, "pattern": pattern, "analyse": analyse}
    try:
        return handlers[args.command](args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
