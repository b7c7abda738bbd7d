#!/usr/bin/env python3
"""Wall time of each step of a time-stamped make log, and its check lines."""
import re
import sys

STEP = re.compile(r"^(\d\d):(\d\d):(\d\d) (?:(.+?), logs? in \S+|(make signoff: .*))$")
VERDICT = re.compile(r"^\d\d:\d\d:\d\d (SIGNOFF \w+ .*|make signoff: .*|exit \d+ .*)")
END = re.compile(r"^exit (\d+) after (\d+) s")


def seconds(h, m, s):
    return int(h) * 3600 + int(m) * 60 + int(s)


def main(path):
    steps = []
    verdicts = []
    end = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = STEP.match(line)
            if match:
                name = match.group(4) or match.group(5)
                steps.append((seconds(*match.group(1, 2, 3)), name))
            if VERDICT.match(line):
                verdicts.append(line[9:])
            match = END.match(line)
            if match:
                end = int(match.group(2))
    if not steps:
        sys.exit(f"run_times: no step found in {path}")
    # Times of day count from the first step, past midnight too
    first = steps[0][0]
    starts = [(time - first) % 86400 for time, _ in steps]
    print("step,start_s,wall_s")
    for index, (start, (_, name)) in enumerate(zip(starts, steps)):
        following = starts[index + 1] if index + 1 < len(steps) else end
        wall = "" if following is None else str(following - start)
        print(f"{name},{start},{wall}")
    for verdict in verdicts:
        print(f"# {verdict}")
    if end is None:
        print("# the run had not ended when this was written")


if __name__ == "__main__":
    main(sys.argv[1])
