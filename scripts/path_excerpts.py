"""Cuts the worst setup and hold path of each mode and corner from a sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        if line.startswith("Startpoint:") or block:
            block.append(line)
    if block:
        yield block


def worst(report):
    best = None
    for block in paths(report.read_text()):
        for index, line in enumerate(block):
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                if best is None or slack < best[0]:
                    best = (slack, block[:index + 1])
                break
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/cdec/timing")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [args.title, ""]
    missing = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                report = pathlib.Path(args.timing) / mode / corner / f"{check}.rpt"
                found = worst(report) if report.is_file() else None
                if found is None:
                    missing.append(str(report))
                    continue
                slack, block = found
                lines.append(f"==== {check} {mode} {corner}: worst slack {slack:+.4f} ns ({report})")
                lines.extend(block)
                lines.append("")
    pathlib.Path(args.out).write_text("\n".join(lines))
    if missing:
        print("path_excerpts: no path read from " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
