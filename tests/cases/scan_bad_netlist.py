#!/usr/bin/env python3
"""usage: scan_bad_netlist.py NETLIST OUT"""

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    os.makedirs(sys.argv[2], exist_ok=True)

    flops = list(re.finditer(r"\n\s*SDFHx\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
    if len(flops) < 400:
        sys.exit("scan_bad_netlist.py: only %d scan flops in %s" % (len(flops), sys.argv[1]))

    # the scan shift check must fail on both: an open SI breaks the trace, and a flop with
    # SE low keeps the chain whole but loses its data in shift
    for name, target, pattern, replacement in (
            ("si_cut.v", flops[len(flops) // 3], r"\.SI\([^()]*\)", ".SI()"),
            ("se_low.v", flops[2 * len(flops) // 3], r"\.SE\([^()]*\)", ".SE(1'b0)")):
        statement = target.group(0)
        changed, count = re.subn(pattern, replacement, statement)
        if count != 1:
            sys.exit("scan_bad_netlist.py: no single pin to change in %s" % target.group(1))
        with open(os.path.join(sys.argv[2], name), "w") as handle:
            handle.write(text[:target.start()] + changed + text[target.end():])
        print("%s: %s" % (name, target.group(1).strip()))


if __name__ == "__main__":
    main()
