#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Hand-off folder and its manifest
# =============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

VERDICT = re.compile(r"^[A-Z]{2,}( \S+)* (PASS|FAIL|OPEN)$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="DEST=SOURCE")
    parser.add_argument("--report", action="append", default=[], metavar="DEST=SOURCE")
    parser.add_argument("--newer-than", nargs="*", default=[])
    parser.add_argument("--note", action="append", default=[])
    return parser.parse_args()


def pairs(entries):
    found = []
    for entry in entries:
        destination, separator, source = entry.partition("=")
        if not separator or not destination or not source:
            sys.exit(f"handoff: entry '{entry}' is not DEST=SOURCE")
        found.append((destination, Path(source)))
    return found


def commit():
    root = Path(__file__).resolve().parent.parent
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: no git commit for the manifest: {error}")
    return f"{head} ({'with uncommitted changes' if changes else 'clean'})"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = arguments()
    out = Path(args.out)
    files = pairs(args.file)
    reports = pairs(args.report)

    # -------------------------------------------------------------------------
    # Inputs present and reports current
    # -------------------------------------------------------------------------
    missing = [str(source) for _, source in files + reports if not source.is_file()]
    missing += [path for path in args.newer_than if not Path(path).is_file()]
    if missing:
        sys.exit("handoff: missing\n  " + "\n  ".join(missing))

    newest_input = max((Path(path).stat().st_mtime for path in args.newer_than), default=0)
    stale = [str(source) for _, source in reports if source.stat().st_mtime < newest_input]
    if stale:
        sys.exit("handoff: reports older than the netlists or parasitics they judge\n  " + "\n  ".join(stale))

    # -------------------------------------------------------------------------
    # Copies
    # -------------------------------------------------------------------------
    # A source named twice, such as one extraction for several corners, is
    # copied once and linked.
    if out.exists():
        shutil.rmtree(out)
    copied = {}
    for destination, source in files + reports:
        target = out / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        key = source.resolve()
        if key in copied:
            os.link(out / copied[key], target)
            continue
        shutil.copyfile(source, target)
        copied[key] = destination

    # -------------------------------------------------------------------------
    # Manifest
    # -------------------------------------------------------------------------
    rows = []
    for destination, source in files + reports:
        run = args.lane_run if destination.startswith("pme_lane/") else args.top_run
        target = out / destination
        rows.append((destination, str(target.stat().st_size), digest(target), run, str(source)))

    verdicts = []
    for destination, source in reports:
        found = [line.strip() for line in source.read_text().splitlines() if VERDICT.match(line.strip())]
        verdicts.append((destination, found[-1] if found else "no verdict line"))

    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "run", "source")])
              for column in range(5)]
    lines = ["Pachanga-PME hand-off",
             "",
             f"commit  {commit()}",
             f"runs    pme_lane {args.lane_run}, pme_top {args.top_run}",
             ""]
    if args.note:
        lines += ["Notes"] + [f"  {note}" for note in args.note] + [""]
    if verdicts:
        width = max(len(name) for name, _ in verdicts)
        lines += ["Checks"] + [f"  {name:<{width}}  {verdict}" for name, verdict in verdicts] + [""]
    lines.append("Files")
    for row in [("file", "bytes", "sha256", "run", "source")] + rows:
        lines.append("  " + "  ".join(f"{value:<{widths[column]}}" if column != 1 else f"{value:>{widths[column]}}"
                                      for column, value in enumerate(row)).rstrip())
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
