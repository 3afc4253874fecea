#!/usr/bin/env python3
"""Worst setup and hold paths at SS and FF from a sign-off run."""

import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint:")[1:]:
        block = "Startpoint:" + block
        lines = block.splitlines()
        for number, line in enumerate(lines):
            match = SLACK.match(line)
            if match:
                yield float(match.group(1)), "\n".join(lines[: number + 1])
                break
        else:
            sys.exit(f"no slack line in a path of {report}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: path_excerpt.py SIGNOFF_RUN_FOLDER [RUN_NAME]")
    timing = Path(sys.argv[1]) / "timing"
    run = sys.argv[2] if len(sys.argv) == 3 else ""
    title = f"Worst paths of the {run} sign-off run" if run else "Worst paths of the sign-off run"
    print(title)
    print("=" * len(title))
    print()
    print("Written by ``make path-excerpt`` (flow/scripts/path_excerpt.py) from the")
    print(f"timing reports of {'the ' + run if run else 'the last'} sign-off run (times in ns, loads in fF).")
    print()
    # The shift mode's hold paths are the functional mode's, since both
    # time the scan paths, so only its setup (scan_en) is added.
    wanted = [("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "setup"),
              ("func", "FF", "hold"), ("shift", "SS", "setup")]
    for mode, corner, side in wanted:
        report = timing / mode / corner / f"{side}.rpt"
        if not report.is_file():
            sys.exit(f"missing {report}")
        found = list(paths(report))
        if not found:
            sys.exit(f"no path in {report}")
        slack, text = min(found, key=lambda item: item[0])
        title = f"{mode}, {corner}, {side}: {slack * 1000:.1f} ps"
        print(title)
        print("-" * len(title))
        print()
        print("::")
        print()
        for line in text.splitlines():
            print("    " + line if line.strip() else "")
        print()


if __name__ == "__main__":
    main()
