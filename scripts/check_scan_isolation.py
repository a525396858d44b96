#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
BLOCK = "rbd_slice"



TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ]+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[.(){},]")


# Pins and nets of one instance's connection list; a concatenation on a bus pin is split into
# bits, the first element being the highest.
def connections_of(text, statement):
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        sys.exit(f"error: connection list not understood: {statement[:120]}")
    found = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or tokens[position + 2] != "(":
            sys.exit(f"error: connection list not understood: {statement[:120]}")
        pin = tokens[position + 1]
        close = tokens.index(")", position + 3)
        inner = tokens[position + 3:close]
        if inner and inner[0] == "{":
            bits = [token for token in inner[1:-1] if token != ","]
            for index, net in enumerate(bits):
                if not re.match(r"\d+'", net):
                    found.append((f"{pin}[{len(bits) - 1 - index}]", strip(net)))
        elif len(inner) == 1 and not re.match(r"\d+'", inner[0]):
            found.append((pin, strip(inner[0])))
        elif len(inner) > 1:
            sys.exit(f"error: connection list not understood: {statement[:120]}")
        position = close + 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return found


class Netlist:
    def __init__(self):
        self.ports = {}                    # port bit -> direction
        self.loads = defaultdict(list)     # net -> [(instance, master, pin)]
        self.driver = {}                   # net -> (instance, master, pin)
        self.pins = {}                     # (instance, pin) -> net
        self.masters = {}                  # instance -> master


def strip(name):
    return name[1:] if name.startswith("\\") else name


def output_pin(master, pin):
    if PASS_THROUGH.match(master):
        return pin == "Y"
    if SCAN_FLOP.match(master):
        return pin in ("QN", "Q")
    if LATCH.match(master):
        return pin == "Q"
    if master.startswith("TIE"):
        return pin in ("H", "L")
    return None


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"error: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"error: module {top} has no endmodule in {path}")
    body = text[start.end():end]
    body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
    body = re.sub(r"//[^\n]*", " ", body)

    netlist = Netlist()
    unknown = []
    body = body[body.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                high, low, name = int(width.group(2)), int(width.group(3)), strip(width.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = keyword
            else:
                netlist.ports[strip(words[1])] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            unknown.append(statement)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            unknown.append(statement)
            continue
        master, name, connections = instance.group(1), strip(instance.group(2)), instance.group(3)
        netlist.masters[name] = master
        for pin, net in connections_of(connections, statement):
            netlist.pins[(name, pin)] = net
            # A slice pin counts as a load, so a scan net that one drives is a fault too.
            if master != BLOCK and output_pin(master, pin):
                netlist.driver[net] = (name, master, pin)
            else:
                netlist.loads[net].append((name, master, pin))
    if unknown:
        for statement in unknown[:5]:
            print(f"error: statement not understood: {statement[:120]}")
        sys.exit(f"error: {len(unknown)} statements in {top} not understood")
    return netlist


# Every load of a scan input, through buffers and inverters, must be a scan flop's SI pin, a
# lockup latch's D pin or a slice's scan_in pin. With every SE pin on scan_en, which func and
# bist hold at 0, scan_in then reaches no register's next state.
def scan_input_faults(netlist, port_prefix):
    faults = []
    starts = [port for port, direction in netlist.ports.items()
              if direction == "input" and re.fullmatch(port_prefix + r"(\[\d+\])?", port)]
    if not starts:
        faults.append(f"no input port {port_prefix}")
    checked = 0
    for port in starts:
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, master, pin in netlist.loads.get(net, []):
                if PASS_THROUGH.match(master) and pin == "A":
                    output = netlist.pins.get((instance, "Y"))
                    if output:
                        pending.append(output)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    checked += 1
                elif LATCH.match(master) and pin == "D" and instance.startswith("scan_lockup"):
                    checked += 1
                elif master == BLOCK and re.fullmatch(r"scan_in(\[\d+\])?", pin):
                    checked += 1
                else:
                    faults.append(f"{port} reaches {instance}/{pin} ({master})")
    return faults, checked


def enable_source(netlist, net, enable_port):
    inversions = 0
    for _ in range(64):
        if net == enable_port:
            return inversions % 2 == 0
        driver = netlist.driver.get(net)
        if not driver:
            return False
        instance, master, pin = driver
        if not PASS_THROUGH.match(master):
            return False
        if master.startswith("INV"):
            inversions += 1
        net = netlist.pins.get((instance, "A"))
        if net is None:
            return False
    return False


def scan_enable_faults(netlist, enable_port):
    faults = []
    checked = 0
    for (instance, pin), net in netlist.pins.items():
        master = netlist.masters[instance]
        if (SCAN_FLOP.match(master) and pin == "SE") or (master == BLOCK and pin == "scan_en"):
            checked += 1
            if not enable_source(netlist, net, enable_port):
                faults.append(f"{instance}/{pin} ({master}) is not driven from {enable_port}")
    flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    if checked < flops:
        faults.append(f"{flops - checked} scan flops have no SE connection")
    return faults, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    input_faults, inputs = scan_input_faults(netlist, "scan_in")
    enable_faults, enables = scan_enable_faults(netlist, "scan_en")
    print(f"{args.top}: {inputs} scan input loads, {enables} scan enable pins checked")
    faults = input_faults + enable_faults
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
