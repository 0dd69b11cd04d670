#!/usr/bin/env python3
"""Copy a stitched netlist with faults in its scan chains, for the shift check's self-test.

    scan_break.py IN.v OUT.v FAULT..

    bypass:C:N        flop N of chain C is skipped, so the chain is one flop short
    open:C:N          SI of flop N of chain C is tied low
    clocks:C:N:D:M    flop N of chain C and flop M of chain D exchange clocks
"""
import re
import sys

sys.dont_write_bytecode = True
from scan_chains import read_netlist, trace  # noqa: E402


def set_pin(text, instance, pin, net):
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"scan_break: no instance {instance}")
    end = text.index(";", start)
    body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", "." + pin + "(" + net + ")", text[start:end])
    if count != 1:
        sys.exit(f"scan_break: {instance} has {count} pins {pin}")
    return text[:start] + body + text[end:]


def net_text(name):
    if re.fullmatch(r"\w+(\[\d+\])?", name) or re.fullmatch(r"\d+'b[01]", name):
        return name
    return "\\" + name + " "


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, faults = sys.argv[1], sys.argv[2], sys.argv[3:]
    instances, drivers = read_netlist(source)
    text = open(source).read()
    chains = {}

    def flop(chain, index):
        if chain not in chains:
            flops, _, error = trace(chain, instances, drivers)
            if error:
                sys.exit(f"scan_break: chain {chain} {error}")
            chains[chain] = flops
        return chains[chain][index]

    for fault in faults:
        kind, *numbers = fault.split(":")
        numbers = [int(number) for number in numbers]
        if kind == "bypass":
            chain, index = numbers
            skipped, following = flop(chain, index), flop(chain, index + 1)
            text = set_pin(text, following, "SI", net_text(instances[skipped][1]["SI"]))
        elif kind == "open":
            chain, index = numbers
            text = set_pin(text, flop(chain, index), "SI", "1'b0")
        elif kind == "clocks":
            first, second = flop(*numbers[0:2]), flop(*numbers[2:4])
            first_clock, second_clock = instances[first][1]["CLK"], instances[second][1]["CLK"]
            text = set_pin(text, first, "CLK", net_text(second_clock))
            text = set_pin(text, second, "CLK", net_text(first_clock))
        else:
            sys.exit(f"scan_break: unknown fault {fault}")
        print(f"scan_break: {fault}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
