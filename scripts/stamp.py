#!/usr/bin/env python3
# Stage input stamp

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the hash of a stage's inputs, touching the stamp only when it changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", default="", help="settings that the stage reads")
    args = parser.parse_args()

    lines = []
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.append(f"{hashlib.sha256(' '.join(args.text.split()).encode()).hexdigest()}  settings")
    content = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
