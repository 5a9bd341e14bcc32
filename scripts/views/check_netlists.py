# ============================================================================
# check_netlists.py : netlists without and with supplies compared
# ============================================================================

import re
import sys

SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}


def read_netlist(path):
    """Ports, wires and instance connections of a flat netlist."""
    text = open(path).read()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*)endmodule", text, re.S)
    ports = [port.strip() for port in module.group(2).split(",")]
    body = module.group(3)

    declarations = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[[^\]]*\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            declarations[name.strip()] = (kind, (width or "").strip())

    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        instances[name] = (master, connections)
    assigns = sorted(re.findall(r"^\s*assign\s+([^;]+);", body, re.M))
    return ports, declarations, instances, assigns


def main():
    plain_path, supplied_path = sys.argv[1:3]
    plain_ports, plain_declarations, plain_instances, plain_assigns = read_netlist(plain_path)
    ports, declarations, instances, assigns = read_netlist(supplied_path)
    faults = []

    # Supplies as ports, each an inout
    for supply in SUPPLIES:
        if declarations.get(supply, ("",))[0] != "inout" or supply not in ports:
            faults.append(f"supply {supply} is not an inout port of {supplied_path}")
    if [port for port in ports if port not in SUPPLIES] != plain_ports:
        faults.append("signal ports differ")
    stripped = {name: kind for name, kind in declarations.items() if name not in SUPPLIES}
    if stripped != plain_declarations:
        faults.append(f"declarations differ in {len(set(stripped.items()) ^ set(plain_declarations.items()))} names")
    if assigns != plain_assigns:
        faults.append("assignments differ")

    # Every instance the same but for its supply pins
    if instances.keys() != plain_instances.keys():
        faults.append(f"{len(instances.keys() ^ plain_instances.keys())} instances in only one netlist")
    supply_pins = 0
    unsupplied = []
    for name in instances.keys() & plain_instances.keys():
        master, connections = instances[name]
        plain_master, plain_connections = plain_instances[name]
        signals = {pin: net for pin, net in connections.items() if net not in SUPPLIES}
        supply_pins += len(connections) - len(signals)
        if master != plain_master or signals != plain_connections:
            faults.append(f"instance {name} differs beyond its supplies")
        if len(connections) == len(signals):
            unsupplied.append(name)
    if unsupplied:
        faults.append(f"{len(unsupplied)} instances without a supply pin, such as {unsupplied[0]}")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"{len(instances)} instances, {len(plain_ports)} signal ports, {supply_pins} supply pin connections")
    if faults:
        print(f"check_netlists: {len(faults)} failures")
        return 1
    print("check_netlists: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
