#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import base_cell, read_kit_models, read_netlist, threshold

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="a cell with a model of its own")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    kit = read_kit_models(args.models)
    modules = {}
    for path in args.netlists:
        modules.update(read_netlist(path))
    masters = {inst.cell for module in modules.values() for inst in module.instances}

    # The kit ships behavioural models for RVT only. LVT and SLVT cells have the
    # same function, so each is a wrapper around its RVT twin.
    text = []
    missing = []
    wrappers = 0
    for cell in sorted(masters - set(modules) - set(kit) - set(args.macro)):
        rvt = f"{base_cell(cell)}_ASAP7_75t_R"
        if threshold(cell) in ("L", "SL") and rvt in kit:
            ports, directions = kit[rvt]
            text.append(f"module {cell} ({', '.join(ports)});")
            for port in ports:
                text.append(f"  {directions[port]} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            text.append(f"  {rvt} base ({connections});")
            text.append("endmodule\n")
            wrappers += 1
        elif PHYSICAL.match(cell):
            text.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)

    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell models: {len(masters & set(kit))} kit cells, {wrappers} wrappers")
    if missing:
        print(f"no model for {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
