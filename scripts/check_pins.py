#!/usr/bin/env python3

import argparse

from check_floorplan import check_pins, read_def
from check_support import Verdict, need_file

CHECK = "pins"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="final DEF of the first revision")
    parser.add_argument("--second", required=True, help="final DEF of the second revision")
    args = parser.parse_args()

    need_file(CHECK, args.first)
    need_file(CHECK, args.second)
    verdict = Verdict(CHECK)
    try:
        first = read_def(args.first)
        second = read_def(args.second)
    except (OSError, ValueError, KeyError, IndexError) as error:
        verdict.item("layouts", False, f"{args.first} or {args.second} could not be read: {error}")
        verdict.finish()
    found = all(layout["pins"] for layout in (first, second))
    unmatched = sorted(set(first["pins"]) ^ set(second["pins"]))
    verdict.item("layouts", found and not unmatched,
                 f"{args.first}: {len(first['pins'])} pins, {args.second}: {len(second['pins'])} pins, "
                 f"{len(unmatched)} in one revision only {unmatched[:4]}")
    if found:
        # the floorplan check's own comparison, here on the final layouts
        check_pins(verdict, first, second, {})
    verdict.finish()


if __name__ == "__main__":
    main()
