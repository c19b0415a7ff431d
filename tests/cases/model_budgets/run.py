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


def fast_edge_output(text):
    for span in reversed(timing_spans(text, "east_out_data[4]", "rising_edge")):
        text = shift_values(text, span, -350.0, "cell_rise|cell_fall")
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
        result = subprocess.run(arguments, capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        missing = [message for message in expected if not any(message in line for line in failures)]
        right = result.returncode != 0 and not missing
        print("%-15s %-5s %s" % (name, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
        if not right:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            wrong += 1
    if wrong:
        print("test-handoff-budgets: %d of %d doctored models judged wrongly" % (wrong, len(CASES)))
        return 1
    print("test-handoff-budgets: PASS (a removed arc, arcs beyond their budgets, an arc on the wrong clock, "
          "a deep clock tree and a cut model all fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
