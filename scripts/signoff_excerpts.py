#!/usr/bin/env python3
"""Writes short excerpts of one sign-off run's timing and IR reports, for runs/excerpts/."""
import argparse
import json
import os
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
IR_FIELDS = ("Net", "Worstcase IR drop", "Average IR drop", "Percentage drop", "Total power")


def worst_per_group(path):
    """First path of each path group in a report, as (group, startpoint, endpoint, slack in ps)."""
    rows = []
    seen = set()
    start = end = group = None
    with open(path) as report:
        for line in report:
            if match := PATH_START.match(line):
                start, end, group = match.group(1), None, None
            elif match := ENDPOINT.match(line):
                end = match.group(1)
            elif match := GROUP.match(line):
                group = match.group(1).strip()
            elif (match := SLACK.match(line)) and start and group:
                if group not in seen:
                    seen.add(group)
                    rows.append((group, start, end, 1000.0 * float(match.group(1))))
                start = None
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="build/signoff/NAME")
    parser.add_argument("--name", help="run name for the heading (default: the folder's name)")
    args = parser.parse_args()
    name = args.name or os.path.basename(os.path.normpath(args.run_dir))

    try:
        report = json.load(open(os.path.join(args.run_dir, "report.json")))
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_excerpts: {error}")
    figures = report.get("figures", {})
    missing = [key for key in ("period_ns", "setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "power_mw")
               if key not in figures]
    if missing:
        sys.exit(f"signoff_excerpts: the run has no {', '.join(missing)}")
    print(f"Excerpts of sign-off run {name} ({report['name']}), written by scripts/signoff_excerpts.py")
    print(f"verdict: {report['verdict']}")
    print(f"clk period {figures['period_ns']} ns, setup slack {1000 * figures['setup_slack_ns']:.1f} ps, "
          f"hold slack {1000 * figures['hold_slack_ns']:.1f} ps, IR drop {figures['ir_drop_pct']:.2f}%, "
          f"power {figures['power_mw']:.2f} mW")

    for mode in ("func", "shift"):
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            path = os.path.join(args.run_dir, "timing", mode, corner, f"{kind}.rpt")
            if not os.path.exists(path):
                sys.exit(f"signoff_excerpts: no report {path}")
            rows = worst_per_group(path)
            if not rows:
                sys.exit(f"signoff_excerpts: no path in {path}")
            print()
            print(f"{kind} at {corner}, mode {mode}: worst path of each group")
            for group, start, end, slack in rows:
                print(f"  {group:<14} {slack:>9.1f} ps  {start} -> {end}")

    for net in ("VDD", "VSS"):
        path = os.path.join(args.run_dir, "ir", f"{net}.log")
        if not os.path.exists(path):
            sys.exit(f"signoff_excerpts: no report {path}")
        print()
        print(f"static IR drop, {net}")
        found = 0
        inside = False
        for line in open(path):
            if "IR report" in line:
                inside = True
            elif line.startswith("####"):
                inside = False
            elif inside and line.split(":")[0].strip() in IR_FIELDS:
                print("  " + line.rstrip())
                found += 1
        if found != len(IR_FIELDS):
            sys.exit(f"signoff_excerpts: {path} lacks IR fields")


if __name__ == "__main__":
    main()
