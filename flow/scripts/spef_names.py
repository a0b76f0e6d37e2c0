#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_names.py : escapes flat names that hold the hierarchy divider
# -----------------------------------------------------------------------------
#
# usage: spef_names.py IN.spef OUT.spef MODULE_INSTANCE...
#
# OpenROAD's write_spef leaves the divider '/' unescaped in names that the
# tools made at the top scope from a hierarchical name, such as
# clknet_0_u_stream_out/_10348_ or clone_1_u_command/_984_. read_spef then
# takes the part before the '/' for a module instance, finds none, and
# leaves the net without parasitics. A name keeps its dividers only where
# its first part is one of the module instances given; everywhere else
# each '/' is escaped.

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spef_names.py IN.spef OUT.spef MODULE_INSTANCE...")
    source, target = sys.argv[1], sys.argv[2]
    modules = set(sys.argv[3:])
    token = re.compile(r"[^\s*:]+(?:/[^\s:]+)+")
    escaped = 0

    def fix(match):
        nonlocal escaped
        name = match.group(0).replace("\\/", "/")
        if name.split("/", 1)[0] in modules:
            return name
        escaped += 1
        return name.replace("/", "\\/")

    header = True
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if header:
                write.write(line)
                if line.startswith("*NAME_MAP"):
                    header = False
                continue
            write.write(token.sub(fix, line))
    if header:
        sys.exit(f"{source}: no *NAME_MAP section")
    print(f"spef_names: {escaped} names escaped in {target}")


if __name__ == "__main__":
    main()
