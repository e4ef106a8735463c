#!/usr/bin/env python3
"""Worst paths per mode and corner from a signoff run's timing reports, for runs/.

usage: worst_paths.py SIGNOFF_OUT OUT_FILE LABEL [PATHS]

Reads SIGNOFF_OUT/timing/MODE/CORNER/setup.rpt and hold.rpt and writes, for each, the PATHS (default 5)
paths of the lowest slack: slack, path group, startpoint and endpoint. Exits 2 when no report is found,
when a report holds no path, or when a path has no slack line.
"""
import glob
import os
import re
import sys


def paths_of(report):
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.lstrip().startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            raise ValueError(f"{report}: a path without endpoint or slack after {start}")
        found.append((float(slack.group(1)), group.group(1) if group else "-", start, end.group(1)))
    if not found:
        raise ValueError(f"{report}: no path")
    return sorted(found)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: worst_paths.py SIGNOFF_OUT OUT_FILE LABEL [PATHS]")
    out_dir, out_file, label = sys.argv[1:4]
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 5
    reports = sorted(glob.glob(os.path.join(out_dir, "timing", "*", "*", "setup.rpt")) +
                     glob.glob(os.path.join(out_dir, "timing", "*", "*", "hold.rpt")))
    if not reports:
        print(f"worst_paths: no setup.rpt or hold.rpt under {out_dir}/timing")
        sys.exit(2)
    lines = [f"# written by flow/scripts/worst_paths.py from {label}",
             "# mode corner check: slack ns, path group, startpoint -> endpoint"]
    try:
        for report in reports:
            corner_dir = os.path.dirname(report)
            mode = os.path.basename(os.path.dirname(corner_dir))
            corner = os.path.basename(corner_dir)
            check = os.path.basename(report)[:-4]
            lines.append(f"{mode} {corner} {check}")
            for slack, group, start, end in paths_of(report)[:count]:
                lines.append(f"  {slack:9.4f}  {group:<14} {start} -> {end}")
    except (OSError, ValueError) as error:
        print(f"worst_paths: {error}")
        sys.exit(2)
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {out_file}: {len(reports)} reports")


if __name__ == "__main__":
    main()
