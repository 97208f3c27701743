#!/usr/bin/env python3
"""Size and MD5 of every file of a hand-off folder, or two folders compared."""

import argparse
import hashlib
import os
import sys


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sums(folder):
    if not os.path.isdir(folder):
        sys.exit(f"sums: no folder {folder}")
    table = {}
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            table[os.path.relpath(path, folder)] = (os.path.getsize(path), md5(path))
    if not table:
        sys.exit(f"sums: {folder} is empty")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--compare", metavar="OTHER", help="a second hand-off folder that must hold the same files")
    args = parser.parse_args()

    table = sums(args.folder)
    for name in sorted(table):
        size, digest = table[name]
        print(f"{digest}  {size:>11}  {name}")
    if not args.compare:
        return

    other = sums(args.compare)
    differ = 0
    for name in sorted(set(table) | set(other)):
        if name not in other:
            print(f"DIFFER  {name}: only in {args.folder}")
        elif name not in table:
            print(f"DIFFER  {name}: only in {args.compare}")
        elif table[name] != other[name]:
            print(f"DIFFER  {name}: {table[name][1]} ({table[name][0]} bytes) against "
                  f"{other[name][1]} ({other[name][0]} bytes)")
        else:
            continue
        differ += 1
    verdict = "PASS" if not differ else "FAIL"
    print(f"handoff-sums: {verdict}, {len(table)} files, {differ} differ from {args.compare}")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
