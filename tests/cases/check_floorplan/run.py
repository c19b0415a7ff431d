#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The floorplan check rejects moved pins, macros and chains
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "check_floorplan.py")
MOVED_PIN = "east_out_data[5]"
MOVED_SRAM = "u_delay_line.u_sram2.u_ram"
SWAPPED_PINS = ("err_in_data[0]", "err_in_data[1]")


def run(args):
    result = subprocess.run([sys.executable, CHECK] + args, capture_output=True, text=True)
    return result.returncode, result.stdout


def values(args, option):
    """Index range of the values that follow an option."""
    start = args.index(option) + 1
    end = start
    while end < len(args) and not args[end].startswith("--"):
        end += 1
    return start, end


def rejected(args, option, text, failure, detail):
    """Whether the check fails as expected with the last value of an option
    replaced by a file holding text. The detail is one text or a tuple of
    texts that the failure line must all hold."""
    suffix = os.path.splitext(args[values(args, option)[1] - 1])[1]
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
        handle.write(text)
        bad_file = handle.name
    changed = list(args)
    changed[values(args, option)[1] - 1] = bad_file
    try:
        code, output = run(changed)
    finally:
        os.unlink(bad_file)
    print("\n".join(line for line in output.splitlines() if line.startswith("FAIL") or "FLOORPLAN" in line))
    details = detail if isinstance(detail, tuple) else (detail,)
    return code != 0 and any(line.startswith(failure) and all(part in line for part in details)
                             for line in output.splitlines())


# ============================================================================
# Bad inputs
# ============================================================================

# One east output 1.92 um up, away from the west input level with it
def moved_pin(text):
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)" % re.escape(MOVED_PIN), re.S)
    moved, count = pattern.subn(lambda m: "%s%s %d" % (m.group(1), m.group(2), int(m.group(3)) + 1920), text, count=1)
    if count != 1:
        raise ValueError("pin %s not found" % MOVED_PIN)
    return moved


# The die 10.8 um wider and 7.2 um taller, still 1.5:1
def resized_die(text):
    resized, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                             lambda m: "DIEAREA ( 0 0 ) ( %d %d )" % (int(m.group(1)) + 10800, int(m.group(2)) + 7200),
                             text, count=1)
    if count != 1:
        raise ValueError("no DIEAREA")
    return resized


# Two north pins exchanging places, each on the other's track
def swapped_pins(text):
    places = []
    for name in SWAPPED_PINS:
        pattern = re.compile(r"- %s \+ NET .*?\+ (?:PLACED|FIXED) \( (\d+ \d+) \)" % re.escape(name), re.S)
        match = pattern.search(text)
        if not match:
            raise ValueError("pin %s not found" % name)
        places.append(match.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(places)
    first, second = text[first_start:first_end], text[second_start:second_end]
    return text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]


# One SRAM a site (0.054 um) east of its place, still in its lane column
def moved_sram(text):
    pattern = re.compile(r"(- %s \S+ \+ (?:PLACED|FIXED|FIRM) \( )(\d+) " % re.escape(MOVED_SRAM))
    moved, count = pattern.subn(lambda m: "%s%d " % (m.group(1), int(m.group(2)) + 54), text, count=1)
    if count != 1:
        raise ValueError("SRAM %s not found" % MOVED_SRAM)
    return moved


# Every spare cell taken out of the components
def without_spares(text):
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    components, count = re.subn(r"^\s*- spare_g\d\d_\S+ .*?;\n", "", text[start:end], flags=re.M | re.S)
    if count == 0:
        raise ValueError("no spare cells")
    return text[:start] + components + text[end:]


# One spare inverter taken off its tie net and joined to its own output,
# as an ECO would use it
def used_spare(text):
    pin = "( spare_g01_inv_0 A ) "
    if pin not in text:
        raise ValueError("no tied input of spare_g01_inv_0")
    text = text.replace(pin, "", 1)
    end = text.index("\nEND NETS")
    net = "\n    - spare_g01_inv_0_used ( spare_g01_inv_0 A ) ( spare_g01_inv_0 Y ) + USE SIGNAL ;"
    return text[:end] + net + text[end:]


