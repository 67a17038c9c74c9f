#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

from layout_digest import SUFFIX, read_sidecar, sha256, sidecar


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def signoff_faults(layouts):
    faults = []
    verdicts = []
    for report_path, *files in layouts:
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
    return faults, verdicts


# what is wrong with one report's tie to the layouts, if anything
def report_faults(folder, name, sources):
    report = folder / name
    tie = sidecar(report)
    if not report.is_file():
        return [f"{name} is not in the package"]
    if not tie.is_file():
        return [f"{name} carries no layout digest ({tie.name} is missing)"]
    try:
        digests = read_sidecar(tie)
    except ValueError as error:
        return [f"{name}: {tie.name} does not read: {error}"]

    faults = []
    own = digests.pop(report.name, None)
    if own is None:
        faults.append(f"{name}: {tie.name} gives no digest of the report itself")
    elif own != sha256(report):
        faults.append(f"{name} has changed since {tie.name} was written")
    if not digests:
        faults.append(f"{name}: {tie.name} records no layout file")
    for role, recorded in sorted(digests.items()):
        layout = folder / role if (folder / role).is_file() else sources.get(role)
        if layout is None:
            faults.append(f"{name} records {role}, which is neither in the package "
                          "nor among the layout files that the package was made from")
        elif recorded != sha256(layout):
            faults.append(f"{name} was made from another {role} than {layout} "
                          f"({recorded[:12]} against {sha256(layout)[:12]})")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Checks the hand-off folder's ties to its layouts, then writes its manifest: commit, "
                    "sign-off verdicts, and every file's SHA-256 and size.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--layout", action="append", nargs="+", metavar=("REPORT", "FILE"), required=True,
                        help="a sign-off run's report.json and the layout files that it must have read")
    parser.add_argument("--report", action="append", nargs=2, default=[], metavar=("FILE", "COMMAND"),
                        help="a report or activity file in the folder, which must carry FILE.layout, "
                             "and the command that remakes it")
    parser.add_argument("--source", action="append", default=[], metavar="ROLE=FILE",
                        help="a layout file that the folder lacks (a database or DEF), under its role")
    parser.add_argument("--report-folder", action="append", default=[], metavar="FOLDER",
                        help="a folder of the package that holds reports given by --report and their sidecars only")
    args = parser.parse_args()

    faults, verdicts = signoff_faults(args.layout)

    sources = {}
    for item in args.source:
        role, _, file = item.partition("=")
        if not file or not Path(file).is_file():
            faults.append(f"no layout file {file or '(none)'} for {role}")
        else:
            sources[role] = Path(file)

    reports = dict(args.report)
    for name, command in args.report:
        faults += [f"{fault}; remake it: {command}" for fault in report_faults(args.folder, name, sources)]

    # nothing ships beside the reports unchecked
    tied = set(reports) | {name + SUFFIX for name in reports}
    for path in sorted(args.folder.rglob("*")):
        name = path.relative_to(args.folder).as_posix()
        if not path.is_file() or name in tied:
            continue
        if name.endswith(SUFFIX):
            faults.append(f"{name} sits beside no report that the package checks")
        elif any(name.startswith(folder.rstrip("/") + "/") for folder in args.report_folder):
            faults.append(f"{name} is in {name.split('/')[0]}/ but is not a report that the package checks")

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
    print(f"{args.folder}: {len(files)} files, of which {len(reports)} reports tied to their layouts, "
          f"commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
