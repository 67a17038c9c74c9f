#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from functools import lru_cache
from pathlib import Path

SUFFIX = ".layout"
LINE = re.compile(r"^([0-9a-f]{64}) (\S+)$")


@lru_cache(maxsize=None)
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256(path):
    return file_digest(str(Path(path).resolve()))


def sidecar(report):
    return Path(f"{report}{SUFFIX}")


def read_sidecar(path):
    digests = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"line {number} is not 'sha256 role': {line!r}")
        digest, role = match.groups()
        if role in digests:
            raise ValueError(f"{role} is given twice")
        digests[role] = digest
    return digests


def write_sidecar(report, layout):
    lines = [f"{sha256(report)} {report.name}"] + [f"{digest} {role}" for role, digest in layout]
    target = sidecar(report)
    part = target.with_name(target.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(target)


def main():
    parser = argparse.ArgumentParser(
        description="Writes REPORT.layout beside each report: the report's own SHA-256 under its file name, "
                    "then the SHA-256 of each layout file that the report was made from, under its role.")
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--read", action="append", required=True, metavar="ROLE=FILE",
                        help="a layout file that the tool read, under its name in the hand-off package "
                             "(gba_slice/gba_slice.v), or the level's for a database (gba_cluster/6_final.odb)")
    args = parser.parse_args()

    faults = []
    layout = {}
    for item in args.read:
        role, _, file = item.partition("=")
        parts = role.split("/")
        if not file or len(parts) < 2 or "" in parts or ".." in parts:
            faults.append(f"--read {item} is not ROLE=FILE with a role such as gba_slice/gba_slice.v")
        elif role in layout:
            faults.append(f"{role} is given twice")
        elif not Path(file).is_file() or Path(file).stat().st_size == 0:
            faults.append(f"no layout file {file} for {role}")
        else:
            layout[role] = Path(file)
    missing = [str(report) for report in args.reports if not report.is_file() or report.stat().st_size == 0]
    if missing:
        faults.append(f"no sidecar written, since these reports are missing or empty: {', '.join(missing)}")
    if faults:
        for fault in faults:
            print(f"FAIL layout_digest: {fault}")
        sys.exit(1)

    digests = [(role, sha256(path)) for role, path in layout.items()]
    for report in args.reports:
        write_sidecar(report, digests)


if __name__ == "__main__":
    main()
