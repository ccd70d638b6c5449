#!/usr/bin/env python3
"""Copy of a synthesized netlist without some output ports, as the reference of a netlist proof."""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True, help="macro list that the reference is read with")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\);", text)
    if header is None:
        sys.exit("netlist_reference: no module header in %s" % args.netlist)
    for port in args.remove_port:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit("netlist_reference: %s is no port of %s" % (port, args.netlist))
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        # Declaration, then the pins that drive it, which stay unconnected
        text, declarations = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)
        if declarations != 1:
            sys.exit("netlist_reference: %d declarations of %s" % (declarations, port))
        text = re.sub(r"\.(\w+)\(\s*%s(\[\d+\])?\s*\)" % re.escape(port), r".\1()", text)
        if re.search(r"\b%s\b" % re.escape(port), text):
            sys.exit("netlist_reference: %s is still used after its pins were cut" % port)
        header = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\);", text)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text)
    shutil.copyfile(args.boxes, args.out + ".boxes")
    print("wrote %s without %s" % (args.out, ", ".join(args.remove_port) or "any port removed"))


if __name__ == "__main__":
    main()
