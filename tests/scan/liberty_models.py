#!/usr/bin/env python3
"""Write Verilog models of standard cells from their Liberty functions.

Combinational outputs become assigns, ff groups registers with nonblocking assignments, and
a latch_posedge_precontrol clock gate a latch on the low clock phase. Cells with anything
else (latches, state tables of other kinds) are left out, so a netlist that uses them fails
to build rather than simulate wrongly.

Usage: liberty_models.py OUT LIBERTY [LIBERTY ...]
"""
import gzip
import re
import sys

TOKEN = re.compile(r"\s*(!|\*|&|\+|\||\^|\(|\)|[A-Za-z_][A-Za-z0-9_]*|[01])")
BRACE = re.compile(r"[{}]")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    # the braces of one group, from the '{' at start
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced group")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        yield match.group(1).strip().strip('"'), group_body(text, match.end() - 1)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog(function):
    """Liberty function syntax to a Verilog expression."""
    tokens, position = [], 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    out = []
    for index, token in enumerate(tokens):
        previous = tokens[index - 1] if index else None
        operand_before = previous is not None and (previous == ")" or re.match(r"\w", previous))
        operand_now = token in ("(", "!") or re.match(r"\w", token)
        if operand_before and operand_now:
            out.append("&")  # juxtaposition is AND in Liberty
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(out)


def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function"), attribute(pin_body, "state_function")))
    gate = attribute(body, "clock_gating_integrated_cell")
    flops = list(groups(body, "ff"))
    if re.search(r"\b(latch|latch_bank|ff_bank)\s*\(", body) or (gate and gate != "latch_posedge_precontrol"):
        return None
    if re.search(r"\bstatetable\s*\(", body) and not gate:
        return None
    # An output that is a register's state is the register itself, which saves the
    # simulator one net a flop.
    states = {}
    for names, flop_body in flops:
        state, inverse = [part.strip() for part in names.split(",")]
        states[state] = next((pin for pin, direction, function, _ in pins
                              if direction == "output" and function == state), state)
    lines = [f"module {name} ({', '.join(pin for pin, *_ in pins)});"]
    for pin, direction, *_ in pins:
        kind = "output reg" if pin in states.values() else direction
        lines.append(f"  {kind} {pin};")
    if gate:
        clock = next(pin for pin, pin_body in groups(body, "pin") if "clock_gate_clock_pin" in pin_body)
        enables = [pin for pin, pin_body in groups(body, "pin")
                   if "clock_gate_enable_pin" in pin_body or "clock_gate_test_pin" in pin_body]
        lines.append("  reg IQ;")
        lines.append(f"  always @({clock} or {' or '.join(enables)}) if (!{clock}) IQ = {' | '.join(enables)};")
    for names, flop_body in flops:
        state, inverse = [part.strip() for part in names.split(",")]
        clocked_on = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            return None
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        target = states[state]
        if target == state:
            lines.append(f"  reg {state};")
        if any(function and inverse in function for _, _, function, _ in pins):
            lines.append(f"  wire {inverse} = ~{target};")
        try:
            lines.append(f"  always @({edge} {clocked_on.lstrip('!').strip('() ')}) {target} <= {verilog(next_state)};")
        except ValueError:
            return None
    for pin, direction, function, state_function in pins:
        if direction != "output" or pin in states.values():
            continue
        expression = function or state_function
        if expression is None:
            return None
        for state, target in states.items():
            expression = re.sub(r"\b" + state + r"\b", target, expression)
        try:
            lines.append(f"  assign {pin} = {verilog(expression)};")
        except ValueError:
            return None
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    models, skipped = {}, []
    for path in sys.argv[2:]:
        for name, body in groups(read(path), "cell"):
            model = cell_model(name, body)
            if model is None:
                skipped.append(name)
            else:
                models[name] = model
    with open(sys.argv[1], "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"liberty models: {len(models)} cells written, {len(skipped)} left out")


if __name__ == "__main__":
    main()
