#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


def pin_span(statement, pin):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        raise SystemExit(f"no pin {pin} in: {statement.strip()[:80]}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(statement[position], 0)
        position += 1
    return match.end(), position - 1


def connection(statement, pin):
    start, end = pin_span(statement, pin)
    net = statement[start:end].strip()
    return net + " " if net.startswith("\\") else net


# an instance by name, where only * is a wildcard
def find(statements, pattern):
    name = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    found = []
    for index, statement in enumerate(statements):
        header = HEADER.match(statement)
        if header and name.match(header.group(2).lstrip("\\")):
            found.append(index)
    if len(found) != 1:
        raise SystemExit(f"{pattern} matches {len(found)} instances, expected one")
    return found[0]


def tie(statements, pattern, pin, value):
    index = find(statements, pattern)
    statement = statements[index]
    start, end = pin_span(statement, pin)
    statements[index] = statement[:start] + f"1'b{value}" + statement[end:]


def connect(statements, pattern, pin, source_pattern, source_pin):
    net = connection(statements[find(statements, source_pattern)], source_pin)
    index = find(statements, pattern)
    statement = statements[index]
    start, end = pin_span(statement, pin)
    statements[index] = statement[:start] + net + statement[end:]


# One register in front of the pin, clocked like the instance, so that the pin
# sees its old net one cycle late.
def delay(statements, pattern, pin, number):
    index = find(statements, pattern)
    statement = statements[index]
    start, end = pin_span(statement, pin)
    net = connection(statement, pin)
    clock = connection(statement, "CLK")
    late = f"case_late_{number}"
    statements[index] = statement[:start] + late + statement[end:]
    statements.insert(index, (
        f"\n wire {late}_n;\n wire {late};\n"
        f" DFFHQNx1_ASAP7_75t_R {late}_reg (.CLK({clock}), .D({net}), .QN({late}_n));\n"
        f" INVx1_ASAP7_75t_R {late}_inv (.A({late}_n), .Y({late}))"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="edit list: LEVEL tie INSTANCE PIN VALUE, LEVEL connect INSTANCE PIN SOURCE SOURCE_PIN, or LEVEL delay INSTANCE PIN")
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        statements = handle.read().split(";")
    edits = 0
    with open(args.case) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] != args.level:
                continue
            if words[1] == "tie":
                tie(statements, words[2], words[3], words[4])
            elif words[1] == "connect":
                connect(statements, words[2], words[3], words[4], words[5])
            elif words[1] == "delay":
                delay(statements, words[2], words[3], edits)
            else:
                raise SystemExit(f"unknown edit {words[1]}")
            edits += 1
    with open(args.output, "w") as handle:
        handle.write(";".join(statements))
    print(f"{args.case}: {edits} edits on {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