# The ring count of the last allowed chain that holds ring_clk flops is
# swapped with that of the next chain outside the allowed ones.
def ring_elsewhere(text, allowed):
    lines = text.splitlines(keepends=True)
    headers = {int(line.split()[1]): index for index, line in enumerate(lines) if line.startswith("chain ")}

    def ring(number):
        found = re.search(r" ring (\d+)\s", lines[headers[number]])
        if not found:
            raise ValueError("chain %d has no ring count" % number)
        return int(found.group(1))

    holding = [number for number in allowed if number in headers and ring(number)]
    others = [number for number in sorted(headers) if number not in allowed]
    if not holding or not others:
        raise ValueError("no chain to move ring_clk flops from or to")
    source = holding[-1]
    target = next((number for number in others if number > source), others[0])
    counts = {source: ring(target), target: ring(source)}
    for number, count in counts.items():
        lines[headers[number]] = re.sub(r" ring \d+(?=\s)", " ring %d" % count, lines[headers[number]])
    return "".join(lines), target


def main():
    args = sys.argv[1:]
    code, output = run(args)
    if code != 0:
        print(output)
        print("test-check-floorplan: the check fails on the good layout")
        return 1

    def_file = args[values(args, "--def")[0]]
    layout = open(def_file).read()
    outline = "--outline" in args
    cases = [("moved pin %s" % MOVED_PIN, "--def", moved_pin, layout, "FAIL  east and west pins in mirror order", MOVED_PIN),
             ("resized die", "--def", resized_die, layout, "FAIL  die ",
              "against the derivative outline" if outline else "against the frozen")]
    if "--order-from" in args:
        cases.append(("swapped pins %s" % " and ".join(SWAPPED_PINS), "--def", swapped_pins, layout,
                      "FAIL  north pin order", ("where the base has",) + SWAPPED_PINS))
    if "--macros-from" in args:
        cases.append(("moved SRAM", "--def", moved_sram, layout, "FAIL  4 SRAMs placed", MOVED_SRAM))
    start, end = values(args, "--settings")
    if end - start > 1:
        level = open(args[end - 1]).read()
        cases.append(("wider SRAM keep-out", "--settings", lambda text: text + "\nset sram_halo 3.0\n", level,
                      "FAIL  floorplan settings of", "sram_halo 3.0"))
        if outline:
            cases.append(("other die in the settings", "--settings", lambda text: text + "\nset die_width 162.000\n",
                          level, "FAIL  floorplan settings of", "die_width 162.000"))
        # A derivative's overrides take the spare settings from the file
        # that they source, which comes before them on the command line.
        overrides = "".join(open(path).read() for path in args[start + 1:end])
        if re.search(r"^set\s+spare_grid_columns\s", overrides, re.M):
            cases.append(("layout without spares", "--def", without_spares, layout, "FAIL  0 spare groups", "against"))
            if "--spares-free" in args:
                cases.append(("spare in use", "--def", used_spare, layout, "FAIL  no spare used in the base", "spare_g01_inv_0"))
    if "--ring-chains" in args:
        allowed = [int(value) for value in args[slice(*values(args, "--ring-chains"))]]
        chain_list = open(args[values(args, "--chains")[0]]).read()
        try:
            target = ring_elsewhere(chain_list, allowed)[1]
        except ValueError as error:
            print("test-check-floorplan: %s" % error)
            return 1
        cases.append(("ring flops in chain %d" % target, "--chains", lambda text: ring_elsewhere(text, allowed)[0],
                      chain_list, "FAIL  ", "also chain %d" % target))

    caught = []
    for name, option, change, text, failure, detail in cases:
        try:
            bad = change(text)
        except ValueError as error:
            print("test-check-floorplan: the case %s cannot be made: %s" % (name, error))
            return 1
        if not rejected(args, option, bad, failure, detail):
            print("test-check-floorplan: the %s was not caught" % name)
            return 1
        caught.append(name)
    print("test-check-floorplan: PASS (good layout passes; %s fail)" % ", ".join(caught))
    return 0


if __name__ == "__main__":
    sys.exit(main())
