#!/usr/bin/env python3
"""Print the release tables of both revisions from the sign-off command's reports."""

import argparse
import json
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]


def load(path):
    report = json.loads(Path(path).read_text())
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"release_table: {path} has no '{key}'")
    return report


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    return None


def check_status(report, check):
    entry = report["checks"].get(check)
    if entry is None:
        sys.exit(f"release_table: {report['name']} has no check '{check}'")
    return entry["status"]


def figure(report, key):
    value = report["figures"].get(key)
    if value is None:
        sys.exit(f"release_table: {report['name']} has no figure '{key}'")
    return value


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    reports = [load(path) for path in args.reports]

    # VERDICTS
    rows = []
    for report in reports:
        failed = [name for name, entry in report["checks"].items() if entry["status"] == "fail"]
        rows.append([report["name"], report["verdict"], ", ".join(failed) or "none"])
    print(table(["level", "verdict", "failed checks"], rows))
    print()

    # SLACK BY MODE AND CORNER
    header = ["mode", "corner"] + [f"{report['name']} setup (ns)" for report in reports] \
        + [f"{report['name']} hold (ns)" for report in reports]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = [f"{figure(r, f'setup_slack_{mode}_{corner}_ns'):+.3f}" for r in reports]
            hold = [f"{figure(r, f'hold_slack_{mode}_{corner}_ns'):+.3f}" for r in reports]
            rows.append([mode, corner] + setup + hold)
    print(table(header, rows))
    print()

    # LAYOUT CHECKS
    header = ["check"] + [report["name"] for report in reports]
    rows = [
        ["drc"] + [f"{check_status(r, 'drc')}, {r['figures'].get('drc_violations', 'no count')} markers" for r in reports],
        ["lvs"] + [f"{check_status(r, 'lvs')}, {item_text(r, 'lvs', 'top/csd') or 'no top item'}" for r in reports],
        ["IR drop VDD"] + [item_text(r, "ir", "drop/VDD") or "missing" for r in reports],
        ["IR drop VSS"] + [item_text(r, "ir", "drop/VSS") or "missing" for r in reports],
    ]
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
        rows.append([key] + [str(r["figures"].get(key, "n/a")) for r in reports])
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
