#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The model budget check rejects doctored timing views
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys


def braces(text, start):
    """Index just past the group whose opening brace is the first after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at %d" % start)


def pin_span(text, name):
    start = text.index('pin("%s") {' % name)
    return start, braces(text, start)


def timing_spans(text, pin, timing_type):
    begin, end = pin_span(text, pin)
    spans = []
    for match in re.finditer(r"timing\(\) \{", text[begin:end]):
        start = begin + match.start()
        stop = braces(text, start)
        if re.search(r"timing_type : %s;" % timing_type, text[start:stop]):
            spans.append((start, stop))
    if not spans:
        raise ValueError("%s has no %s arc to change" % (pin, timing_type))
    return spans


def shift_values(text, span, delta, tables=r"\w+"):
    """Every table value inside span moved by delta ps."""
    start, stop = span

    def move(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + delta), match.group(2))
        return match.group(1) + values + '")'

    inner = re.sub(r'((?:%s)\(\w+\) \{\s*values\(")([^)]*)"\)' % tables, move, text[start:stop])
    return text[:start] + inner + text[stop:]


def remove_setup(text):
    start, stop = timing_spans(text, "err_in_valid", "setup_rising")[0]
    return text[:start] + text[stop:]


def slow_output(text):
    for span in reversed(timing_spans(text, "psum_out_valid", "rising_edge")):
        text = shift_values(text, span, 300.0, "cell_rise|cell_fall")
    return text


# The output is made 600 ps faster, more than its whole clock-to-output, so
# that the neighbor's hold fails whatever hold the neighbor's input needs.
def fast_edge_output(text):
    for span in reversed(timing_spans(text, "east_out_data[4]", "rising_edge")):
        text = shift_values(text, span, -600.0, "cell_rise|cell_fall")
    return text


def wrong_clock(text):
    for kind in ("hold_rising", "setup_rising"):
        for start, stop in reversed(timing_spans(text, "rst_n", kind)):
            text = text[:start] + text[start:stop].replace('related_pin : "clk";', 'related_pin : "ring_clk";') + text[stop:]
    return text


def deep_tree(text):
    return shift_values(text, timing_spans(text, "clk", "max_clock_tree_path")[0], 150.0)


def cut_short(text):
    return text[:len(text) // 2]


# case, change to the slow model, expected failures
CASES = [
    ("removed_arc", remove_setup, ["ss: err_in_valid has no setup_rising arc"]),
    ("beyond_budget", slow_output, ["ss: psum_out_valid setup margin"]),
    ("early_neighbor", fast_edge_output, ["ss: east_out_data[4] hold margin",
                                          "ss: east_out_data[4] to west_in_data[4] hold slack"]),
    ("wrong_clock", wrong_clock, ["ss: rst_n setup_rising arc is related to ring_clk, not clk"]),
    ("deep_tree", deep_tree, ["ss: clk latest insertion"]),
    ("cut_short", cut_short, ["ss: cannot read the model"]),
]


# case, clk mean arrival from the reference in tolerances plus ps, expected
# failures, or none where the views must pass
ARRIVAL_CASES = [
    ("late_arrival", (1, 1.0), ["ss: clk mean arrival", "beyond"]),
    ("early_arrival", (-1, -1.0), ["ss: clk mean arrival", "beyond"]),
    ("inside_arrival", (1, -0.5), None),
]
ARRIVAL_TOLERANCE = 10.0


def arrival_options(command, clocks):
    """The command without its arrival options, and the slow corner's
    reference and tolerance: the command's where it names them, else the slow
    view's own arrival and 10 ps."""
    base, references, tolerance = [], {}, ARRIVAL_TOLERANCE
    index = 0
    while index < len(command):
        if command[index] == "--arrival-reference":
            references[command[index + 1]] = float(command[index + 2])
            index += 3
        elif command[index] == "--arrival-tolerance":
            tolerance = float(command[index + 1])
            index += 2
        else:
            base.append(command[index])
            index += 1
    return base, references.get("ss", clock_mean(clocks)), tolerance


