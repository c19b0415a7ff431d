#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py  SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import netlist as reader

SHARE_LIMIT = 32.0

# Every instance of a core cell counts, ties, buffers and clock gates
# included. Taps, fill and decaps (LEF classes WELLTAP and SPACER) and the
# SRAM blocks do not.
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER")
VT_SUFFIX = re.compile(r"_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells among the standard cells.")
    parser.add_argument("netlist", help="flat gate netlist of a layout stage")
    parser.add_argument("table", help="file for the printed result")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings that name the LEF files")
    args = parser.parse_args()

    cells = reader.read_lefs(reader.settings_lefs(args.settings))
    design = reader.read_netlist(args.netlist)

    counts = collections.Counter()
    failures = []
    for master, _ in design.instances.values():
        cell = cells.get(master)
        if cell is None:
            failures.append("cell %s has no LEF view" % master)
            continue
        if not cell.lef_class.startswith("CORE"):
            counts["blocks"] += 1
        elif cell.lef_class in PHYSICAL_ONLY:
            counts["physical"] += 1
        else:
            match = VT_SUFFIX.search(master)
            counts[match.group(1) if match else "other"] += 1

    standard = sum(counts[vt] for vt in ("SL", "L", "R", "SRAM", "other"))
    share = 100.0 * counts["SL"] / standard if standard else None

    lines = ["Threshold voltage mix of the standard cells (%s)" % args.netlist, ""]
    header = "%-34s %8s %8s" % ("cells", "count", "share")
    lines += [header, "-" * len(header)]
    for label, key in (("SLVT (_SL)", "SL"), ("LVT (_L)", "L"), ("RVT (_R)", "R"), ("SRAM Vt (_SRAM)", "SRAM"),
                       ("other", "other")):
        if counts[key] or key in ("SL", "L"):
            lines.append("%-34s %8d %7.1f%%" % (label, counts[key], 100.0 * counts[key] / max(standard, 1)))
    lines.append("%-34s %8d" % ("standard cells counted", standard))
    lines.append("%-34s %8d" % ("taps, fill and decaps, not counted", counts["physical"]))
    lines.append("%-34s %8d" % ("blocks, not counted", counts["blocks"]))
    lines.append("")

    if counts["other"]:
        failures.append("%d cells have no threshold voltage suffix" % counts["other"])
    if share is None:
        failures.append("no standard cell in the netlist")
    elif share > SHARE_LIMIT:
        failures.append("SLVT share %.1f%% is over %.0f%%" % (share, SHARE_LIMIT))
    lines += ["FAIL  %s" % failure for failure in failures]
    lines.append("SLVT SHARE %s" % ("FAIL" if failures else "PASS (%.1f%%, limit %.0f%%)" % (share, SHARE_LIMIT)))

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
