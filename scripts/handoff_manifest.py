#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(
        description="Manifest of the hand-off folder: commit, sign-off verdicts, and every file's SHA-256 and size.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--layout", action="append", nargs="+", metavar=("REPORT", "FILE"), required=True,
                        help="a sign-off run's report.json and the layout files that it must have read")
    args = parser.parse_args()

    faults = []
    verdicts = []
    for report_path, *files in args.layout:
        report = json.loads(Path(report_path).read_text())
        verdicts.append(f"{report['name']} {report['verdict']}")
        recorded = report.get("inputs", {})
        for file in map(Path, files):
            tail = "/".join(file.parts[-3:])
            keys = [key for key in recorded if key.endswith("/" + tail)]
            if len(keys) != 1:
                faults.append(f"{report_path} records no input {tail}")
            elif recorded[keys[0]] != sha256(file):
                faults.append(f"{report_path} judged another {tail} than {file}: run the sign-off again")
    if faults:
        for fault in faults:
            print(f"FAIL handoff: {fault}")
        sys.exit(1)

    commit = git("rev-parse", "HEAD")
    tree = "clean" if not git("status", "--porcelain") else "with uncommitted changes"
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines = [
        f"commit {commit}, tree {tree}",
        f"sign-off: {', '.join(verdicts)}",
        "sha256 bytes file",
    ]
    lines += [f"{sha256(path)} {path.stat().st_size} {path.relative_to(args.folder)}" for path in files]
    (args.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"{args.folder}: {len(files)} files, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
