#!/usr/bin/env python3
"""Power intent against the netlist"""

import argparse
import collections
import glob
import os
import re
import sys

COMMANDS = {
    "create_power_domain", "create_supply_port", "create_supply_net", "connect_supply_net",
    "set_domain_supply_net", "add_port_state", "create_pst", "add_pst_state",
    "set_isolation", "set_isolation_control",
}
FLAGS = {"-include_scope", "-update"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
misses = []


def miss(message):
    print(f"MISS: {message}")
    misses.append(message)


def plain(name):
    """A netlist or UPF name as the flat netlist spells it"""
    return name.strip().lstrip("\\").strip().replace("/", ".")


def words(text):
    """Split a Tcl command into words, braces grouping"""
    result = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            start = position
            while True:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            result.append(text[start + 1:position - 1])
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[position:end])
            position = end
    return result


def read_upf(path):
    """Return the commands as (name, arguments, options with every value)"""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, *rest = words(line)
        if name not in COMMANDS:
            miss(f"UPF command {name} is not read by this check")
            continue
        arguments = []
        options = collections.defaultdict(list)
        while rest:
            word = rest.pop(0)
            if word in FLAGS:
                options[word].append(True)
            elif word.startswith("-"):
                options[word].append(rest.pop(0))
            else:
                arguments.append(word)
        commands.append((name, arguments, options))
    return commands


