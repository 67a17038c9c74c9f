#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, base_cell

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ChainError(Exception):
    pass


def cell_kind(cell):
    base = base_cell(cell)
    if re.match(r"(BUF|HB)\w*x", base):
        return "buffer"
    if re.match(r"(INV|CKINV)\w*x", base):
        return "inverter"
    if base.startswith("SDF"):
        return "scan flop"
    if base.startswith("DFF"):
        return "flop"
    if re.match(r"(DHL|DLL)", base):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


def escape(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


class Tracer:
    def __init__(self, design, top):
        self.design = design
        self.top = top
        self.block_chains = {}
        self.clock_roots = {}
        self.blocks = [inst for inst in design.modules[top].instances if inst.cell in design.modules]

    def net_of(self, inst, pin_bit):
        for inner, outer in self.design.pin_bits(inst, pin_bit.split("[")[0]):
            if inner == pin_bit:
                return outer
        raise ChainError(f"{inst.name} has no pin {pin_bit}")

    # back from a scan output to the input port that feeds it
    def chain(self, module_name, net):
        drivers = self.design.driver_map(module_name)
        flops = []
        latches = []
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"loop at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                if net.startswith("1'b"):
                    raise ChainError(f"cut: {net} drives the chain")
                raise ChainError(f"cut: net {net} has no driver")
            if driver[0] == "port":
                return net, flops, latches, inverters, buffers
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise ChainError(f"cut: the chain is tied to {net} in {module_name}")
                continue
            inst, pin = driver[1], driver[2]
            kind = cell_kind(inst.cell)
            if inst.cell in self.design.modules:
                try:
                    port, inner_flops, inner_latches, inner_inverters, inner_buffers = self.block_chain(inst.cell, pin)
                except ChainError as error:
                    raise ChainError(f"in {inst.name}, {error}") from None
                flops += [(f"{inst.name}.{name}", clock) for name, clock in inner_flops]
                latches += [(f"{inst.name}.{name}", clock) for name, clock in inner_latches]
                inverters += inner_inverters
                buffers += inner_buffers
                net = self.net_of(inst, port)
            elif kind in ("buffer", "inverter"):
                inverters += kind == "inverter"
                buffers += kind == "buffer"
                net = inst.pins["A"][0]
            elif kind == "scan flop" and pin == "QN":
                flops.append((inst.name, (module_name, inst.pins["CLK"][0])))
                net = inst.pins["SI"][0]
            elif kind == "latch" and pin == "Q":
                latches.append((inst.name, (module_name, inst.pins["CLK"][0])))
                net = inst.pins["D"][0]
            else:
                raise ChainError(f"the chain passes through {inst.cell} {inst.name}/{pin}")
            if net.startswith("1'b"):
                raise ChainError(f"cut: {inst.name} takes {net} on its chain input")

    def block_chain(self, module_name, port):
        key = (module_name, port)
        if key not in self.block_chains:
            self.block_chains[key] = self.chain(module_name, port)
        return self.block_chains[key]

    # back from a clock pin to a port, through buffers, inverters and clock gates
    def clock(self, module_name, net):
        drivers = self.design.driver_map(module_name)
        inversions = 0
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"clock net {net} in {module_name} has no driver")
            if driver[0] == "port":
                return net, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            inst = driver[1]
            kind = cell_kind(inst.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = inst.pins["A"][0]
            elif kind == "gate":
                net = inst.pins["CLK"][0]
            else:
                raise ChainError(f"clock net {net} in {module_name} comes from {inst.cell} {inst.name}")
        raise ChainError(f"clock net {net} in {module_name} does not reach a port")

    # the clock gate nearest a block's clock pin, if any
    def first_gate(self, module_name, net):
        drivers = self.design.driver_map(module_name)
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind = cell_kind(driver[1].cell)
            if kind == "gate":
                return driver[1].name
            if kind not in ("buffer", "inverter"):
                return None
            net = driver[1].pins["A"][0]

    def clock_root(self, flop, module_name, net):
        key = (module_name, net)
        if key not in self.clock_roots:
            self.clock_roots[key] = self.clock(module_name, net)
        port, inversions = self.clock_roots[key]
        if module_name == self.top:
            return port, inversions
        owner = next(inst for inst in self.blocks if flop.startswith(inst.name + "."))
        root, outer = self.clock_root(owner.name, self.top, self.net_of(owner, port))
        return root, inversions + outer


def scan_flops(module):
    return {inst.name for inst in module.instances if cell_kind(inst.cell) == "scan flop"}


def plain_flops(module):
    return [inst.name for inst in module.instances if cell_kind(inst.cell) == "flop"]


def latches(module):
    return [inst.name for inst in module.instances if cell_kind(inst.cell) == "latch"]


# runs of one clock net along a chain
def clock_runs(flops):
    nets = [clock for _, clock in flops]
    return len(set(nets)), sum(1 for before, after in zip(nets, nets[1:]) if before != after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="name of the top module")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="FIRST-LAST=PORT, the clock of those chains")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", help="chain lengths and inversions for the shift simulation")
    parser.add_argument("--gates", help="include file that forces every clock gate enable")
    args = parser.parse_args()

    design = Design(args.netlist, args.models, args.macro)
    top = design.modules[args.top]
    tracer = Tracer(design, args.top)
    expected_clock = {}
    for entry in args.clock:
        span, port = entry.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected_clock[chain] = port

    errors = []
    rows = []
    ends = []
    plusargs = []
    on_chains = {}
    latches_on_chains = set()
    outputs = sorted(top.bits("scan_out"), key=lambda bit: int(bit.split("[")[1].rstrip("]")))
    plusargs.append(f"+chains={len(outputs)}")
    for output in outputs:
        chain = int(output.split("[")[1].rstrip("]"))
        try:
            port, flops, lockups, inverters, buffers = tracer.chain(args.top, output)
            if port != f"scan_in[{chain}]":
                raise ChainError(f"scan_out[{chain}] is fed from {port}")
            if not flops:
                raise ChainError("no flop between scan_in and scan_out")
            roots = set()
            for name, (module_name, net) in flops:
                root, inversions = tracer.clock_root(name, module_name, net)
                roots.add((root, inversions % 2))
                on_chains[name] = on_chains.get(name, 0) + 1
            if len(roots) != 1:
                raise ChainError(f"flops on {sorted(roots)}")
            root, falling = roots.pop()
            if falling:
                raise ChainError("flops on the falling edge")
            if chain in expected_clock and root != expected_clock[chain]:
                raise ChainError(f"flops on {root}, expected {expected_clock[chain]}")
            latches_on_chains.update(name for name, _ in lockups)
            invert = (len(flops) + inverters) % 2
            nets, changes = clock_runs(flops)
            rows.append(f"{chain:<6}{len(flops):>7}{len(lockups):>9}{inverters:>11}{buffers:>9}  "
                        f"{'yes' if invert else 'no':<11}{root:<7}{nets:>10}{changes:>11}")
            # traced from scan_out back, so the last flop comes first
            ends.append(f"{chain:<6}{flops[-1][0]}  {flops[0][0]}")
            plusargs.append(f"+chain_length_{chain}={len(flops)}")
            plusargs.append(f"+chain_invert_{chain}={invert}")
        except ChainError as error:
            errors.append(f"chain {chain}: {error}")
            rows.append(f"{chain:<6}{'broken':>7}")
    for chain in sorted(set(expected_clock) - {int(bit.split("[")[1].rstrip("]")) for bit in outputs}):
        errors.append(f"chain {chain}: no scan_out[{chain}] in {args.top}")

    # every scan flop on exactly one chain, no flop without scan, and no latch
    # off the chains
    total = 0
    plain = 0
    latch_count = 0
    for module_name, module in design.modules.items():
        copies = 1 if module_name == args.top else sum(inst.cell == module_name for inst in top.instances)
        prefixes = [""] if module_name == args.top else [f"{inst.name}." for inst in top.instances if inst.cell == module_name]
        total += len(scan_flops(module)) * copies
        plain += len(plain_flops(module)) * copies
        latch_count += len(latches(module)) * copies
        for name in plain_flops(module):
            errors.append(f"{module_name}: flop {name} has no scan input")
        for name in latches(module):
            for prefix in prefixes:
                if prefix + name not in latches_on_chains:
                    errors.append(f"latch {prefix}{name} is on no chain")
    for name, count in on_chains.items():
        if count > 1:
            errors.append(f"{name} is on {count} chains")
    counted = len(on_chains)
    if total == 0:
        errors.append(f"no scan flop in {args.top}")
    if counted != total:
        errors.append(f"{counted} of {total} scan flops are on the chains")

    with open(args.report, "w") as handle:
        handle.write("chain  flops  latches  inverters  buffers  inverting  clock  clock nets  crossings\n")
        handle.write("\n".join(rows) + "\n\n")
        handle.write("chain first flop (from scan_in)  last flop (to scan_out)\n")
        handle.write("\n".join(ends) + "\n\n")
        handle.write(f"scan flops on chains: {counted} of {total}\n")
        handle.write(f"flops without scan: {plain}\n")
        handle.write(f"lockup latches on chains: {len(latches_on_chains)} of {latch_count} latches\n")
        for error in errors:
            handle.write(f"ERROR {error}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    print(open(args.report).read(), end="")
    if not args.gates:
        return 1 if errors else 0

    # the gates of the blocks' own clocks stay closed while the others are forced
    block_clocks = {(name, port) for (name, _), (port, _) in tracer.clock_roots.items() if name != args.top}
    block_gates = set()
    for inst in tracer.blocks:
        for name, port in block_clocks:
            if inst.cell == name:
                block_gates.add(tracer.first_gate(args.top, tracer.net_of(inst, port)))
    gates = []
    closed = []
    for inst in top.instances:
        if cell_kind(inst.cell) == "gate":
            gates.append(escape(inst.name))
            closed.append(inst.name in block_gates)
        elif inst.cell in design.modules:
            for inner in design.modules[inst.cell].instances:
                if cell_kind(inner.cell) == "gate":
                    gates.append(f"{escape(inst.name)}.{escape(inner.name)}")
                    closed.append(False)
    with open(args.gates, "w") as handle:
        handle.write(f"localparam int CLOCK_GATES = {len(gates)};\n")
        mask = "".join("1" if flag else "0" for flag in reversed(closed))
        handle.write(f"localparam logic [CLOCK_GATES-1:0] BLOCK_GATES = {len(gates)}'b{mask};\n")
        handle.write("logic [CLOCK_GATES-1:0] gate_enable;\n\n")
        handle.write("task force_gate_enables();\n")
        for index, path in enumerate(gates):
            handle.write(f"  force dut.{path}.ENA = gate_enable[{index}];\n")
        handle.write("endtask\n\ntask release_gate_enables();\n")
        for path in gates:
            handle.write(f"  release dut.{path}.ENA;\n")
        handle.write("endtask\n")

    print(f"clock gates: {len(gates)}, {sum(closed)} of them on the blocks' clocks")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
