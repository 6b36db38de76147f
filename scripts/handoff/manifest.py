#!/usr/bin/env python3
"""Write the manifest of a hand-off: every file with its size and sha256, the commit and the run."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True, help="one folder of the root for each level")
    parser.add_argument("--input", action="append", default=[], help="LEVEL=STAMP, the stamp of a level's inputs")
    parser.add_argument("--command", required=True, help="the command that made the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

    lines = [
        "# Drizzly-REFS hand-off manifest, written by make handoff",
        f"run       handoff-{made.replace('-', '').replace(':', '')}",
        f"made      {made}",
        f"command   {args.command}",
        f"commit    {commit}",
        f"tree      {'dirty, ' + str(len(changes)) + ' tracked files changed' if changes else 'clean'}",
    ]
    lines += [f"changed   {change}" for change in changes]

    for entry in args.input:
        level, stamp = entry.split("=", 1)
        lines += ["", f"# inputs of {level}: sha256 and path"]
        with open(stamp) as inputs:
            lines += [line.rstrip() for line in inputs if line.strip() and " " in line.strip()
                      and len(line.split()[0]) == 64]

    count = 0
    for level in args.levels:
        folder = os.path.join(args.root, level)
        if not os.path.isdir(folder):
            sys.exit(f"manifest: no folder {folder}")
        lines += ["", f"# {level}: sha256, bytes and file"]
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            lines.append(f"{sha256(path)} {os.path.getsize(path):>11} {level}/{name}")
            count += 1
    if count == 0:
        sys.exit("manifest: no files")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {count} files, commit {commit[:12]}{' (dirty tree)' if changes else ''}")


if __name__ == "__main__":
    main()
