#!/usr/bin/env python3
"""Model each pwe_clock_gate as a load enable on the flops that it clocks

Reads a flattened design written by yosys write_json, in which pwe_clock_gate is a black box, and writes it back with every
flop clocked from a gate's gclk turned into a flop on the gate's clk whose load enable is the gate's enable. The gates go.
scan_en is taken as low, so the result holds in functional mode, and the port goes once only the gates read it. Any other load of a gate's clock stops the script.
"""

import json
import sys

GATE = "pwe_clock_gate"
FLOPS = {"$dff": "$dffe", "$dffe": "$dffe"}


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)

    gates = 0
    flops = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        if module.get("attributes", {}).get("blackbox") or not cells:
            continue

        # Collect each gate's clock bits
        gated = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] not in (GATE, "\\" + GATE):
                continue
            connections = cell["connections"]
            for port in ("clk", "enable", "gclk"):
                if len(connections.get(port, [])) != 1:
                    sys.exit(f"gate_as_enable: {cell_name} has no single-bit {port}")
            gclk = connections["gclk"][0]
            if gclk in gated:
                sys.exit(f"gate_as_enable: {cell_name} drives a clock that another gate drives")
            gated[gclk] = (connections["clk"][0], connections["enable"][0], cell_name)
            del cells[cell_name]
            gates += 1

        # Move every flop behind a gate onto its clock, with the gate's enable as its load enable
        for cell_name, cell in list(cells.items()):
            connections = cell["connections"]
            touched = [port for port, bits in connections.items() if any(bit in gated for bit in bits)]
            if not touched:
                continue
            if cell["type"] not in FLOPS or touched != ["CLK"]:
                sys.exit(f"gate_as_enable: {cell_name} ({cell['type']}) uses a gated clock on {touched}")
            clk, enable, _ = gated[connections["CLK"][0]]
            if cell["type"] == "$dffe":
                if cell["parameters"].get("EN_POLARITY") not in ("1", "00000000000000000000000000000001", 1):
                    sys.exit(f"gate_as_enable: {cell_name} has an active-low enable")
                enable = and_bits(module, cell_name, enable, connections["EN"][0])
            cell["type"] = FLOPS[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell.setdefault("port_directions", {})["EN"] = "input"
            connections["CLK"] = [clk]
            connections["EN"] = [enable]
            flops += 1

        # Refuse a gated clock that reaches anything else
        for net_name, net in module.get("netnames", {}).items():
            if any(bit in gated for bit in net["bits"]):
                net["bits"] = [("x" if bit in gated else bit) for bit in net["bits"]]
        for port_name, port in module.get("ports", {}).items():
            if any(bit in gated for bit in port["bits"]):
                sys.exit(f"gate_as_enable: port {port_name} carries a gated clock")

        # Drop scan_en once only the gates read it
        # The release units other than the keystream have no scan_en, and both sides must show the same ports.
        scan = module.get("ports", {}).get("scan_en")
        if scan and not any(bit in scan["bits"] for cell in cells.values() for bits in cell["connections"].values()
                            for bit in bits):
            del module["ports"]["scan_en"]

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"gate_as_enable: {gates} gates, {flops} flop cells moved to a load enable")
    if gates == 0:
        print("gate_as_enable: no gate found")


def and_bits(module, cell_name, first, second):
    """Add an AND of two bits and return its output bit"""
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits += [bit for cell in module["cells"].values() for conn in cell["connections"].values() for bit in conn
             if isinstance(bit, int)]
    output = max(bits) + 1
    module["cells"][cell_name + "$gate_and"] = {
        "hide_name": 1,
        "type": "$and",
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [first], "B": [second], "Y": [output]},
    }
    return output


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_as_enable.py SOURCE.json TARGET.json")
    main(sys.argv[1], sys.argv[2])
