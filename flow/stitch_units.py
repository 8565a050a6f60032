#!/usr/bin/env python3
"""Unit netlist stitching

stub: point every unit instance of lipper_top at a black box that has the
ports of its unit netlist, so that the top level can be mapped alone.
fill: replace those black boxes with the unit netlists.
names: after flattening, hide the unit-level names of every net that an LPF
FREQUENCY NET line names, so that nextpnr keeps the top-level name.
"""
import json
import re
import sys


def unit_module(unit_dir, name):
    unit = json.load(open(f"{unit_dir}/{name}.json"))
    return unit["modules"][f"{name}__unit"]


def stub(design, unit_dir, mappings):
    top = design["modules"]["lipper_top"]
    for mapping in mappings:
        name, instances = mapping.split(":", 1)
        ports = unit_module(unit_dir, name)["ports"]

        # Black box with the unit's ports
        design["modules"][f"{name}__unit"] = {
            "attributes": {"blackbox": "00000000000000000000000000000001"},
            "ports": {port: {"direction": info["direction"], "bits": list(range(2, 2 + len(info["bits"])))}
                      for port, info in ports.items()},
            "cells": {}, "netnames": {},
        }

        # Retarget the instances and check every port
        for instance in instances.split(","):
            cell = top["cells"].get(instance)
            if cell is None:
                sys.exit(f"stitch: no instance {instance} in lipper_top")
            cell["type"] = f"{name}__unit"
            cell["parameters"] = {}
            for port, bits in cell["connections"].items():
                if port not in ports or len(ports[port]["bits"]) != len(bits):
                    sys.exit(f"stitch: port {port} of {instance} does not match {name}")
            missing = [port for port in ports if port not in cell["connections"]
                       and ports[port]["direction"] != "output"]
            if missing:
                sys.exit(f"stitch: {instance} leaves inputs {missing} of {name} unconnected")
            cell["port_directions"] = {port: ports[port]["direction"] for port in cell["connections"]}
        print(f"stitch: {name} stubbed in {instances.count(',') + 1} instances")


def fill(design, unit_dir, mappings):
    for mapping in mappings:
        name = mapping.split(":", 1)[0]
        design["modules"][f"{name}__unit"] = unit_module(unit_dir, name)
        print(f"stitch: {name} netlist added")


def names(design, lpf_path, _):
    top = design["modules"]["lipper_top"]
    netnames = top["netnames"]
    pattern = re.compile(r'^\s*FREQUENCY\s+NET\s+"([^"]+)"')
    for line in open(lpf_path):
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1)
        wire, index = (re.match(r"(.*)\[(\d+)\]$", name).groups() if name.endswith("]") else (name, None))
        if wire not in netnames:
            sys.exit(f"stitch: clock net {name} of the LPF is not a net of lipper_top")
        bits = netnames[wire]["bits"]
        bit = bits[int(index)] if index is not None else bits[0]
        hidden = 0
        for other, info in netnames.items():
            if other != wire and info["bits"] == [bit] and not info.get("hide_name"):
                info["hide_name"] = 1
                hidden += 1
        print(f"stitch: clock net {name} keeps its name, {hidden} unit names hidden")


def main():
    mode, in_path, unit_dir, out_path = sys.argv[1:5]
    design = json.load(open(in_path))
    {"stub": stub, "fill": fill, "names": names}[mode](design, unit_dir, sys.argv[5:])
    json.dump(design, open(out_path, "w"))


if __name__ == "__main__":
    main()
