#!/usr/bin/env python3
"""Design description of an ECO's patched copy, naming the copy's files."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.source, "design.json")))

    # A path of the copy stands for the repository's own file wherever the copy has it
    def patched(path):
        copy = os.path.join(args.source, path)
        return copy if os.path.exists(copy) else path

    file_list = os.path.join(args.source, "files.f")
    design["files"] = [line.strip() for line in open(file_list) if line.strip()]
    missing = [path for path in design["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("design_json: no file %s" % ", ".join(missing))
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])

    json.dump(design, open(args.out, "w"), indent=2)
    print("wrote %s from %s" % (args.out, args.source))


if __name__ == "__main__":
    main()
