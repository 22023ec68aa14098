#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer",
    "always", "initial", "specify", "function", "task", "generate", "primitive",
}

MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*(.*)$", re.S)
SEQUENTIAL = re.compile(r"(SDF|DFF)\w+_ASAP7_75t_(R|L|SL)")

# special ports and the testbench macro that each one defines
SPECIAL = {"host_clk": "HOST_CLOCK", "rst_n": "CORE_RESET", "host_rst_n": "HOST_RESET"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*[^)]*\*\)", " ", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body):
    found = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            found.append(match.group(1))
    return found


# ports in order as (direction, range, name), from an ANSI or a non-ANSI header
def ports(body):
    header, _, rest = body.partition(";")
    items = header.strip().lstrip("(").rstrip(")").split(",")
    found = []
    if re.search(r"\b(input|output|inout)\b", header):
        direction, width = None, ""
        for item in items:
            match = DECLARATION.match(item)
            if match:
                direction, width, item = match.group(1), match.group(2) or "", match.group(3)
            found.append((direction, width, item.split()[-1]))
        return found
    declared = {}
    for statement in rest.split(";"):
        match = DECLARATION.match(statement)
        if match:
            for name in match.group(3).split(","):
                declared[name.strip()] = (match.group(1), match.group(2) or "")
    for name in (item.strip() for item in items if item.strip()):
        if name not in declared:
            sys.exit(f"port {name} has no declaration")
        found.append(declared[name] + (name,))
    return found


def top_module(modules, top):
    if top not in modules:
        sys.exit(f"module {top} not found")
    return modules[top]


def command_ports(args):
    top = ports(top_module(read_modules(args.netlist), args.top))
    lines = []
    for direction, width, name in top:
        kind = "logic" if direction == "input" else "wire"
        lines.append(" ".join(part for part in (kind, width, name) if part) + ";")
        if name in SPECIAL:
            lines.append(f"`define {SPECIAL[name]}")
        if name == "scan_in":
            chains = int(re.match(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1
            lines.append(f"localparam int CHAINS = {chains};")
    lines.append("")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join(f"  .{name}({name})" for _, _, name in top))
    lines.append(");")
    lines.append("")
    lines.append("task automatic clear_inputs();")
    lines.extend(f"  {name} = '0;" for direction, _, name in top if direction == "input")
    lines.append("endtask")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_count(args):
    modules = read_modules(args.netlist)
    pattern = re.compile(args.cells)
    totals = {}

    def total(name):
        if pattern.fullmatch(name):
            return 1
        if name not in modules:
            return 0
        if name not in totals:
            totals[name] = 0
            totals[name] = sum(total(child) for child in instances(modules[name]))
        return totals[name]

    top_module(modules, args.top)
    print(total(args.top))


# Flops get wrappers with a 20 ps clock-to-output delay. The kit's models have none, and
# in a netlist with a clock tree a zero-delay flop can feed a later-clocked flop in the same step.
def command_prepare(args):
    models = read_modules(args.models)
    texts = []
    for path in args.netlist:
        with open(path) as handle:
            texts.append(handle.read())
    design = {}
    for text in texts:
        for match in MODULE.finditer(strip_comments(text)):
            design[match.group(1)] = match.group(2)
    used = set()
    for body in design.values():
        used.update(instances(body))

    lines = ["`timescale 1ns/1ps"]
    missing = []
    delayed = []
    for cell in sorted(used - set(design)):
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        sequential = SEQUENTIAL.fullmatch(cell) is not None
        if cell in models and not sequential:
            continue
        if model not in models:
            missing.append(cell)
            continue
        name = cell + "_delayed" if sequential else cell
        if sequential:
            delayed.append(cell)
        pins = ports(models[model])
        lines.append(f"module {name} ({', '.join(pin for _, _, pin in pins)});")
        for direction, width, pin in pins:
            lines.append("  " + " ".join(part for part in (direction, width, pin) if part) + ";")
        connections = []
        for direction, width, pin in pins:
            if sequential and direction == "output":
                lines.append(f"  wire {pin}_early;")
                lines.append(f"  assign #0.02 {pin} = {pin}_early;")
                connections.append(f".{pin}({pin}_early)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {model} u_model ({', '.join(connections)});")
        lines.append("endmodule")
    if missing:
        sys.exit("no simulation model for " + " ".join(missing))
    with open(args.cells_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    rename = re.compile(r"(?m)^(\s*)(" + "|".join(map(re.escape, delayed)) + r")(\s)") if delayed else None
    with open(args.netlist_out, "w") as handle:
        for text in texts:
            handle.write(rename.sub(r"\1\2_delayed\3", text) if rename else text)
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="gate-level netlist helper for the scan and four-state simulations")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("ports", help="testbench declarations and instance of the top module")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")
    command.set_defaults(run=command_ports)

    command = commands.add_parser("count", help="cells of one kind under the top module")
    command.add_argument("--top", required=True)
    command.add_argument("--cells", required=True, help="regular expression of cell names")
    command.add_argument("netlist", nargs="+")
    command.set_defaults(run=command_count)

    command = commands.add_parser("prepare", help="simulation copy of the netlist and its cell wrappers")
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--cells-out", required=True)
    command.add_argument("--netlist-out", required=True)
    command.add_argument("netlist", nargs="+")
    command.set_defaults(run=command_prepare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
