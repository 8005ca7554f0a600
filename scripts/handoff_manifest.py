#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow, 1.08 V 125 C, max RC", "typ": "typical, 1.2 V 25 C, nominal RC",
           "fast": "fast, 1.32 V -40 C, min RC"}
MODES = {"func": "mode func", "scan": "mode scan", "bist": "mode bist", "atspeed": "mode atspeed"}


def label(name):
    grade = re.search(r"\.(grade[0-9]+)\.", name)
    for key, text in {**CORNERS, **MODES}.items():
        if re.search(rf"\.{key}\.", name):
            return f"{text}, {grade.group(1)}" if grade and key in MODES else text
    return "-"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off manifest: size, sha256 and corner or mode of "
                                                 "every file, and the commit of the checkout.")
    parser.add_argument("folder")
    parser.add_argument("--require", nargs="+", required=True, help="files that must be there, not empty")
    parser.add_argument("--repository", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--out", default="manifest.txt", help="name inside the folder")
    arguments = parser.parse_args()

    missing = [name for name in arguments.require
               if not os.path.isfile(os.path.join(arguments.folder, name))
               or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    for name in missing:
        print(f"FAIL {name}: missing or empty in {arguments.folder}")
    if missing:
        return 1
    try:
        commit = git(arguments.repository, "rev-parse", "HEAD").strip()
        changed = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        print(f"FAIL commit: {error}")
        return 1

    files = []
    for directory, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative != arguments.out:
                files.append(relative)
    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"tree dirty: {len(changed)} paths differ from the commit")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append("tree clean")
    lines.append("")
    lines.append(f"{'file':40} {'bytes':>11}  {'sha256':64}  corner or mode")
    for relative in sorted(files):
        path = os.path.join(arguments.folder, relative)
        lines.append(f"{relative:40} {os.path.getsize(path):11d}  {digest(path)}  {label(os.path.basename(relative))}")
    with open(os.path.join(arguments.folder, arguments.out), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit[:12]}{' (dirty)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
