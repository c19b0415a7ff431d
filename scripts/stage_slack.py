#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_slack.py  Stage slack table and its balance limits
# ----------------------------------------------------------------------------

import argparse
import sys

STAGES = ["in", "S2", "S3", "S4", "S5", "S6", "S7", "S8", "S9", "out"]
SPREAD_LIMIT = 150.0
# The timer reports an unconstrained endpoint with a slack near 1e30.
UNCONSTRAINED = 1e20


def read_report(path):
    title = ""
    rows = {}
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            text = line.lstrip("# ")
            if text.strip("-"):
                title = title or text
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError("%s: expected 5 fields, got %r" % (path, line))
        name, slack, count, endpoint, start = fields
        rows[name] = {
            "slack": None if slack == "-" else float(slack),
            "count": int(count),
            "endpoint": endpoint,
            "start": start,
        }
    return title, rows


def judge(rows):
    failures = []
    for name in STAGES:
        row = rows.get(name)
        if row is None:
            failures.append("%s: stage missing from the report" % name)
        elif row["count"] == 0 or row["slack"] is None:
            failures.append("%s: no endpoint matches the stage" % name)
        elif row["slack"] >= UNCONSTRAINED:
            failures.append("%s: endpoints are unconstrained" % name)
    timed = [rows[name]["slack"] for name in STAGES
             if name in rows and rows[name]["slack"] is not None and rows[name]["slack"] < UNCONSTRAINED]
    tightest = min(timed) if timed else None
    for name in STAGES:
        row = rows.get(name)
        if row is None or row["slack"] is None or row["slack"] >= UNCONSTRAINED:
            continue
        row["spread"] = row["slack"] - tightest
        if row["slack"] < 0:
            failures.append("%s: negative slack %.1f ps at %s" % (name, row["slack"], row["endpoint"]))
        if row["spread"] > SPREAD_LIMIT:
            failures.append("%s: %.1f ps above the tightest stage, limit %.0f ps" % (name, row["spread"], SPREAD_LIMIT))
    return failures


def table(title, rows):
    lines = ["Sample pipeline setup slack, SS, func (%s)" % title, ""]
    header = "%-6s %10s %9s %11s  %-58s %s" % ("stage", "slack ps", "endpoints", "above ps", "worst endpoint", "from")
    lines += [header, "-" * len(header)]
    for name in STAGES:
        row = rows.get(name)
        if row is None:
            lines.append("%-6s %10s" % (name, "missing"))
            continue
        slack = "-" if row["slack"] is None else "%.1f" % row["slack"]
        spread = "%.1f" % row["spread"] if "spread" in row else "-"
        lines.append("%-6s %10s %9d %11s  %-58s %s" % (name, slack, row["count"], spread, row["endpoint"], row["start"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the stage slack table and check its limits.")
    parser.add_argument("report", help="per-stage lines written by stage_slack.tcl")
    parser.add_argument("table", help="file for the printed table")
    args = parser.parse_args()

    title, rows = read_report(args.report)
    failures = judge(rows)
    lines = table(title, rows) + [""]
    lines += ["FAIL  %s" % failure for failure in failures]
    lines.append("STAGE SLACK %s" % ("FAIL" if failures else "PASS"))

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
