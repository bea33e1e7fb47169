#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_collect.py : copies one level's hand-off views, writes MANIFEST
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="routed database every view comes from")
    parser.add_argument("--out", required=True, help="hand-off folder of the level, created empty")
    parser.add_argument("--file", nargs=5, action="append", default=[],
                        metavar=("KIND", "CORNER", "MODE", "SOURCE", "NAME"))
    args = parser.parse_args()

    # Every view must exist, hold data and be written from the routed
    # database, so none may be older than it.
    faults = []
    if not os.path.isfile(args.database):
        faults.append(f"routed database {args.database} is missing")
    elif not args.file:
        faults.append("no file is listed")
    for kind, corner, mode, source, name in args.file:
        if not os.path.isfile(source):
            faults.append(f"{name}: {source} is missing")
        elif os.path.getsize(source) == 0:
            faults.append(f"{name}: {source} is empty")
        elif os.path.getmtime(source) < os.path.getmtime(args.database):
            faults.append(f"{name}: {source} is older than {args.database}")
    names = [entry[4] for entry in args.file]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            faults.append(f"{name} is listed {names.count(name)} times")
    if faults:
        print(f"handoff: {args.level} incomplete:\n  " + "\n  ".join(faults), file=sys.stderr)
        return 1

    if os.path.exists(args.out):
        print(f"handoff: {args.out} already exists", file=sys.stderr)
        return 1
    os.makedirs(args.out)

    rows = []
    for kind, corner, mode, source, name in args.file:
        target = os.path.join(args.out, name)
        shutil.copy2(source, target)
        rows.append((name, args.level, kind, corner, mode, os.path.getsize(target), sha256(target)))

    # Columns
    header = ("file", "level", "kind", "corner", "mode", "bytes", "sha256")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = [
        f"# MANIFEST of the {args.level} hand-off views, written by scripts/handoff_collect.py",
        f"# routed database: {os.path.abspath(args.database)}",
        f"# checkout: {checkout_commit()}",
        "# corner and mode are '-' where a file serves every corner or mode",
    ]
    for row in [header] + rows:
        cells = [str(value).ljust(width) for value, width in zip(row, widths)]
        lines.append("  ".join(cells + [str(row[-1])]))
    with open(os.path.join(args.out, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff: {args.level}, {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
