#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def commit_of_checkout():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("+changes" if changed.stdout.strip() else "")


# The sign-off run that judged a level's layout, if this build holds one
def signoff_run(folder, gds):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return "no sign-off run in this build"
    if os.path.getmtime(report) < os.path.getmtime(gds):
        return f"{folder} is older than the GDS"
    with open(report) as handle:
        verdict = json.load(handle).get("verdict", "unread verdict")
    return f"{folder} {verdict}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "GDS", "SIGNOFF_DIR"), required=True)
    parser.add_argument("files", nargs="+", help="NAME=SOURCE:DESTINATION")
    args = parser.parse_args()

    commit = commit_of_checkout()
    runs = {name: signoff_run(folder, gds) for name, gds, folder in args.level}
    rows = []
    for item in args.files:
        name, paths = item.split("=", 1)
        source, destination = paths.split(":", 1)
        if name not in runs:
            print(f"handoff: {name} is not a level given", file=sys.stderr)
            return 1
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            print(f"handoff: {source} is missing or empty", file=sys.stderr)
            return 1
        target = os.path.join(args.out, name, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        with open(target, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        rows.append((os.path.join(name, destination), os.path.getsize(target), digest, source, commit, runs[name]))

    with open(os.path.join(args.out, "manifest.tsv"), "w") as manifest:
        manifest.write("file\tbytes\tsha256\tbuilt_as\tcommit\tsignoff_run\n")
        for row in rows:
            manifest.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff: {len(rows)} files in {args.out}, commit {commit}")
    for name in runs:
        print(f"handoff: {name}: {runs[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
