#!/usr/bin/env python3
import argparse
import math
import re
import sys

CHAINS = 16
PATTERN = 256        # alternating, walking one, then pseudo-random bits


def scan_flops(netlist):
    with open(netlist) as handle:
        return len(re.findall(r"^\s*SDFH\w+\s", handle.read(), re.M))


def stimulus_bits(cycles):
    bits = [[0] * cycles for _ in range(CHAINS)]
    for chain in range(CHAINS):
        state = 0xACE1 ^ (chain * 0x1F35)
        for cycle in range(cycles):
            if cycle < 64:
                bit = (cycle + chain) % 2
            elif cycle < 128:
                bit = int(cycle == 64 + 3 * chain)
            else:
                # Galois LFSR, x^16 + x^14 + x^13 + x^11 + 1
                bit = state & 1
                state = (state >> 1) ^ (0xB400 if bit else 0)
            bits[chain][cycle] = bit
    return bits


def write_stimulus(args):
    flops = scan_flops(args.netlist)
    if flops == 0:
        print(f"FAIL check-scan: no scan flops in {args.netlist}")
        return 1
    # A chain may run to twice its even share before it counts as lost.
    cycles = 2 * math.ceil(flops / CHAINS) + PATTERN
    bits = stimulus_bits(cycles)
    with open(args.stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    print(cycles)
    return 0


def judge(args):
    flops = scan_flops(args.netlist)
    with open(args.stimulus) as handle:
        cycles = sum(1 for _ in handle)
    bits = stimulus_bits(cycles)
    with open(args.trace) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        print(f"FAIL check-scan: trace holds {len(words)} of {cycles} cycles")
        return 1

    lengths = []
    faults = []
    for chain in range(CHAINS):
        sent = "".join(str(bit) for bit in bits[chain])
        seen = ""
        for word in words:
            digit = word[3 - chain // 4] if len(word) == 4 else "x"
            seen += str((int(digit, 16) >> (chain % 4)) & 1) if digit in "0123456789abcdefABCDEF" else "x"
        found = None
        for inverted in (0, 1):
            expected = sent if not inverted else sent.translate(str.maketrans("01", "10"))
            lag = seen.find(expected[:PATTERN])
            if lag < 0:
                continue
            length = lag + 1
            if seen[lag:] != expected[:cycles - lag]:
                continue
            found = (length, inverted)
            break
        if found is None:
            faults.append(f"chain {chain} does not show its pattern within {cycles} cycles")
            lengths.append(None)
            continue
        length, inverted = found
        lengths.append(length)
        if inverted != length % 2:
            faults.append(f"chain {chain} has {length} flops but its output is {'' if inverted else 'not '}inverted")
        print(f"chain {chain:2d}  {length:5d} flops  {'inverted' if inverted else 'true'}")

    measured = sum(length for length in lengths if length)
    if not faults and measured != flops:
        faults.append(f"the chains hold {measured} flops, the netlist has {flops} scan flops")
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL check-scan: {len(faults)} faults, {measured} of {flops} scan flops shifted")
        return 1
    found = [length for length in lengths if length]
    print(f"PASS check-scan: {CHAINS} chains of {min(found)} to {max(found)} flops, {measured} of {flops} scan flops shifted")
    return 0


def damage(args):
    with open(args.netlist) as handle:
        text = handle.read()
    pins = list(re.finditer(r"(\.SI\()([^()]*)(\))", text))
    if len(pins) < 2:
        print(f"FAIL check-scan-fault: {args.netlist} has no scan flops to damage")
        return 1
    # One flop's scan input is tied low, and two others exchange theirs.
    cut = pins[len(pins) // 4]
    first = pins[len(pins) // 2]
    second = pins[3 * len(pins) // 4]
    edits = [(cut, "1'b0"), (first, second.group(2)), (second, first.group(2))]
    for match, net in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start(2)] + net + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("stimulus")
command.add_argument("netlist")
command.add_argument("stimulus")
command.set_defaults(run=write_stimulus)
command = commands.add_parser("judge")
command.add_argument("netlist")
command.add_argument("stimulus")
command.add_argument("trace")
command.set_defaults(run=judge)
command = commands.add_parser("damage")
command.add_argument("netlist")
command.add_argument("output")
command.set_defaults(run=damage)
args = parser.parse_args()
sys.exit(args.run(args))
