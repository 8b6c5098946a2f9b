#!/usr/bin/env python3
"""Cut a flat netlist down to the cells that scan shift depends on.

A cell is kept when its output reaches a scan flop's CLK, SE or SI pin, a clock gate's CLK or
SE pin, a block instance or a scan_out port. Everything else only feeds D pins, which the
flops ignore while SE is high, so its nets are left undriven and simulate as X. A chain that
depended on one of them would shift X and fail, so the cut cannot make a broken chain pass.

Usage: shift_cone.py OUT NETLIST [NETLIST ...] -- MODEL [MODEL ...]
"""
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
SHIFT_PINS = {"SDFH": ("CLK", "SE", "SI"), "ICG": ("CLK", "SE")}


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            outputs[name] = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                outputs[name].update(part.strip() for part in names.split(","))
    return outputs


def split_statements(body):
    # an escaped name runs to the next white space and may hold a ';'
    return re.findall(r"(?:\\\S+\s|[^;\\])*;", body)


def cut(text, outputs):
    modules = []
    for match in re.finditer(r"^module\s.*?^endmodule", text, re.S | re.M):
        modules.append(match.group(0))
    result = []
    kept_total = cells_total = 0
    for module in modules:
        body = module[: -len("endmodule")]
        statements = split_statements(body)
        cells = []
        drivers = {}
        roots = set()
        for number, statement in enumerate(statements):
            head = statement.strip().split(None, 1)[0] if statement.strip() else ""
            if head in ("module", "input", "output", "inout", "wire", "assign"):
                # output ports are roots, since a buffer may drive one straight from its pin
                if head == "output":
                    declared = re.match(r"\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", statement.strip().rstrip(";"), re.S)
                    for port in declared.group(3).split(","):
                        port = port.strip()
                        if declared.group(1) is None:
                            roots.add(port)
                        else:
                            high, low = int(declared.group(1)), int(declared.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                roots.add(f"{port}[{bit}]")
                if head == "assign":
                    roots.update(net.strip() for net in re.findall(r"=\s*(\\\S+\s|[^;\s]+)", statement))
                continue
            match = STATEMENT.match(statement.rstrip(";"))
            if not match:
                continue
            master, name, connections = match.groups()
            # a block's bus pins take a concatenation of nets, {a, b, ...}
            pins = {pin: NET.findall(nets) for pin, nets in CONNECTION.findall(connections)}
            if master not in outputs:
                # A pin left unread here drops the cells that drive it, so the block's chains
                # would shift X with nothing said about the cut.
                heads = re.findall(r"\.\w+\s*\(", re.sub(r"\\\S+\s", " ", connections))
                if len(heads) != len(pins):
                    sys.exit(f"{name.strip()}: read {len(pins)} of the {len(heads)} pins of {master}")
            cells.append((number, master, pins))
            for pin, nets in pins.items():
                if master in outputs and pin in outputs[master]:
                    for net in nets:
                        drivers[net] = len(cells) - 1
        for number, master, pins in cells:
            kind = next((prefix for prefix in SHIFT_PINS if master.startswith(prefix)), None)
            if kind:
                for pin in SHIFT_PINS[kind]:
                    roots.update(pins.get(pin, []))
            elif master not in outputs and not master.startswith("fakeram") and pins:
                for nets in pins.values():
                    roots.update(nets)
        # fillers, decaps and taps have no pins and no part in shifting
        keep = set()
        for number, master, pins in cells:
            if master not in outputs and not master.startswith("fakeram") and pins:
                keep.add(number)
            if master.startswith(tuple(SHIFT_PINS)):
                keep.add(number)
        work = [net for net in roots if net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            number, master, pins = cells[drivers[net]]
            keep.add(number)
            kind = next((prefix for prefix in SHIFT_PINS if master.startswith(prefix)), None)
            inputs = SHIFT_PINS[kind] if kind else [pin for pin in pins if pin not in outputs[master]]
            for pin in inputs:
                work.extend(pins.get(pin, []))
        cells_total += len(cells)
        kept_total += len([cell for cell in cells if cell[0] in keep])
        dropped = {cell[0] for cell in cells} - keep
        result.append("".join(s for n, s in enumerate(statements) if n not in dropped) + "\nendmodule\n")
    return "\n".join(result), kept_total, cells_total


def main():
    args = sys.argv[1:]
    if "--" not in args or len(args) < 4:
        sys.exit(__doc__)
    split = args.index("--")
    out, netlists, models = args[0], args[1:split], args[split + 1:]
    outputs = model_outputs(models)
    if not outputs:
        sys.exit("no cell models read")
    text = "\n".join(open(path).read() for path in netlists)
    netlist, kept, total = cut(text, outputs)
    open(out, "w").write(netlist)
    print(f"shift cone: {kept} of {total} cells kept")


if __name__ == "__main__":
    main()
