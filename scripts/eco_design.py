#!/usr/bin/env python3
"""Write the ECO levels' design description from design.json: every RTL and bench file, and the bench's
include folders, are taken from the patched copy of the sources, and the bench gets the release 2.1 cases."""
import argparse
import json

RELEASE_CASES = "tests/cases_2_1"

# the resets run plays the release 2.1 case after its directed test
RELEASE_RUNS = {"+test=resets": "+test=resets +case=tests/cases_2_1/set_and_wait.hex"}


def patched(path, source):
    if path == "tb" or path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


def rewrite(node, source):
    if isinstance(node, dict):
        return {key: (rewrite(value, source) if key in ("files", "inc") or isinstance(value, (dict, list))
                      else value) for key, value in node.items()}
    if isinstance(node, list):
        return [patched(item, source) if isinstance(item, str) else rewrite(item, source) for item in node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    eco = rewrite(design, arguments.source)
    bench = eco["bench"]
    bench["data"] = bench["data"] + [RELEASE_CASES]
    bench["plusargs"] = [RELEASE_RUNS.get(run, run) for run in bench["plusargs"]]
    with open(arguments.output, "w") as handle:
        json.dump(eco, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
