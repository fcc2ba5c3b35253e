#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_views.py")


def option(arguments, name, key=None):
    for index, value in enumerate(arguments[:-1]):
        if value == name and (key is None or arguments[index + 1].startswith(f"{key}=")):
            return index + 1
    raise SystemExit(f"bad_views: no {name} {key or ''} among the check's arguments")


def need(condition, message):
    if not condition:
        raise SystemExit(f"bad_views: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# BAD INPUTS

def renamed_pin(text):
    text, count = re.subn(r"\b(PIN|END) rsp_valid\n", r"\1 rsp_vld\n", text)
    need(count == 2, "no pin rsp_valid in the LEF")
    return text


def pin_on_south_edge(text):
    match = re.search(r"^  PIN req_valid\n.*?^  END req_valid\n", text, re.M | re.S)
    need(match, "no pin req_valid in the LEF")
    block = re.sub(r"LAYER \w+ ;\n(\s+RECT [^;]+;\n)+", "LAYER M5 ;\n        RECT  150.048 0 150.072 0.084 ;\n",
                   match.group())
    return text[:match.start()] + block + text[match.end():]


def changed_setup_arc(text):
    pin = text.index('pin("evt_ready")')
    arc = text.index("timing_type : setup_rising;", pin)
    start = text.index('values("', arc) + len('values("')
    end = re.compile(r"[,\"]").search(text, start).start()
    return text[:start] + f"{float(text[start:end]) + 20.0:g}" + text[end:]


def unreadable_line(text):
    at = text.index('pin("evt_ready")')
    return text[:at] + "timing_type setup_rising;\n    " + text[at:]


def no_obstructions(text):
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "", text, flags=re.M | re.S)
    need(count == 1, "no OBS in the LEF")
    return text


def changed_capacitance(text):
    # One digit of a net's parasitics, well past the header lines
    match = re.compile(r"\*D_NET \S+ (\d)").search(text, len(text) // 2)
    need(match, "no *D_NET in the second half of the SPEF")
    digit = str((int(match.group(1)) + 1) % 10)
    return text[:match.start(1)] + digit + text[match.end(1):]


def cut_report(text):
    lines = text.splitlines()
    need(lines and lines[-1] == "end", "the timing report has no end line")
    return "\n".join(lines[:len(lines) // 2]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("check_args", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    check_args = [value for value in args.check_args if value != "--"]
    os.makedirs(args.out, exist_ok=True)

    lef = option(check_args, "--lef")
    slow_view = option(check_args, "--liberty", "slow")
    slow_timing = option(check_args, "--timing", "slow")
    fast_view = option(check_args, "--liberty", "fast")
    slow_text = read(check_args[slow_view].split("=", 1)[1])
    cases = [
        ("lef_pin_renamed", lef, None, renamed_pin, 1, "rsp_valid"),
        ("lef_pin_moved", lef, None, pin_on_south_edge, 1, "LEF pin req_valid is on the south edge"),
        ("liberty_arc_changed", slow_view, "slow", changed_setup_arc, 1, "setup (rise) of evt_ready"),
        ("liberty_other_corner", fast_view, "fast", lambda text: slow_text, 1, "fast view gives"),
        ("liberty_line_unreadable", slow_view, "slow", unreadable_line, 2, "found 'setup_rising'"),
        ("lef_obstructions_missing", lef, None, no_obstructions, 1, "LEF has no obstruction on M1"),
        ("timing_report_cut", slow_timing, "slow", cut_report, 2, "cut short"),
        ("timing_report_missing", slow_timing, "slow", None, 2, "No such file"),
    ]
    spef = [index for index, value in enumerate(check_args) if value.endswith("_slow.spef")]
    if "--checksums" in check_args:
        need(len(spef) == 1, "no single slow SPEF among the views")
        cases.append(("spef_changed", spef[0], None, changed_capacitance, 1, "slow.spef differs"))

    passed = 0
    for name, index, key, change, status, expected in cases:
        source = check_args[index].split("=", 1)[-1]
        bad = os.path.join(args.out, name + os.path.splitext(source)[1])
        if name.startswith("spef"):
            # The checksum list names views by file name.
            os.makedirs(os.path.join(args.out, name), exist_ok=True)
            bad = os.path.join(args.out, name, os.path.basename(source))
        if os.path.exists(bad):
            os.remove(bad)
        if change:
            write(bad, change(read(source)))
        arguments = list(check_args)
        arguments[index] = f"{key}={bad}" if key else bad
        run = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
        output = run.stdout + run.stderr
        write(os.path.join(args.out, name + ".out"), output)
        if run.returncode == status and expected in output:
            passed += 1
            print(f"bad_views: {name}: the check failed as it should (exit {run.returncode})")
        else:
            print(f"bad_views: {name}: FAIL, exit {run.returncode}, wanted {status} and {expected!r}")
        for line in output.splitlines():
            if "FAIL" in line:
                print(f"    {line}")
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
