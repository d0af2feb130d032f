#!/usr/bin/env python3
# Hand-off folder

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"handoff: FAIL git rev-parse HEAD: {head.stderr.strip()}")
    # Untracked files count as changes too, since a new script changes the build.
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views into one folder with a manifest.")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--design", required=True, help="configuration name")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--make-options", default="", help="make options that choose the outline, such as VARIANT=compact")
    parser.add_argument("--add", nargs=3, action="append", default=[], metavar=("FOLDER", "TARGET", "FILE"),
                        help="copy FILE into FOLDER of the hand-off; TARGET is the make target that builds it, or - for a committed file")
    args = parser.parse_args()

    # Check every file before the folder is touched
    missing = [path for _, _, path in args.add if not pathlib.Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"handoff: missing {path}")
        sys.exit(f"handoff: FAIL {len(missing)} of {len(args.add)} files are missing")
    names = [f"{folder}/{pathlib.Path(path).name}" for folder, _, path in args.add]
    if len(set(names)) != len(names):
        sys.exit("handoff: FAIL two files would take the same name")

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    revision = commit()
    print(f"handoff: {args.design} at {revision} into {out}")

    # Copy each file and record it
    make = " ".join(["make", *args.make_options.split()])
    files = []
    for (folder, target, path), name in zip(args.add, names):
        copy = out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        entry = {"file": name, "bytes": copy.stat().st_size, "sha256": sha256(copy),
                 "target": None if target == "-" else f"{make} {target}", "source": path}
        files.append(entry)
        print(f"handoff: {name:40s} {entry['bytes']:>11,d} bytes  {entry['target'] or 'committed'}")

    manifest = {"design": args.design, "top": args.top, "commit": revision, "files": files}
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    (out / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in files))
    total = sum(entry["bytes"] for entry in files)
    print(f"handoff: PASS {len(files)} files, {total / 1e6:.1f} MB, manifest.json and SHA256SUMS written")


if __name__ == "__main__":
    main()
