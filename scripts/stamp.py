#!/usr/bin/env python3

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =WORDS]...")
    stamp = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if item.startswith("="):
            lines.append(f"words {item[1:]}")
            continue
        if not os.path.isfile(item):
            sys.exit(f"stamp: {item} is missing")
        digest = hashlib.sha256()
        with open(item, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()} {item}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    with open(stamp + ".new", "w") as new:
        new.write(text)
    os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main()
