#!/usr/bin/env python3
"""List every file of the hand-off with its size and SHA-256."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    rows = []
    for folder in args.folders:
        path = os.path.join(args.root, folder)
        if not os.path.isdir(path):
            print(f"FAIL no folder {path}")
            return 1
        for directory, _, files in sorted(os.walk(path)):
            for name in sorted(files):
                full = os.path.join(directory, name)
                digest = hashlib.sha256()
                with open(full, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                rows.append((os.path.relpath(full, args.root), os.path.getsize(full), digest.hexdigest()))
    empty = [name for name, size, _ in rows if size == 0]
    if empty:
        print(f"FAIL empty files: {' '.join(empty)}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# {'file':<50} {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            handle.write(f"{name:<52} {size:>12}  {digest}\n")
    print(f"{args.out}: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
