#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace and shift bench set-up
# ============================================================================

import argparse
import glob
import os
import re
import sys

INVERTING = re.compile(r"^INV")
BUFFERING = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
ESCAPED = re.compile(r"\\(\S+)\s")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}

    def add_load(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = ESCAPED.sub(r"\1 ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1].split("(")[0].strip())
            modules[module.name] = module
        elif keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
            module.ports[match.group(5)] = (keyword, width)
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.add_load(clean(right), None, clean(left))
        else:
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            master, name, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                pins[pin] = split_concat(expression) if expression.strip() else []
                for net in pins[pin]:
                    module.add_load(net, name, pin)
            module.instances[name] = (master, pins)
    return modules


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class ChainFault(Exception):
    pass


def bit_pins(pins, port, width):
    # A concatenation lists the most significant bit first
    nets = pins.get(port, [])
    if width == 0:
        return {0: nets[0]} if nets else {}
    return {width - 1 - index: net for index, net in enumerate(nets)}


def next_stop(module, net, partitions):
    frontier = [(net, 0)]
    for depth in range(10):
        stops = []
        further = []
        for current, parity in frontier:
            for instance, pin in module.loads.get(current, []):
                if instance is None:
                    if re.match(r"^scan_out\[\d+\]$", pin):
                        stops.append(("out", pin, parity))
                    else:
                        further.append((pin, parity))
                    continue
                master, pins = module.instances[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    stops.append(("flop", instance, parity))
                elif master in partitions and pin == "scan_in":
                    width = partitions[master]["width"]
                    for bit, bit_net in bit_pins(pins, "scan_in", width).items():
                        if bit_net == current:
                            stops.append(("block", (instance, bit), parity))
                elif pin == "A" and (BUFFERING.match(master) or INVERTING.match(master)):
                    output = pins.get("Y", [])
                    if output:
                        further.append((output[0], parity ^ (1 if INVERTING.match(master) else 0)))
            if re.match(r"^scan_out\[\d+\]$", current) and depth > 0:
                stops.append(("out", current, parity))
        if len(stops) > 1:
            raise ChainFault(f"net {net} forks to {len(stops)} chain stops")
        if stops:
            return stops[0]
        frontier = further
    return None


def trace_chain(module, index, partitions):
    net = f"scan_in[{index}]"
    if f"scan_in[{index}]" not in module.loads:
        raise ChainFault(f"scan_in[{index}] drives nothing")
    length = 0
    inversion = 0
    spares = 0
    flops = []
    passes = []
    seen = set()
    while True:
        stop = next_stop(module, net, partitions)
        if stop is None:
            raise ChainFault(f"chain {index} stops at net {net} after {length} flops")
        kind, where, parity = stop
        inversion ^= parity
        if kind == "out":
            if where != f"scan_out[{index}]":
                raise ChainFault(f"chain {index} ends at {where}")
            return {"length": length, "inversion": inversion, "spares": spares, "flops": flops, "passes": passes}
        if kind == "flop":
            if where in seen:
                raise ChainFault(f"chain {index} loops at {where}")
            seen.add(where)
            flops.append(where)
            length += 1
            spares += where.startswith("spare_")
            inversion ^= 1
            net = module.instances[where][1]["QN"][0]
        else:
            instance, bit = where
            master, pins = module.instances[instance]
            inner = partitions[master]["chains"][bit]
            length += inner["length"]
            spares += inner["spares"]
            inversion ^= inner["inversion"]
            passes.append(f"{instance}/{bit}")
            net = bit_pins(pins, "scan_out", partitions[master]["width"])[bit]


def trace_level(module, partitions, faults):
    width = module.ports["scan_in"][1]
    chains = {}
    for index in range(width):
        try:
            chains[index] = trace_chain(module, index, partitions)
        except ChainFault as fault:
            faults.append(f"{module.name}: {fault}")
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    scan_flops = [name for name, (master, pins) in module.instances.items() if SCAN_FLOP.match(master)]
    if len(set(on_chains)) != len(scan_flops):
        faults.append(f"{module.name}: {len(scan_flops) - len(set(on_chains))} of {len(scan_flops)} "
                      f"scan flops are on no chain")
    return {"width": width, "chains": chains}


# ----------------------------------------------------------------------------
# Bench set-up
# ----------------------------------------------------------------------------

def write_setup(out_dir, module, description, clock_chains):
    width = description["width"]
    chains = description["chains"]

    def column(values):
        return "".join(str(values(index)) for index in reversed(range(width)))

    lengths = ", ".join(str(chains[index]["length"] if index in chains else 0) for index in range(width))
    inversions = column(lambda index: chains[index]["inversion"] if index in chains else 0)
    hclk_mask = column(lambda index: 1 if index in clock_chains else 0)
    longest = max([chain["length"] for chain in chains.values()] or [0])
    setup = [
        f"localparam integer CHAINS = {width};",
        f"localparam integer SHIFT_CYCLES = {longest + 256};",
        "localparam integer CHAIN_LENGTH [0:CHAINS-1] = '{" + lengths + "};",
        f"localparam [CHAINS-1:0] CHAIN_INVERSION = {width}'b{inversions};",
        f"localparam [CHAINS-1:0] CHAIN_ON_HCLK = {width}'b{hclk_mask};",
    ]
    with open(os.path.join(out_dir, "scan_setup.vh"), "w") as handle:
        handle.write("\n".join(setup) + "\n")

    # Resets stay released and every other input low
    connections = []
    for port, (direction, port_width) in module.ports.items():
        if port in ("clk", "hclk", "scan_en", "scan_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in ("rst_n", "hresetn"):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}({max(port_width, 1)}'d0)")
    with open(os.path.join(out_dir, "scan_dut.vh"), "w") as handle:
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


# The kit ships behavioural models of the RVT cells only, so each module is
# copied under the LVT and SLVT names as well
def write_cell_models(path):
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(model_dir, "empty.v"))
    output = ["`timescale 1ns/1ps"]
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "", text)
        for flavor in ("R", "L", "SL"):
            output.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    with open(path, "w") as handle:
        handle.write("\n".join(output))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, partitions first")
    parser.add_argument("--hclk-chains", default="", help="chains that shift on hclk")
    parser.add_argument("--chains-from", help="trace the chains in these netlists instead")
    parser.add_argument("--through", default="", help="CHAIN:INSTANCE/BIT of each chain that is a partition's own")
    parser.add_argument("--segment-chains", default="", help="chains that may take partition chains as segments")
    parser.add_argument("--balance", type=float, help="percent by which the longest chain may exceed the mean")
    parser.add_argument("--shift-mhz", type=float, default=100.0, help="shift clock of the pattern load time")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    traced = modules
    if arguments.chains_from:
        traced = {}
        for path in arguments.chains_from.split(","):
            traced.update(read_netlist(path))

    faults = []
    partitions = {}
    top = traced[arguments.top]
    for name, module in traced.items():
        if name != arguments.top:
            partitions[name] = trace_level(module, {}, faults)
    description = trace_level(top, partitions, faults)

    # A partition's own chain passes the top alone. Segment chains may take
    # any partition chains, other chains none, and every partition chain is
    # passed exactly once.
    if partitions:
        wanted = dict(item.split(":") for item in arguments.through.split())
        segment_chains = [int(value) for value in arguments.segment_chains.split()]
        for index, chain in description["chains"].items():
            if str(index) in wanted:
                if chain["passes"] != [wanted[str(index)]]:
                    found = " ".join(chain["passes"]) or "no partition"
                    faults.append(f"{top.name}: chain {index} passes {found}, not {wanted[str(index)]} alone")
            elif index not in segment_chains and chain["passes"]:
                faults.append(f"{top.name}: chain {index} may pass no partition, but passes {' '.join(chain['passes'])}")
        passed = [where for chain in description["chains"].values() for where in chain["passes"]]
        for name, (master, pins) in sorted(top.instances.items()):
            if master not in partitions:
                continue
            for bit in range(max(partitions[master]["width"], 1)):
                count = passed.count(f"{name}/{bit}")
                if count != 1:
                    faults.append(f"{top.name}: partition chain {name}/{bit} is passed {count} times")

    report = [f"# {arguments.top}: scan chains traced in {', '.join(arguments.chains_from.split(',') if arguments.chains_from else arguments.netlist)}",
              f"{'chain':>5} {'flops':>6} {'spares':>6} {'inverts':>7}  through"]
    for index, chain in sorted(description["chains"].items()):
        report.append(f"{index:>5} {chain['length']:>6} {chain['spares']:>6} {chain['inversion']:>7}  "
                      f"{' '.join(chain['passes']) or '-'}")

    # Spare flops are on the chains like the others, and are named here
    for index, chain in sorted(description["chains"].items()):
        own = [flop for flop in chain["flops"] if flop.startswith("spare_")]
        if own:
            report.append(f"spare flops of chain {index}: {' '.join(own)}")
    for name, partition in sorted(partitions.items()):
        for index, chain in sorted(partition["chains"].items()):
            own = [flop for flop in chain["flops"] if flop.startswith("spare_")]
            if own:
                report.append(f"spare flops of {name} chain {index}: {' '.join(own)}")

    # Balance over every chain of the level's ports, traced or not
    lengths = [description["chains"][index]["length"] if index in description["chains"] else 0
               for index in range(description["width"])]
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    over = 100.0 * (longest / mean - 1.0) if mean > 0 else float("inf")
    load_us = longest / arguments.shift_mhz
    bar = f", bar {arguments.balance:g}%" if arguments.balance is not None else ""
    report.append(f"balance: mean {mean:.1f}, longest {longest} (chain {lengths.index(longest)}), "
                  f"{over:.1f}% over the mean{bar}")
    report.append(f"pattern load: {longest} shift cycles, {load_us:.2f} us at {arguments.shift_mhz:g} MHz")
    if arguments.balance is not None and not over <= arguments.balance:
        faults.append(f"{top.name}: longest chain {longest} is {over:.1f}% over the mean {mean:.1f}, "
                      f"more than {arguments.balance:g}%")
    for fault in faults:
        report.append(f"FAULT {fault}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    hclk_chains = [int(value) for value in arguments.hclk_chains.split(",") if value]
    write_setup(arguments.out, modules[arguments.top], description, hclk_chains)
    write_cell_models(os.path.join(arguments.out, "cells.v"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
