#!/usr/bin/env python3
"""Scan chains as stitched in a netlist, written as the scan stage's order and chain report.

Each chain is followed from its scan_in port through buffers, SI and QN to its scan_out port.
A chain that enters a hardened block ends there, with the block and its local chain as the
report's through column. With --compare, the stage's order file must list the same flops in
the same order, or the script fails and names the first difference.

Usage: trace_chains.py NETLIST ORDER_OUT REPORT_OUT [--compare STAGE_ORDER]
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shift_cone import CONNECTION, STATEMENT, split_statements  # noqa: E402

BLOCKS = ("ofe_tile",)


def read_netlist(path):
    text = Path(path).read_text()
    top = None
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        top = match
    if top is None:
        sys.exit(f"no module in {path}")
    flops, loads, aliases = {}, {}, {}
    chains = 0
    for statement in split_statements(top.group(0)[: -len("endmodule")]):
        words = statement.split()
        if not words:
            continue
        if words[0] == "input":
            declared = re.match(r"\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", statement)
            if declared:
                chains = max(int(declared.group(1)), int(declared.group(2))) + 1
            continue
        if words[0] == "assign":
            port, net = re.match(r"\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[^;\s]+)", statement).groups()
            aliases[port] = net.strip()
            continue
        match = STATEMENT.match(statement.rstrip(";"))
        if not match:
            continue
        master, name, connections = match.groups()
        name = name.strip().lstrip("\\")
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(connections)}
        if master.startswith("SDFH"):
            flops[name] = pins.get("QN", "")
            loads.setdefault(pins.get("SI", ""), []).append(("flop", name))
        elif master.startswith(("BUF", "HB")):
            loads.setdefault(pins.get("A", ""), []).append(("buffer", pins.get("Y", "")))
        elif master in BLOCKS:
            # the block's scan_in comes as bits or as one concatenation, most significant first
            bits = {}
            for pin, net in pins.items():
                single = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if single:
                    bits[int(single.group(1))] = net
            joined = re.search(r"\.scan_in\s*\(\s*\{(.*?)\}\s*\)", connections, re.S)
            if joined:
                nets = [net.strip() for net in joined.group(1).split(",")]
                bits = {len(nets) - 1 - place: net for place, net in enumerate(nets)}
            for bit, net in bits.items():
                loads.setdefault(net, []).append(("block", f"{name} {bit}"))
    if not chains:
        sys.exit(f"{path} has no scan_in vector")
    return flops, loads, aliases, chains


def repeated(net, loads):
    # a net and every net that buffers repeat it on
    nets = [net]
    for kind, target in loads.get(net, []):
        if kind == "buffer" and target:
            nets += repeated(target, loads)
    return nets


def scan_loads(net, loads):
    return [(kind, target) for each in repeated(net, loads) for kind, target in loads.get(each, []) if kind != "buffer"]


def trace(flops, loads, aliases, chains):
    order, report, faults = [], [], []
    for chain in range(chains):
        out_net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        net, members, seen, through = f"scan_in[{chain}]", [], set(), ""
        while True:
            found = scan_loads(net, loads)
            if len(found) != 1:
                faults.append(f"chain {chain} stops after {len(members)} flops at {net} with {len(found)} scan loads")
                break
            kind, target = found[0]
            if kind == "block":
                through = target
                break
            if target in seen:
                faults.append(f"chain {chain} meets {target} a second time")
                break
            seen.add(target)
            members.append(target)
            net = flops[target]
            if out_net in repeated(net, loads):
                break
        order += [f"{chain} {name}" for name in members]
        if through:
            report.append(f"{chain:<5} -          -         -        -  {through}")
        else:
            report.append(f"{chain:<5} -       {len(members):>6}         -        -  scan_in[{chain}] to scan_out[{chain}]")
    return order, report, faults


def main():
    args = sys.argv[1:]
    stage_order = None
    if "--compare" in args:
        at = args.index("--compare")
        stage_order = args[at + 1]
        del args[at:at + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    netlist, order_out, report_out = args
    flops, loads, aliases, chains = read_netlist(netlist)
    order, report, faults = trace(flops, loads, aliases, chains)
    Path(order_out).write_text("".join(line + "\n" for line in order))
    Path(report_out).write_text("chain clock    flops   wire_um   row_um  through\n" + "".join(line + "\n" for line in report))
    print(f"traced {chains} chains, {len(order)} flops, from {netlist}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    if stage_order:
        stage = [line.split()[:2] for line in Path(stage_order).read_text().splitlines() if line.strip()]
        traced = [line.split() for line in order]
        for place, (expected, found) in enumerate(zip(stage, traced)):
            if expected != found:
                sys.exit(f"FAIL: {stage_order} is not the order of {netlist}: entry {place + 1} is "
                         f"{' '.join(expected)} there and {' '.join(found)} in the netlist")
        if len(stage) != len(traced):
            sys.exit(f"FAIL: {stage_order} lists {len(stage)} flops and {netlist} chains {len(traced)}")
        print(f"{stage_order} matches the netlist")


if __name__ == "__main__":
    main()
