#!/usr/bin/env python3
"""Netlist simulation inputs"""

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*:\s*\d+\s*\]|[{}(),.=;]")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_cell_library(paths):
    """Return the output pins and the sequential flag of every module in the given files"""
    outputs = {}
    sequential = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = []
            for declaration in re.finditer(r"\boutput\b([^;]*)", body):
                for piece in declaration.group(1).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", piece).split()
                    if not words or words[0] in ("input", "inout"):
                        break
                    words = [word for word in words if word not in ("wire", "reg", "logic", "output", "signed")]
                    if words:
                        pins.append(words[0].strip(")"))
            outputs[name] = set(pins)
            sequential[name] = "notifier" in body and re.search(r"\bihp_(dff|latch)", body) is not None
    return outputs, sequential


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    tokens = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            fail(f"netlist: cannot read '{text[position:position + 40]}'")
        tokens.append(re.sub(r"\s+", "", match.group(0)) if not match.group(0).startswith("\\") else match.group(0))
        position = match.end()
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_netlist(path):
    """Return the top module's ports, instances and assignments"""
    with open(path) as file:
        text = file.read()
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"netlist {path}: expected one flat module, found {len(modules)}")
    tokens = tokenize(modules[0][len("module"):-len("endmodule")])
    ports = {}
    instances = []
    assigns = []
    statements = split_statements(tokens)
    next(statements)
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            words = statement[1:]
            if words and words[0] == "wire":
                words = words[1:]
            names = [word for word in words if word not in (",",)]
            for name in names:
                ranged = re.match(r"^\[(\d+):(\d+)\]$", name)
                if ranged:
                    width = abs(int(ranged.group(1)) - int(ranged.group(2))) + 1
                    continue
                ports[name.lstrip("\\")] = (head, width)
        elif head in KEYWORDS - {"assign"}:
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                fail(f"netlist: unexpected assign {' '.join(statement)}")
            assigns.append((statement[1], statement[3]))
        else:
            instances.append(read_instance(statement))
    return ports, instances, assigns


