#!/usr/bin/env python3
"""Worst path of each mode, corner and check, excerpted from sign-off's timing reports.

    scripts/worst_paths.py SIGNOFF_OUT "RUN" > runs/signoff-NN-paths.txt

SIGNOFF_OUT is the folder of a signoff run (build/signoff/scr by default); for each mode and for the
slow and fast corners it reads timing/MODE/CORNER/setup.rpt and hold.rpt, splits them into paths at
each Startpoint and prints the path with the least slack. It fails when a report is missing or holds
no path with a slack line.
"""
import os
import re
import sys


def worst(path):
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    text = open(path).read()
    chunks = re.split(r"(?m)^(?=Startpoint: )", text)
    best = None
    for chunk in chunks:
        if not chunk.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
        if not slack:
            sys.exit(f"{path}: a path without a slack line")
        value = float(slack.group(1))
        end = chunk.index(slack.group(0)) + len(slack.group(0))
        if best is None or value < best[0]:
            best = (value, chunk[:end].rstrip() + "\n")
    if best is None:
        sys.exit(f"{path} holds no path")
    return best


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    out, run = sys.argv[1], sys.argv[2]
    print("# worst path of each mode, corner and check, excerpted from sign-off's timing reports "
          "(build/signoff/scr/timing/MODE/CORNER/{setup,hold}.rpt)")
    print(f"# of {run}, written by scripts/worst_paths.py")
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            for check in ("setup", "hold"):
                value, text = worst(os.path.join(out, "timing", mode, corner, f"{check}.rpt"))
                print(f"\n## {mode}, {corner}, {check}: worst slack {value:.4f} ns")
                print(text, end="")


if __name__ == "__main__":
    main()
