#!/usr/bin/env python3
"""Short excerpts of a signoff report.json for runs/.

usage: signoff_excerpt.py REPORT_JSON OUT_DIR LABEL

Writes OUT_DIR/signoff_verdict.txt (verdict, each check's status, figures) and
OUT_DIR/signoff_failing.txt (every failing or open item, grouped by check, with
counts). Each file says in its first line that this script wrote it. Exits 2
when the report cannot be read or has no verdict or checks.
"""
import collections
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: signoff_excerpt.py REPORT_JSON OUT_DIR LABEL")
    path, out_dir, label = sys.argv[1:]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"signoff_excerpt: cannot read {path}: {error}")
        sys.exit(2)
    if "verdict" not in report or not isinstance(report.get("checks"), dict):
        print(f"signoff_excerpt: {path} has no verdict or no checks")
        sys.exit(2)
    head = f"# written by flow/scripts/signoff_excerpt.py from {label}"
    lines = [head, f"verdict {report['verdict']}", f"signoff version {report.get('version', '?')}"]
    lines.append(f"not run: {', '.join(report.get('not_run', [])) or 'none'}")
    lines.append("")
    lines.append(f"{'check':<14} {'status':<8} items_failed items_total seconds")
    failing = collections.OrderedDict()
    for name, check in report["checks"].items():
        items = check.get("items", [])
        bad = [item for item in items if item.get("status") not in ("pass", "n/a", "na")]
        lines.append(f"{name:<14} {check.get('status', '?'):<8} {len(bad):>12} {len(items):>11} {check.get('seconds', 0):>7.0f}")
        if bad:
            failing[name] = bad
    lines.append("")
    lines.append("figures")
    for key, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {key} {value}")
    with open(os.path.join(out_dir, "signoff_verdict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    out = [head]
    for name, items in failing.items():
        statuses = collections.Counter(item.get("status") for item in items)
        out.append(f"{name}: {len(items)} items ({', '.join(f'{k} {v}' for k, v in statuses.items())})")
        for item in items[:25]:
            text = " ".join(str(item.get("text", "")).split())
            out.append(f"  {item.get('status')} {item.get('name')}: {text[:300]}")
        if len(items) > 25:
            out.append(f"  ... {len(items) - 25} more")
    with open(os.path.join(out_dir, "signoff_failing.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"wrote {out_dir}/signoff_verdict.txt and signoff_failing.txt: verdict {report['verdict']}")


if __name__ == "__main__":
    main()
