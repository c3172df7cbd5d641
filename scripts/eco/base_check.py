#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

MANIFEST_LINE = re.compile(r"^([0-9a-f]{64}) [ *](.+)$")


def read_manifest(path):
    digests = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = MANIFEST_LINE.match(line)
        if not match:
            problems.append(f"FAIL {path} line {number}: not a sha256sum line: {line!r}")
            continue
        digest, name = match.groups()
        if name in digests:
            problems.append(f"FAIL {path} line {number}: {name} is listed twice")
        digests[name] = digest
    return digests, problems


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt hand-off files with a release manifest.")
    parser.add_argument("manifest", type=Path, help="sha256sum manifest of the release hand-off")
    parser.add_argument("folder", type=Path, help="folder laid out as the hand-off folder")
    parser.add_argument("names", nargs="+", help="manifest names to compare, such as ./crb_top/crb_top.lef")
    args = parser.parse_args()

    if not args.manifest.is_file():
        print(f"ECO BASE CHECK FAIL: manifest {args.manifest} is missing")
        return 1
    digests, problems = read_manifest(args.manifest)
    for problem in problems:
        print(problem)

    # FILE BY FILE
    failed = 0
    for name in args.names:
        path = args.folder / name
        if name not in digests:
            print(f"FAIL {name}: no line for it in {args.manifest}")
            failed += 1
        elif not path.is_file():
            print(f"FAIL {name}: {path} is missing")
            failed += 1
        else:
            rebuilt = file_digest(path)
            if rebuilt == digests[name]:
                print(f"MATCH {name} {rebuilt[:16]}")
            else:
                print(f"FAIL {name}: sha256 {rebuilt[:16]} of {path} differs from the release's {digests[name][:16]}")
                failed += 1

    if failed or problems:
        unread = f", which has {len(problems)} unreadable lines" if problems else ""
        print(f"ECO BASE CHECK FAIL: {failed} of {len(args.names)} files do not match {args.manifest}{unread}")
        return 1
    print(f"ECO BASE CHECK PASS: {len(args.names)} files match {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