def clock_rows(text):
    lines = text.splitlines()
    header = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    columns = lines[header].split(",")
    rows = [index for index in range(header + 1, len(lines)) if lines[index].split(",")[0] == "clk"]
    if len(rows) != 1:
        raise ValueError("the clock arrivals hold %d rows of clk" % len(rows))
    return lines, columns.index("mean_ps"), rows[0]


def clock_mean(text):
    lines, column, row = clock_rows(text)
    return float(lines[row].split(",")[column])


# Only the mean column moves, so that no port margin changes and the
# arrival check alone decides.
def move_mean(text, mean):
    lines, column, row = clock_rows(text)
    fields = lines[row].split(",")
    fields[column] = "%.2f" % mean
    lines[row] = ",".join(fields)
    return "\n".join(lines) + "\n"


def judge(name, arguments, expected):
    """Whether the check fails with every expected message, or passes where
    none is expected."""
    result = subprocess.run(arguments, capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if expected is None:
        right = result.returncode == 0 and not failures
        rows = [" ".join(line.split()) for line in result.stdout.splitlines() if line.startswith("  ss ")]
        shown = "; ".join(failures) or "passes" + (", ss mean, reference and difference " + rows[-1][3:] if rows else "")
    else:
        missing = [message for message in expected if not any(message in line for line in failures)]
        right = result.returncode != 0 and not missing
        shown = "; ".join(failures) or "passes"
    print("%-15s %-5s %s" % (name, "ok" if right else "WRONG", shown))
    if not right:
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return right


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        print("usage: run.py WORK_FOLDER -- CHECK_COMMAND --model ss LIBERTY CLOCKS DRIVER ...")
        return 1
    folder, command = sys.argv[1], sys.argv[3:]
    try:
        slow = command.index("--model") + 2
        if command[slow - 1] != "ss":
            raise ValueError
        original = open(command[slow]).read()
    except (ValueError, IndexError, OSError) as error:
        print("test-handoff-budgets: the slow model cannot be read from the command (%s)" % error)
        return 1
    os.makedirs(folder, exist_ok=True)

    wrong = 0
    for name, change, expected in CASES:
        model = os.path.join(folder, name + ".lib")
        try:
            text = change(original)
        except ValueError as error:
            print("%-15s WRONG the case cannot be made: %s" % (name, error))
            wrong += 1
            continue
        with open(model, "w") as handle:
            handle.write(text)
        arguments = command[:slow] + [model] + command[slow + 1:] + ["--out", os.path.join(folder, name + ".txt")]
        wrong += not judge(name, arguments, expected)

    # Arrival of clk against its reference
    cases = len(CASES) + len(ARRIVAL_CASES) + 1
    try:
        clocks = open(command[slow + 1]).read()
        base, reference, tolerance = arrival_options(command, clocks)
    except (ValueError, IndexError, OSError, StopIteration) as error:
        print("test-handoff-budgets: the slow clock arrivals cannot be read (%s)" % error)
        return 1
    slow = base.index("--model") + 2
    options = ["--arrival-reference", "ss", "%.2f" % reference, "--arrival-tolerance", "%g" % tolerance]
    for name, (side, beyond), expected in ARRIVAL_CASES:
        arrivals = os.path.join(folder, name + "_clocks.csv")
        with open(arrivals, "w") as handle:
            handle.write(move_mean(clocks, reference + side * tolerance + beyond))
        arguments = base[:slow + 1] + [arrivals] + base[slow + 2:] + options + [
            "--out", os.path.join(folder, name + ".txt")]
        wrong += not judge(name, arguments, expected)
    arguments = base + options + ["--arrival-reference", "tt", "%.2f" % reference,
                                  "--out", os.path.join(folder, "unknown_corner.txt")]
    wrong += not judge("unknown_corner", arguments, ["no model of the corner tt"])

    if wrong:
        print("test-handoff-budgets: %d of %d doctored views judged wrongly" % (wrong, cases))
        return 1
    print("test-handoff-budgets: PASS (a removed arc, arcs beyond their budgets, an arc on the wrong clock, "
          "a deep clock tree, a cut model, a clk arrival beyond its tolerance and a reference without a model "
          "all fail, and an arrival just inside passes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
