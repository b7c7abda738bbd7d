#!/usr/bin/env python3
"""Summary of make trace-history: which RTL commit first passes the bench.

history_summary.py DIR REFERENCE BENCH OLD_BENCH RTL...

For each RTL commit, oldest first: how many of the bench's runs pass with
BENCH and, where they were run, with OLD_BENCH, the distinct first error
of the failing runs, and whether the workload trace recorded with BENCH
equals REFERENCE's TRACE lines. A missing or unreadable result is printed
as such and makes the exit status 1, never a pass.
"""
import os
import re
import sys


def runs_result(path):
    """(line 'N of M runs pass', sorted distinct first errors) or None."""
    summary = os.path.join(path, "runs.txt")
    if not os.path.exists(summary):
        return None
    total = None
    for line in open(summary):
        m = re.match(r"(\d+) of (\d+) runs pass", line)
        if m:
            total = (int(m.group(1)), int(m.group(2)))
    if total is None:
        return None
    errors = set()
    for name in sorted(os.listdir(path)):
        if not re.match(r"run_\d+\.log$", name):
            continue
        text = open(os.path.join(path, name), errors="replace").read()
        if "\nBENCH PASS" in "\n" + text:
            continue
        first = re.search(r"^(MISMATCH .*|BENCH: .*|.*error.*)$", text, re.M)
        line = first.group(1) if first else "no error line"
        errors.add(re.sub(r"cycle \d+", "cycle N", re.sub(r"cycles \d+ and \d+", "cycles N and M", line)).strip())
    return total, sorted(errors)


def trace_lines(path):
    if not os.path.exists(path):
        return None
    lines = [l for l in open(path) if l.startswith("TRACE ")]
    return lines or None


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        return 2
    folder, reference, bench, old_bench = sys.argv[1:5]
    commits = sys.argv[5:]
    ref = trace_lines(reference)
    status = 0
    if ref is None:
        print(f"no TRACE line in {reference}")
        return 1
    print("# written by make trace-history (tests/trace/history_summary.py)")
    print(f"# RTL commit: runs passed with the bench of {bench} (and {old_bench}); workload trace against {reference}")
    for rtl in commits:
        parts = []
        for b in (bench, old_bench):
            path = os.path.join(folder, f"runs_{rtl}_{b}")
            if b == old_bench and not os.path.exists(path + ".out"):
                continue
            result = runs_result(path)
            if result is None:
                parts.append(f"bench {b}: no result (see {path}.out)")
                status = 1
                continue
            (passed, total), errors = result
            text = f"bench {b}: {passed} of {total} pass"
            if errors:
                text += " (" + "; ".join(errors) + ")"
            parts.append(text)
        trace = trace_lines(os.path.join(folder, f"record_{rtl}.trace"))
        if trace is None:
            parts.append("trace: none, the workload failed")
        elif trace == ref:
            parts.append(f"trace: equals the reference, {len(trace)} cycles")
        else:
            first = next((i for i, (a, b) in enumerate(zip(ref, trace)) if a != b), min(len(ref), len(trace)))
            parts.append(f"trace: differs from line {first + 1}")
        print(f"{rtl}  " + " | ".join(parts))
    return status


if __name__ == "__main__":
    sys.exit(main())