def read_instance(statement):
    cell = statement[0]
    name = statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        fail(f"netlist: cannot read instance {' '.join(statement[:4])}")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            fail(f"netlist: cannot read the pins of {name}")
        pin = body[index + 1]
        depth = 0
        nets = []
        index += 2
        while True:
            token = body[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in ("{", "}", ","):
                nets.append(token)
            index += 1
        pins[pin] = nets
        index += 1
    return cell, name, pins


def is_constant(net):
    return re.match(r"^\d*'", net) is not None or net.isdigit()


def reference(net):
    """Hierarchical reference to a net of the design under test"""
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\"))


def label(name):
    return name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')


def assign_domains(ports, instances, assigns, outputs, switched_scope, always_on_scope):
    """Tell switched cells from always-on ones, as the layout flow fences them"""
    loads = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                for net in nets:
                    loads.setdefault(net, []).append(name)
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    def drives_port_or(net, group):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(base_name(current), ("", 0))[0] == "output":
                return True
            if any(load in group for load in loads.get(current, [])):
                return True
            pending.extend(aliases.get(current, []))
        return False

    always_on = set()
    candidates = []
    for cell, name, pins in instances:
        plain = name.lstrip("\\")
        if plain.startswith(always_on_scope + "."):
            always_on.add(name)
        elif not plain.startswith(switched_scope + "."):
            candidates.append((cell, name, pins))
    changed = True
    while changed:
        changed = False
        remaining = []
        for cell, name, pins in candidates:
            driven = [net for pin, nets in pins.items() if pin in outputs[cell] for net in nets]
            if any(drives_port_or(net, always_on) for net in driven):
                always_on.add(name)
                changed = True
            else:
                remaining.append((cell, name, pins))
        candidates = remaining
    switched = {name for cell, name, pins in instances if name not in always_on}
    return switched, always_on


def write_power_include(path, instances, switched, outputs, sequential, memories):
    """Tasks that switch the switched domain's outputs and state to unknown and back"""
    forced = []
    flops = []
    macros = []
    seen = set()
    for cell, name, pins in instances:
        if name not in switched:
            continue
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    if not is_constant(net) and net not in seen:
                        seen.add(net)
                        forced.append(net)
        if sequential.get(cell):
            flops.append(name)
        if cell in memories:
            macros.append((cell, name))
    with open(path, "w") as file:
        file.write("// Generated by tb/netlist/prepare.py from the netlist; do not edit\n\n")
        file.write(f"localparam int SWITCHED_NETS = {len(forced)};\n")
        file.write(f"localparam int SWITCHED_SEQUENTIAL = {len(flops)};\n")
        file.write(f"localparam int SWITCHED_MACROS = {len(macros)};\n\n")
        file.write("task automatic force_switched_unknown();\n")
        for net in forced:
            file.write(f"    force {reference(net)} = 1'bx;\n")
        file.write("endtask\n\n")
        file.write("task automatic release_switched();\n")
        for net in forced:
            file.write(f"    release {reference(net)};\n")
        file.write("endtask\n\n")
        file.write("task automatic clear_switched_state(input logic level);\n")
        for name in flops:
            file.write(f"    dut.{name} .notifier = level;\n")
        for cell, name in macros:
            kind = memories[cell]
            if kind == "sp":
                file.write(f"    for (int row = 0; row < $size(dut.{name} .u_array.memory); row++) dut.{name} .u_array.memory[row] = 'x;\n")
                file.write(f"    dut.{name} .u_array.dr_r = 'x;\n")
            else:
                file.write(f"    for (int row = 0; row < $size(dut.{name} .u_array.mem_arr); row++) dut.{name} .u_array.mem_arr[row] = 'x;\n")
                file.write(f"    dut.{name} .u_array.dr_a_r = 'x;\n")
                file.write(f"    dut.{name} .u_array.dr_b_r = 'x;\n")
        file.write("endtask\n\n")

        # A few forced nets to prove that forcing took hold
        probes = forced[:: max(1, len(forced) // 64)][:64]
        file.write(f"localparam int SWITCHED_PROBES = {len(probes)};\n")
        file.write(f"wire [SWITCHED_PROBES-1:0] switched_probe = {{{', '.join(reference(net) for net in probes)}}};\n")
    return len(forced), len(flops), len(macros)


def write_flop_include(path, instances, always_on, sequential, outputs):
    """Vector of every always-on flop output, with names for reports"""
    flops = []
    for cell, name, pins in instances:
        if name in always_on and sequential.get(cell) and "Q" in outputs[cell]:
            flops.append(name)
    with open(path, "w") as file:
        file.write("// Generated by tb/netlist/prepare.py from the netlist; do not edit\n\n")
        file.write(f"localparam int ALWAYS_ON_FLOPS = {len(flops)};\n")
        file.write("wire [ALWAYS_ON_FLOPS-1:0] always_on_q;\n")
        for index, name in enumerate(flops):
            file.write(f"assign always_on_q[{index}] = dut.{name} .Q;\n")
        file.write("\nfunction automatic string always_on_name(input int index);\n    case (index)\n")
        for index, name in enumerate(flops):
            file.write(f"        {index}: return \"{label(name)}\";\n")
        file.write("        default: return \"?\";\n    endcase\nendfunction\n")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--power", help="write the power tasks here")
    parser.add_argument("--flops", help="write the always-on flop vector here")
    parser.add_argument("--switched-scope", default="u_core")
    parser.add_argument("--always-on-scope", default="u_aon")
    arguments = parser.parse_args()

    # Read cells and netlist
    outputs, sequential = read_cell_library(arguments.library)
    ports, instances, assigns = read_netlist(arguments.netlist)
    unknown = sorted({cell for cell, name, pins in instances if cell not in outputs})
    if unknown:
        fail(f"netlist: no model for {', '.join(unknown[:5])}")
    print(f"prepare: {len(instances)} cells, {len(ports)} ports, {len(assigns)} assigns in {arguments.netlist}")

    # Split the domains
    switched, always_on = assign_domains(ports, instances, assigns, outputs, arguments.switched_scope, arguments.always_on_scope)
    outside = sum(1 for cell, name, pins in instances
                  if not name.lstrip("\\").startswith((arguments.switched_scope + ".", arguments.always_on_scope + ".")))
    print(f"prepare: {len(switched)} switched cells, {len(always_on)} always-on cells ({outside} outside both scopes)")
    if not switched or not always_on:
        fail("netlist: a domain is empty")

    # Write the includes
    memories = {"RM_IHPSG13_1P_512x64_c2_bm_bist": "sp", "RM_IHPSG13_1P_512x32_c2_bm_bist": "sp",
                "RM_IHPSG13_2P_256x32_c2_bm_bist": "tp"}
    if arguments.power:
        nets, flops, macros = write_power_include(arguments.power, instances, switched, outputs, sequential, memories)
        print(f"prepare: {nets} switched nets, {flops} switched flops and latches, {macros} macros")
        if macros != 15:
            fail(f"netlist: {macros} switched macros, expected 15")
    if arguments.flops:
        count = write_flop_include(arguments.flops, instances, always_on, sequential, outputs)
        print(f"prepare: {count} always-on flops")
        if count == 0:
            fail("netlist: no always-on flops")


if __name__ == "__main__":
    main()