def read_lef(paths):
    """Return each master's class and its pins' directions and uses"""
    classes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    master = tokens[1]
                elif tokens[0] == "CLASS" and master and pin is None:
                    classes[master] = " ".join(tokens[1:]).rstrip(" ;")
                elif tokens[0] == "PIN" and master:
                    pin = tokens[1]
                    pins[master][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif tokens[0] in ("DIRECTION", "USE") and pin:
                    pins[master][pin][tokens[0].lower()] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1:
                    if tokens[1] == pin:
                        pin = None
                    elif tokens[1] == master:
                        master = None
    return classes, pins


def read_netlist(path):
    """Return the ports, the instances and the assignments of the one flat module"""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        miss(f"{path} holds {len(modules)} modules, not one flat module")
        return {}, {}, []
    ports = {}
    instances = {}
    assigns = []
    body = modules[0][modules[0].index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
            for name in declaration.group(4).split(","):
                name = plain(name)
                if declaration.group(1):
                    low, high = sorted((int(declaration.group(2)), int(declaration.group(3))))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = head
                else:
                    ports[name] = head
        elif head == "assign":
            target, source = statement[len("assign"):].split("=")
            assigns.append((plain(target), plain(source)))
        elif head and head not in ("wire", "endmodule", "supply0", "supply1"):
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                miss(f"cannot read the statement '{statement[:60]}' in {path}")
                continue
            master, name, connections = match.groups()
            instances[plain(name)] = (master, {plain(pin): plain(net) for pin, net in
                                              re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", connections, flags=re.S)})
    return ports, instances, assigns


def compare_logical(path, ports, instances, physical, cell_pins):
    """Check that a netlist without supplies is the supplied one less its physical cells"""
    print(f"UPF: comparing {path} with the supplied netlist")
    logical_ports, logical_instances, _ = read_netlist(path)
    signal_ports = {name: kind for name, kind in ports.items() if kind != "inout"}
    if logical_ports != signal_ports:
        differing = sorted(set(logical_ports.items()) ^ set(signal_ports.items()))
        miss(f"{len(differing)} signal ports differ between {path} and the supplied netlist, such as {differing[:3]}")
    expected = {name for name in instances if name not in physical}
    extra = sorted(set(logical_instances) - expected)
    lost = sorted(expected - set(logical_instances))
    if extra or lost:
        miss(f"{path} has {len(extra)} instances that the supplied netlist lacks, such as {extra[:3]}, "
             f"and lacks {len(lost)}, such as {lost[:3]}")
    rewired = []
    for name in expected & set(logical_instances):
        master, connections = instances[name]
        signals = {pin: net for pin, net in connections.items()
                   if cell_pins[master].get(pin, {}).get("use") not in ("POWER", "GROUND")}
        if logical_instances[name] != (master, signals):
            rewired.append(name)
    if rewired:
        miss(f"{len(rewired)} instances differ in master or signal pins from the supplied netlist, such as {sorted(rewired)[:3]}")
    print(f"UPF: {len(logical_instances)} logical instances compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = os.environ.get("BUILD_DIR", "build/falcon_siso")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--upf", default="flow/falcon_siso.upf")
    parser.add_argument("--netlist", default=os.path.join(build, "6_final_pg.v"),
                        help="netlist with supply pins")
    parser.add_argument("--logical", help="netlist of the same design without supply pins")
    parser.add_argument("--lef", nargs="*", default=[os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))))
    arguments = parser.parse_args()

    # Read the intent, the cells and the netlist
    # A missing or unreadable file is a miss, never a pass.
    print(f"UPF: reading {arguments.upf} and {arguments.netlist}")
    for path in [arguments.upf, arguments.netlist, arguments.logical] + arguments.lef:
        if path and not os.path.isfile(path):
            miss(f"no file {path}")
    if misses:
        return
    commands = read_upf(arguments.upf)
    classes, cell_pins = read_lef(arguments.lef)
    ports, instances, assigns = read_netlist(arguments.netlist)
    if not instances:
        miss(f"no instances in {arguments.netlist}")
        return
    unknown = sorted({master for master, _ in instances.values() if master not in cell_pins})
    if unknown:
        miss(f"no LEF for the masters {unknown[:5]}")
        return
    physical = {name for name, (master, _) in instances.items() if classes.get(master, "").startswith(PHYSICAL_CLASSES)}

    # Compare the netlist without supplies
    if arguments.logical:
        compare_logical(arguments.logical, ports, instances, physical, cell_pins)

    # Collect each net's drivers and loads, and each cell's supply pins
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    supply = {}
    unconnected = []
    for name, (master, connections) in instances.items():
        for pin, properties in cell_pins[master].items():
            if properties["use"] in ("POWER", "GROUND") and not connections.get(pin):
                unconnected.append(f"{name}/{pin}")
        for pin, net in connections.items():
            use = cell_pins[master].get(pin, {}).get("use", "SIGNAL")
            if use in ("POWER", "GROUND"):
                supply.setdefault(name, {})[pin] = (use, net)
            elif cell_pins[master].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))
    for target, source in assigns:
        loads[source].append((target, None))
    if unconnected:
        miss(f"{len(unconnected)} supply pins are on no net, such as {unconnected[:3]}")

    # Check the supply ports and the nets that they name
    supply_nets = set()
    net_of_port = {}
    for command, targets, options in commands:
        if command == "create_supply_port":
            if ports.get(targets[0]) != "inout":
                miss(f"supply port {targets[0]} is not an inout port of the netlist")
        elif command == "create_supply_net":
            supply_nets.add(targets[0])
            pins = sum(1 for pins in supply.values() for use, net in pins.values() if net == targets[0])
            print(f"UPF: supply net {targets[0]} reaches {pins} supply pins")
            if pins == 0:
                miss(f"supply net {targets[0]} reaches no supply pin")
        elif command == "connect_supply_net":
            for port in words(" ".join(options["-ports"])):
                net_of_port[port] = targets[0]
                if port not in ports or port != targets[0]:
                    miss(f"supply net {targets[0]} is not the netlist's port {port}")
    for command, targets, options in commands:
        if command == "add_port_state" and targets[0] not in net_of_port:
            miss(f"port state for {targets[0]}, which is no connected supply port")
        elif command == "create_pst":
            for port in words(options["-supplies"][0]):
                if port not in net_of_port:
                    miss(f"power state table {targets[0]} names {port}, which is no connected supply port")
    for name, pins in supply.items():
        for pin, (use, net) in pins.items():
            if net not in supply_nets:
                miss(f"{name} pin {pin} is on {net}, which the UPF does not name")
                break

    # Find each domain's cells
    # A domain's elements are scopes of the flat netlist, whose cells are
    # named after them, and the one with -include_scope holds the rest.
    elements = {}
    scope_domain = None
    for command, targets, options in commands:
        if command == "create_power_domain":
            scopes = [plain(word) for value in options["-elements"] for word in words(value)]
            elements[targets[0]] = elements.get(targets[0], []) + scopes if options["-update"] else scopes
            if options["-include_scope"]:
                scope_domain = targets[0]
    owners = {scope: domain for domain, scopes in elements.items() for scope in scopes}
    members = collections.defaultdict(list)
    domain_of = {}
    used = set()
    for name in instances:
        parts = name.split(".")
        prefixes = [".".join(parts[:count]) for count in range(len(parts), 0, -1)]
        scope = next((prefix for prefix in prefixes if prefix in owners), None)
        used.add(scope)
        domain_of[name] = owners.get(scope, scope_domain)
        if name not in physical:
            members[domain_of[name]].append(name)
    for domain, scopes in elements.items():
        empty = [scope for scope in scopes if scope not in used]
        print(f"UPF: {domain} has {len(scopes)} elements and {len(members[domain])} cells")
        if empty:
            miss(f"{len(empty)} elements of {domain} name no cell of the netlist, such as {empty[:3]}")
    if None in members:
        miss(f"{len(members[None])} cells in no domain, such as {members[None][:3]}")

    # Check that each cell's supply pins are on its domain's nets
    primary = {}
    for command, targets, options in commands:
        if command == "set_domain_supply_net":
            domain = targets[0]
            primary[domain] = {"POWER": options["-primary_power_net"][0], "GROUND": options["-primary_ground_net"][0]}
    for domain in elements:
        if domain not in primary:
            miss(f"{domain} has no primary supply")
            continue
        wrong = collections.Counter()
        examples = collections.defaultdict(list)
        for name in members[domain]:
            for pin, (use, net) in supply.get(name, {}).items():
                if net != primary[domain][use]:
                    wrong[net] += 1
                    if len(examples[net]) < 3:
                        examples[net].append(name)
                    break
        print(f"UPF: {sum(wrong.values())} cells of {domain} on other supplies")
        for net, count in wrong.items():
            miss(f"{count} cells of {domain} are on {net}, not on {primary[domain]['POWER']} and "
                 f"{primary[domain]['GROUND']}, such as {examples[net]}")

    # Find the domains that are off while another is on
    states = collections.defaultdict(dict)
    table = {}
    for command, targets, options in commands:
        if command == "add_port_state":
            for state in options["-state"]:
                label, value = words(state)
                states[targets[0]][label] = value
        elif command == "create_pst":
            table[targets[0]] = words(options["-supplies"][0])
    crossings = set()
    for command, targets, options in commands:
        if command != "add_pst_state":
            continue
        supplies = table[options["-pst"][0]]
        labels = words(options["-state"][0])
        off = {net_of_port.get(port, port) for port, label in zip(supplies, labels) if states[port].get(label) == "off"}
        for source in primary:
            for sink in primary:
                if primary[source]["POWER"] in off and primary[sink]["POWER"] not in off:
                    crossings.add((source, sink, targets[0]))

    # Read the isolation strategies
    strategies = collections.defaultdict(dict)
    for command, targets, options in commands:
        if command in ("set_isolation", "set_isolation_control"):
            strategy = strategies[options["-domain"][0]].setdefault(targets[0], {})
            for option in ("-isolation_signal", "-isolation_sense", "-clamp_value", "-isolation_power_net",
                           "-isolation_ground_net", "-location"):
                if options[option]:
                    strategy[option] = plain(options[option][0]) if option == "-isolation_signal" else options[option][0]

    # Trace a clamp's enable back through buffers
    def enable_source(net):
        while len(drivers.get(net, [])) == 1:
            master, connections = instances[drivers[net][0]]
            if not re.match(r"sg13g2_(buf|dlygate)", master):
                break
            net = connections["A"]
        return net

    # Check each net from a switched-off supply into one that stays on
    # The crossing is found by the cells' own supplies: every reader on the
    # supply that stays on must be a clamp, an AND gate for a 0 or an OR gate
    # for a 1, whose other input is an isolation enable. A port must not be
    # driven from the supply that is off.
    power = {name: next((net for use, net in pins.values() if use == "POWER"), None) for name, pins in supply.items()}
    for source, sink, state in sorted(crossings):
        off_net = primary[source]["POWER"]
        on_net = primary[sink]["POWER"]
        clamps = collections.Counter()
        clamp_names = []
        open_readers = []
        for net, net_drivers in drivers.items():
            if not any(power.get(driver) == off_net for driver in net_drivers):
                continue
            if ports.get(net) == "output":
                open_readers.append(f"port {net}")
            for reader, pin in loads[net]:
                if reader in physical:
                    continue
                if pin is None:
                    if ports.get(reader) == "output":
                        open_readers.append(f"port {reader}")
                    continue
                if power.get(reader) != on_net:
                    continue
                master, connections = instances[reader]
                clamp = re.match(r"sg13g2_(and|or)2_", master)
                inputs = [connections[other] for other in connections if other != pin and
                          cell_pins[master].get(other, {}).get("direction") == "INPUT" and
                          cell_pins[master][other]["use"] == "SIGNAL"] if clamp else []
                if not clamp or len(inputs) != 1:
                    open_readers.append(f"{master} {reader}")
                    continue
                clamps[(clamp.group(1), enable_source(inputs[0]))] += 1
                clamp_names.append(reader)
        for (kind, enable), count in sorted(clamps.items()):
            print(f"UPF: {count} {kind.upper()} clamps from {source} into {sink}, enabled by {enable}")
        if open_readers:
            miss(f"{len(open_readers)} readers on {on_net} of nets from {off_net} are no clamps "
                 f"(state {state}), such as {open_readers[:4]}")
        if not strategies.get(source):
            miss(f"{source} is off while {sink} is on (state {state}), and the UPF declares no isolation for it; "
                 f"the netlist has {sum(clamps.values())} clamps")
            continue
        signals = {strategy.get("-isolation_signal") for strategy in strategies[source].values()}
        for (kind, enable), count in clamps.items():
            if enable not in signals:
                miss(f"{count} {kind.upper()} clamps from {source} are enabled by {enable}, which no isolation strategy names")
        for strategy_name, strategy in strategies[source].items():
            value = strategy.get("-clamp_value", "0")
            kind = "and" if value == "0" else "or"
            if not any(enable == strategy.get("-isolation_signal") and found == kind for found, enable in clamps):
                miss(f"isolation {strategy_name} ({strategy.get('-isolation_signal')}, clamp {value}) "
                     f"has no {kind.upper()} clamp in the netlist")
            sense = "low" if kind == "and" else "high"
            if strategy.get("-isolation_sense", sense) != sense:
                miss(f"isolation {strategy_name} is sensed {strategy['-isolation_sense']}, and its {kind.upper()} clamps "
                     f"isolate at {sense}")
            for option, net in (("-isolation_power_net", on_net), ("-isolation_ground_net", primary[sink]["GROUND"])):
                if strategy.get(option, net) != net:
                    miss(f"isolation {strategy_name} names {option} {strategy[option]}, and its clamps are on {net}")
            if strategy.get("-location") == "parent":
                inside = [name for name in clamp_names if domain_of[name] == source]
                if inside:
                    miss(f"isolation {strategy_name} lies in the parent, and {len(inside)} clamps are in {source}, "
                         f"such as {inside[:3]}")


if __name__ == "__main__":
    main()
    print(f"UPF: {len(misses)} misses")
    sys.exit(1 if misses else 0)
