#!/usr/bin/env python3
# Layout log check

import re
import sys

# The timer's own words for a constraint whose objects match nothing
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"check_log: {error}")
    found = [line.rstrip() for line in lines if UNMATCHED.search(line)]
    for line in found:
        print(f"check_log: {line}")
    if found:
        sys.exit(f"check_log: {sys.argv[1]} has {len(found)} constraints that match nothing")
    print(f"check_log: {sys.argv[1]} clean")


if __name__ == "__main__":
    main()
