#!/usr/bin/env python3
"""Trace each scan chain of a flat netlist from scan_out back to scan_in and compare it with
the stitch report.

    scan_chains.py NETLIST.v SCAN_CHAINS.txt OUT_DIR

OUT_DIR/chains.hex gets one word a chain: bits 15:0 the reported length, bit 16 the inversion
parity, bit 17 set for fab_clk, bit 18 set where the parity is unknown. Exits 1 on any
difference, after writing its files.
"""
import re
import sys

CLOCKS = ("core_clk", "fab_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+\.\.\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|module|endmodule)\b")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^SDF[HL]", base):
        return "scan_flop"
    if re.match(r"^(DFF|DHL|DLL|ASYNC)", base):
        return "flop"
    if re.match(r"^ICG", base):
        return "clock_gate"
    return "logic"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        if re.match(r"^\s*assign\b", statement):
            left, right = statement.split("=", 1)
            drivers[net_name(left.replace("assign", "", 1))] = ("assign", net_name(right))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in PIN.findall(body):
            if not net.startswith("{"):
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers


def clock_root(net, instances, drivers):
    for _ in range(64):
        if net in CLOCKS:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[0]]
        role = kind(master)
        if role in ("buffer", "inverter"):
            net = pins.get("A")
        elif role == "clock_gate":
            net = pins.get("CLK")
        else:
            return None
    return None


def trace(chain, instances, drivers):
    """Flops from scan_in to scan_out and the inversions on the way, or an error."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(200000):
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions, None
        if net.startswith("scan_in["):
            return flops, inversions, f"reaches {net}"
        driver = drivers.get(net)
        if driver is None:
            return flops, inversions, f"net {net} has no driver"
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        master, pins = instances[name]
        role = kind(master)
        if role == "buffer":
            net = pins.get("A", "")
        elif role == "inverter":
            inversions += 1
            net = pins.get("A", "")
        elif role == "scan_flop" and pin == "QN":
            if name in flops:
                return flops, inversions, f"loops at {name}"
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        else:
            return flops, inversions, f"meets {master} {name} (pin {pin})"
    return flops, inversions, "does not end"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, report_path, out_dir = sys.argv[1:]
    instances, drivers = read_netlist(netlist)

    report = {}
    for line in open(report_path):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            sys.exit(f"scan_chains: unparsed line in {report_path}: {line.rstrip()}")
        index, clock, length, first, last = match.groups()
        report[int(index)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not report or sorted(report) != list(range(len(report))):
        sys.exit(f"scan_chains: {report_path} lists chains {sorted(report)}")

    errors = []
    words = []
    rows = []
    on_chain = {}
    for index in sorted(report):
        clock, length, first, last = report[index]
        flops, inversions, error = trace(index, instances, drivers)
        problems = [error] if error else []
        if not error:
            if len(flops) != length:
                problems.append(f"{len(flops)} flops in the netlist, {length} in the report")
            if flops and (flops[0] != first or flops[-1] != last):
                problems.append(f"ends {flops[0]} .. {flops[-1]} differ from the report")
            roots = {clock_root(instances[flop][1].get("CLK", ""), instances, drivers) for flop in flops}
            if roots != {clock}:
                problems.append(f"flops clocked by {', '.join(sorted(str(root) for root in roots))}, "
                                f"report says {clock}")
        for flop in flops:
            on_chain.setdefault(flop, []).append(index)
        if clock not in CLOCKS:
            problems.append(f"clock {clock} is not a clock port")
        parity = inversions % 2
        unknown = 1 if error else 0
        words.append(length | parity << 16 | (clock == "fab_clk") << 17 | unknown << 18)
        rows.append(f"{index:5d}  {clock:8s}  {length:6d}  {len(flops):6d}  "
                    f"{'?' if error else inversions:>10}  {'; '.join(problems) or 'ok'}")
        errors += [f"chain {index}: {problem}" for problem in problems]

    scan_flops = {name for name, (master, _) in instances.items() if kind(master) == "scan_flop"}
    plain_flops = sorted(name for name, (master, _) in instances.items() if kind(master) == "flop")
    left_out = sorted(scan_flops - set(on_chain))
    twice = sorted(name for name, chains in on_chain.items() if len(chains) > 1)
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    if twice:
        errors.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    table = ["chain  clock     report  traced  inversions  result"] + rows
    table.append(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")
    with open(f"{out_dir}/chains.hex", "w") as hex_file:
        hex_file.write("".join(f"{word:05x}\n" for word in words))
    with open(f"{out_dir}/chains.txt", "w") as text_file:
        text_file.write("\n".join(table + errors) + "\n")
    print("\n".join(table))
    for error in errors:
        print(f"TRACE FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
