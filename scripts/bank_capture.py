#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tb" / "netlist"))
import netlist_tool as tool  # noqa: E402

WIDTH = 256
ROW_BITS = 6
BANKS = 4

# BIST registers that are equal in every bank by construction, so that synthesis keeps one copy
# and the bank's own name may be gone.
SHARED = {"bist_select", "bist_enable_q", "bist_write_q", "bist_row_q", "bist_checker_q", "bist_invert_q",
          "compare_issued_pattern", "compare_pattern"}
RESET_FLOP = "u_reset_sync_core.rst_n"

# Registers whose captured value follows from the loaded state alone.
PREDICTED = ["read_data", "read_issued", "compare_issued", "compare_valid", "bist_mismatch",
             "compare_issued_pattern", "compare_pattern"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class CaptureError(Exception):
    pass


# CHAINS
def trace_chains(module, modules):
    """Every chain in scan order, as (flop, inversion from the previous stored value to its SI)."""
    connectivity = tool.Connectivity(module, modules)
    chains = []
    for index, start in enumerate(reversed(module.port_bits("scan_in"))):
        cells = []
        net = start
        inversion = 0
        while True:
            found = connectivity.reach(net)
            elements = [entry for entry in found if entry[0] != "port"]
            ports = [entry for entry in found if entry[0] == "port"]
            if len(elements) > 1:
                raise CaptureError(f"chain {index}: net {net} feeds {len(elements)} scan inputs")
            if not elements:
                if len(ports) != 1 or ports[0][1] != f"scan_out[{index}]":
                    raise CaptureError(f"chain {index}: net {net} does not end on scan_out[{index}]")
                chains.append({"cells": cells, "out": (inversion + ports[0][2]) % 2})
                break
            kind, item, extra = elements[0]
            inversion += extra
            if kind == "flop":
                cells.append((item, inversion % 2))
                inversion = 1
                net = connectivity.output_net(("cell", item), "QN")
            elif kind == "latch":
                net = connectivity.output_net(("cell", item), "Q")
            else:
                raise CaptureError(f"chain {index}: enters a block, which a slice netlist has none of")
            if net is None:
                raise CaptureError(f"chain {index}: {item} output not connected")
    return chains


# SIGNAL MAP
def register_of(name):
    """RTL register and bit of a flop instance name, such as g_bank[0].u_bank.read_data[5]$_DFF_P_."""
    match = re.match(r"^(.*?)(?:\[(\d+)\])?\$", name)
    if not match:
        return None
    return match.group(1), int(match.group(2)) if match.group(2) else 0


class SignalMap:
    """Stored flop and polarity for each bit of a bank register."""

    def __init__(self, module, flops):
        self.flops = set(flops)
        self.by_register = {}
        for flop in flops:
            register = register_of(flop)
            if register:
                self.by_register[register] = flop
        self.drivers = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS and len(bits) == 1:
                    self.drivers[bits[0]] = (master, name, pins)
        for lhs, rhs in module.assigns:
            self.drivers[lhs] = ("assign", rhs, None)

    def trace_back(self, net):
        """Flop and inversion behind a net, through buffers and inverters, or None."""
        inversion = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, name, pins = driver
            if master == "assign":
                net = name
            elif name in self.flops and pins.get("QN") == [net]:
                return name, (inversion + 1) % 2
            elif tool.BUFFER.match(master):
                net = pins["A"][0]
            elif tool.INVERTER.match(master):
                inversion += 1
                net = pins["A"][0]
            else:
                return None
        return None

    def find(self, bank, register, bit):
        """Own flop of the bank, its named wire, or the shared copy of another bank."""
        banks = [bank] + ([other for other in range(BANKS) if other != bank] if register in SHARED else [])
        for owner in banks:
            prefix = f"g_bank[{owner}].u_bank.{register}"
            flop = self.by_register.get((prefix, bit))
            if flop:
                return flop, 0, owner == bank
            for wire in (f"{prefix}[{bit}]", prefix if bit == 0 else None):
                if wire:
                    found = self.trace_back(wire)
                    if found:
                        return found[0], found[1], False
        raise CaptureError(f"bank {bank}: no flop for {register}[{bit}]")


# BANK MODEL
def background(checker, invert, row0):
    if checker:
        return [(1 - index % 2) ^ row0 ^ invert for index in range(WIDTH)]
    return [invert] * WIDTH


def bank_capture(state):
    """Captured values of the predicted registers after one edge in test mode."""
    select = state["bist_select"][0]
    if select:
        enable = state["bist_enable_q"][0]
        write = state["bist_write_q"][0]
        row = state["bist_row_q"]
        data = background(state["bist_checker_q"][0], state["bist_invert_q"][0], state["bist_row_q"][0])
    else:
        enable = state["input_enable"][0]
        write = state["input_write"][0]
        row = state["input_row"]
        data = state["input_data"]
    controls = row + [write, enable]   # row[0] lowest, as {enable, write, row} in the RTL
    fold = [data[index] ^ controls[index % 8] for index in range(WIDTH)]
    reset_n = state["reset_n"][0]
    pattern = state["compare_pattern"]
    expected = background(pattern[2], pattern[1], pattern[0])
    return {
        "read_data": fold,
        "read_issued": [reset_n & enable & (1 - write)],
        "compare_issued": [reset_n & select & enable & (1 - write)],
        "compare_valid": [reset_n & state["compare_issued"][0]],
        "compare_issued_pattern": [state["bist_row_q"][0], state["bist_invert_q"][0], state["bist_checker_q"][0]],
        "compare_pattern": list(state["compare_issued_pattern"]),
        "bist_mismatch": [reset_n & state["compare_valid"][0] & int(state["read_data"] != expected)],
    }


WIDTHS = {"bist_select": 1, "bist_enable_q": 1, "bist_write_q": 1, "bist_row_q": ROW_BITS, "bist_checker_q": 1,
          "bist_invert_q": 1, "input_enable": 1, "input_write": 1, "input_row": ROW_BITS, "input_data": WIDTH,
          "read_data": WIDTH, "read_issued": 1, "compare_issued": 1, "compare_valid": 1, "bist_mismatch": 1,
          "compare_issued_pattern": 3, "compare_pattern": 3}


def forced_patterns(generator):
    """Bank controls of each pattern: both collar arms, every fold control at 0 and 1, a
    comparator hit and miss, and one pattern in reset. The read register's own enable is set in
    every other pattern, so that without the bypass it would take the macro's data."""
    data = [generator.getrandbits(1) for _ in range(WIDTH)]
    inverse = [1 - bit for bit in data]
    row_a = [1, 0, 1, 0, 0, 1]
    row_b = [1 - bit for bit in row_a]
    functional = {"bist_select": [0]}
    bist = {"bist_select": [1]}
    patterns = [
        dict(functional, input_enable=[1], input_write=[0], input_row=row_a, input_data=data, compare_issued=[1],
             compare_valid=[1], compare_pattern=[0, 1, 1], match=False),
        dict(functional, input_enable=[0], input_write=[1], input_row=row_b, input_data=inverse, compare_issued=[0],
             compare_valid=[1], compare_pattern=[1, 0, 1], match=True),
        dict(bist, bist_enable_q=[1], bist_write_q=[0], bist_row_q=row_b, bist_checker_q=[1], bist_invert_q=[0],
             compare_issued=[1], compare_valid=[1], compare_pattern=[0, 0, 0], match=True),
        dict(bist, bist_enable_q=[0], bist_write_q=[1], bist_row_q=row_a, bist_checker_q=[1], bist_invert_q=[1],
             compare_issued=[0], compare_valid=[0], compare_pattern=[1, 1, 0], match=False),
        dict(bist, bist_enable_q=[1], bist_write_q=[1], bist_row_q=row_b, bist_checker_q=[0], bist_invert_q=[0],
             compare_issued=[1], compare_valid=[1], compare_pattern=[0, 1, 0], match=False),
        dict(bist, bist_enable_q=[0], bist_write_q=[0], bist_row_q=row_a, bist_checker_q=[0], bist_invert_q=[1],
             compare_issued=[1], compare_valid=[1], compare_pattern=[1, 0, 0], match=True),
        dict(functional, input_enable=[1], input_write=[0], input_row=row_b, input_data=data, compare_issued=[1],
             compare_valid=[1], compare_pattern=[1, 1, 1], match=False, reset_n=[0]),
    ]
    for number, pattern in enumerate(patterns):
        pattern["read_issued"] = [1 - number % 2]
    return patterns


# PREPARE
def prepare(args):
    modules = tool.parse_netlist(args.netlist)
    module = tool.find_top(modules, args.top)
    chains = trace_chains(module, modules)
    flops = [cell for chain in chains for cell, _ in chain["cells"]]
    if len(set(flops)) != len(flops):
        raise CaptureError("a flop appears on two chains")
    signals = SignalMap(module, flops)
    generator = random.Random(args.seed)

    # Bits of the bank registers
    bits = {}
    own = {}
    for register, width in WIDTHS.items():
        for bit in range(width):
            flop, polarity, owned = signals.find(args.bank, register, bit)
            bits[(register, bit)] = (flop, polarity)
            own[(register, bit)] = owned
    reset_flop = signals.by_register.get((RESET_FLOP, 0))
    if reset_flop is None:
        raise CaptureError(f"no flop {RESET_FLOP}")
    bits[("reset_n", 0)] = (reset_flop, 0)
    widths = dict(WIDTHS, reset_n=1)

    checked = [(register, bit) for register in PREDICTED for bit in range(WIDTHS[register]) if own[(register, bit)]]
    if not any(register == "read_data" for register, _ in checked) or len(checked) < WIDTH + 4:
        raise CaptureError(f"bank {args.bank}: only {len(checked)} registers found to check")
    shared = sorted({register for (register, bit), owned in own.items() if not owned})
    print(f"bank {args.bank}: {len(flops)} flops on {len(chains)} chains, {len(checked)} bank flops checked, "
          f"{sum(1 for owned in own.values() if owned)} own flops, shared or renamed: {' '.join(shared)}")

    # Loads, captures and the rows that carry them
    longest = max(len(chain["cells"]) for chain in chains)
    patterns = forced_patterns(generator)
    checked_flops = {bits[key][0]: key for key in checked}
    loads = []
    expects = []
    labels = {}
    for number, forced in enumerate(patterns):
        stored = {flop: generator.getrandbits(1) for flop in flops}
        for register, width in widths.items():
            for bit in range(width):
                flop, polarity = bits[(register, bit)]
                if register in forced:
                    stored[flop] = forced[register][bit] ^ polarity
                elif register == "reset_n":
                    stored[flop] = 1
        values = {register: [stored[bits[(register, bit)][0]] ^ bits[(register, bit)][1] for bit in range(width)]
                  for register, width in widths.items()}
        if forced["match"]:
            pattern = values["compare_pattern"]
            values["read_data"] = background(pattern[2], pattern[1], pattern[0])
            for bit in range(WIDTH):
                flop, polarity = bits[("read_data", bit)]
                stored[flop] = values["read_data"][bit] ^ polarity
        captured = bank_capture(values)
        after = {flop: captured[register][bit] ^ bits[(register, bit)][1]
                 for flop, (register, bit) in checked_flops.items()}

        # Chain position p takes the bit that enters longest - 1 - p cycles before the capture.
        load = [[0] * len(chains) for _ in range(longest)]
        for index, chain in enumerate(chains):
            cumulative = 0
            for position, (cell, inversion) in enumerate(chain["cells"]):
                cumulative ^= inversion
                load[longest - 1 - position][index] = stored[cell] ^ cumulative
        loads.append(load)

        # Sample t after the capture shows position L - 1 - t.
        expect = [["-"] * len(chains) for _ in range(longest)]
        for index, chain in enumerate(chains):
            cells = chain["cells"]
            inversions = [inversion for _, inversion in cells]
            for t in range(len(cells)):
                position = len(cells) - 1 - t
                cell = cells[position][0]
                if cell in after:
                    parity = (sum(inversions[position + 1:]) + chain["out"]) % 2
                    expect[t][index] = str(after[cell] ^ parity)
                    labels[(number, t, index)] = checked_flops[cell]
        expects.append(expect)

    # Each load shifts out the previous capture, and a last unload follows the last capture.
    rows = []
    for number, load in enumerate(loads):
        for t, row in enumerate(load):
            rows.append((1, row, (number - 1, t) if number else None))
        rows.append((0, [0] * len(chains), None))
    for t in range(longest):
        rows.append((1, [0] * len(chains), (len(loads) - 1, t)))

    test_mode = 0 if args.bypass_off else 1
    with open(args.pattern, "w") as handle:
        for shift, row, _ in rows:
            handle.write(f"{shift} {1 if shift else test_mode} {''.join(str(bit) for bit in reversed(row))}\n")
    with open(args.expect, "w") as handle:
        for _, _, entry in rows:
            text = ["-"] * len(chains) if entry is None else expects[entry[0]][entry[1]]
            handle.write("".join(reversed(text)) + "\n")
    with open(args.labels, "w") as handle:
        for row_index, (_, _, entry) in enumerate(rows):
            if entry is None:
                continue
            for index in range(len(chains)):
                key = labels.get((entry[0], entry[1], index))
                if key:
                    handle.write(f"{row_index} {index} {entry[0]} {key[0]} {key[1]}\n")
    print(f"bank {args.bank}: {len(patterns)} patterns, {len(rows)} rows, capture with test_mode {test_mode}")
    return 0


# COMPARE
def compare(args):
    expect = [line.rstrip("\n") for line in open(args.expect)]
    seen = [line.rstrip("\n") for line in open(args.capture)]
    if len(seen) != len(expect):
        print(f"FAULT captured {len(seen)} rows, expected {len(expect)}")
        return 1
    labels = {}
    for line in open(args.labels):
        row, chain, number, register, bit = line.split()
        labels[(int(row), int(chain))] = (int(number), register, int(bit))
    if not labels:
        print("FAULT no checked bits")
        return 1
    compared = 0
    wrong = {}
    unknown = {}
    values = {}
    for row, (wanted, got) in enumerate(zip(expect, seen)):
        if len(got) != len(wanted):
            print(f"FAULT row {row}: {len(got)} bits, expected {len(wanted)}")
            return 1
        for position, (bit, value) in enumerate(zip(wanted, got)):
            if bit == "-":
                continue
            chain = len(wanted) - 1 - position
            number, register, index = labels[(row, chain)]
            values.setdefault((register, index), set()).add(bit)
            compared += 1
            if value not in "01":
                unknown.setdefault(register, []).append((number, index))
            elif value != bit:
                wrong.setdefault(register, []).append((number, index))
    if compared != len(labels):
        print(f"FAULT {compared} bits compared, {len(labels)} labelled")
        return 1
    registers = sorted({register for _, register, _ in labels.values()})
    for register in registers:
        total = sum(1 for _, name, _ in labels.values() if name == register)
        bad = len(wrong.get(register, [])) + len(unknown.get(register, []))
        state = "ok  " if bad == 0 else "FAIL"
        detail = ""
        if bad:
            first = (wrong.get(register) or unknown.get(register))[0]
            detail = (f": {len(wrong.get(register, []))} wrong, {len(unknown.get(register, []))} unknown, "
                      f"first pattern {first[0]} bit {first[1]}")
        width = len({index for name, index in values if name == register})
        toggled = sum(1 for (name, index), seen_values in values.items() if name == register and len(seen_values) == 2)
        print(f"{state} {register}: {total} captured bits{detail}; {toggled} of {width} bits expected at 0 and at 1")
    failures = sum(len(entries) for entries in wrong.values()) + sum(len(entries) for entries in unknown.values())
    print(f"compared {compared} captured bits, {failures} wrong or unknown")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--top", default="rbd_slice")
    command.add_argument("--bank", type=int, required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--pattern", required=True)
    command.add_argument("--expect", required=True)
    command.add_argument("--labels", required=True)
    command.add_argument("--bypass-off", action="store_true")
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("compare")
    command.add_argument("--expect", required=True)
    command.add_argument("--capture", required=True)
    command.add_argument("--labels", required=True)

    args = parser.parse_args()
    handlers = {"prepare": prepare, "compare": compare}
    try:
        return handlers[args.command](args)
    except (CaptureError, tool.NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
