#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path

NAME = "manifest.csv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List a hand-off set's files with their sizes and checksums.")
    parser.add_argument("--root", required=True, help="the set's folder, build/handoff/SET")
    parser.add_argument("--expect", nargs="+", required=True, help="files that the set must hold, from its folder")
    args = parser.parse_args()

    root = Path(args.root)
    problems = []
    for name in args.expect:
        path = root / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
    files = sorted(path for path in root.rglob("*") if path.is_file() and path.name != NAME)
    expected = set(args.expect)
    problems += [f"{path.relative_to(root)} is not a hand-off file" for path in files
                 if str(path.relative_to(root)) not in expected]
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {root}: {problem}", file=sys.stderr)
        (root / NAME).unlink(missing_ok=True)
        return 1

    total = 0
    with open(root / NAME, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256"])
        for path in files:
            size = path.stat().st_size
            total += size
            writer.writerow([path.relative_to(root).as_posix(), size, sha256(path)])
    print(f"handoff_manifest: {len(files)} files, {total / 1e6:.1f} MB, in {root / NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
