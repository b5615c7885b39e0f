#!/usr/bin/env python3
"""Wall time and peak memory of each flow step, from the flow's logs."""

import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(
    r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(hours, minutes, rest):
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)


def read_log(path):
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            found = match
    if found is None:
        return None
    hours, minutes, rest, peak = found.groups()
    return seconds(hours, minutes, rest), int(peak) / 1024 / 1024


def clock(total):
    total = int(round(total))
    return f"{total // 3600}:{total % 3600 // 60:02d}:{total % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path,
                        help="log folders, build/flow/logs/asap7/LEVEL/VARIANT")
    parser.add_argument("--steps", nargs="*", default=None,
                        help="log names that must be present (stem, without .log)")
    arguments = parser.parse_args()

    rows = []
    missing = []
    untimed = []
    for folder in arguments.logs:
        if not folder.is_dir():
            missing.append(str(folder))
            continue
        logs = sorted(folder.glob("*.log"))
        names = {log.stem for log in logs}
        for step in arguments.steps or []:
            if step not in names:
                missing.append(f"{folder}/{step}.log")
        for log in logs:
            figures = read_log(log)
            if figures is None:
                # Only the flow's numbered steps time themselves; a script
                # run through its run target is listed without a time.
                if re.match(r"\d_", log.stem):
                    missing.append(f"{log} (no elapsed time)")
                else:
                    untimed.append(f"{folder.parent.name} {folder.name} {log.stem}")
                continue
            rows.append((folder.parent.name, folder.name, log.stem, *figures))

    width = max(len(row[2]) for row in rows) if rows else 10
    print(f"{'level':14s} {'run':6s} {'step':{width}s} {'wall':>9s} {'peak GB':>8s}")
    for level, run, step, wall, peak in rows:
        print(f"{level:14s} {run:6s} {step:{width}s} {clock(wall):>9s} {peak:8.1f}")
    for level_run in sorted({(row[0], row[1]) for row in rows}):
        total = sum(row[3] for row in rows if (row[0], row[1]) == level_run)
        peak = max(row[4] for row in rows if (row[0], row[1]) == level_run)
        print(f"{level_run[0]:14s} {level_run[1]:6s} {'total':{width}s} {clock(total):>9s} {peak:8.1f}")
    for item in untimed:
        print(f"untimed: {item}")
    if missing:
        for item in missing:
            print(f"missing: {item}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
