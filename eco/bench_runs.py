#!/usr/bin/env python3
"""Bench runs of a source tree, each judged by its last bench verdict."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(log):
    """PASS, FAIL, or None when the run ended without a verdict."""
    found = None
    for line in log.splitlines():
        if line.startswith("BENCH PASS"):
            found = "PASS"
        elif line.startswith("BENCH FAIL"):
            found = "FAIL"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="folder with design.json and the sources it names")
    parser.add_argument("--command", required=True, help="simulator command that compiles and runs at once")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, such as a probe")
    parser.add_argument("--runs", nargs="*", default=None, help="plusargs of each run, default those of design.json")
    parser.add_argument("--add", nargs="*", default=[], help="runs added to those of design.json")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--expect-fail", action="store_true", help="every run must end BENCH FAIL")
    parser.add_argument("--show", default="^PROBE", help="lines of each log to print")
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = [os.path.join(args.tree, name) for name in design["files"] + bench["files"]]
    runs = args.runs if args.runs is not None else bench["plusargs"] + args.add
    os.makedirs(args.out, exist_ok=True)
    show = re.compile(args.show)

    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        command = shlex.split(args.command) + args.models + sources + args.extra + plusargs.split()
        started = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - started
        with open(os.path.join(args.out, name + ".log"), "w") as handle:
            handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
            handle.write(result.stdout)
        outcome = verdict(result.stdout)
        if outcome is None:
            good = False
            outcome = "NO VERDICT (exit %d)" % result.returncode
        elif args.expect_fail:
            good = outcome == "FAIL"
        else:
            good = outcome == "PASS" and result.returncode == 0
        failed += not good
        print("%-4s %-28s BENCH %s in %.1f s" % ("ok" if good else "BAD", name, outcome, seconds))
        for line in result.stdout.splitlines():
            if show.search(line):
                print("     " + line)

    expected = "fail" if args.expect_fail else "pass"
    print("%d of %d runs %s as expected" % (len(runs) - failed, len(runs), expected))
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
