#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py  Routed nets of one DEF put into another
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def statements(lines, start):
    """Statements of a DEF section from the line after its header, up to END."""
    index = start
    while not lines[index].startswith("END "):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        yield first, index


def section(lines, name):
    for index, line in enumerate(lines):
        if re.match(r"^%s \d+ ;" % name, line):
            return index
    raise SystemExit("no %s section" % name)


def net_name(text):
    return text.split()[1]


def net_pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Replace the listed nets of a DEF with their routed copies from another DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose listed nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    base = open(args.def_path).readlines()
    routed = open(args.routed).readlines()

    # Routed copies of the listed nets
    copies = {}
    start = section(routed, "NETS")
    for first, last in statements(routed, start + 1):
        text = "".join(routed[first:last])
        if net_name(text) in names:
            copies[net_name(text)] = text
    missing = sorted(names - set(copies))
    if missing:
        raise SystemExit("%s lacks nets %s" % (args.routed, ", ".join(missing[:10])))

    # Vias that the router made and the base lacks
    def vias(lines):
        found = {}
        start = section(lines, "VIAS")
        for first, last in statements(lines, start + 1):
            text = "".join(lines[first:last])
            found[text.split()[1]] = text
        return found
    base_vias = vias(base)
    extra = [text for name, text in vias(routed).items() if name not in base_vias]

    out = []
    replaced = 0
    index = 0
    nets_start = section(base, "NETS")
    vias_start = section(base, "VIAS")
    spans = dict(statements(base, nets_start + 1))
    while index < len(base):
        line = base[index]
        if index == vias_start and extra:
            count = int(line.split()[1]) + len(extra)
            out.append("VIAS %d ;\n" % count)
            index += 1
            continue
        if extra and line.startswith("END VIAS"):
            out.extend(extra)
        if index in spans:
            text = "".join(base[index:spans[index]])
            name = net_name(text)
            if name in names:
                if net_pins(text) != net_pins(copies[name]):
                    raise SystemExit("net %s connects other pins in %s than in %s" % (name, args.routed, args.def_path))
                out.append(copies[name])
                replaced += 1
            else:
                out.append(text)
            index = spans[index]
            continue
        out.append(line)
        index += 1
    if replaced != len(names):
        raise SystemExit("%d of %d listed nets found in %s" % (replaced, len(names), args.def_path))
    open(args.out, "w").writelines(out)
    print("def_splice: %d nets spliced, %d vias added" % (replaced, len(extra)))


if __name__ == "__main__":
    sys.exit(main())
