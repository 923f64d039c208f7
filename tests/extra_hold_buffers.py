#!/usr/bin/env python3
"""Write a copy of a netlist with COUNT hold buffers more, one chain ahead of the first scan input.

Usage: extra_hold_buffers.py NETLIST OUT COUNT

A faulty input for tests/count_hold_buffers.py, which must fail on it.
"""

import re
import sys


def main():
    source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()
    match = re.search(r"\.SI\(([^()]*?)\)", text)
    end = text.rfind("endmodule")
    if not match or end < 0:
        sys.exit(f"extra_hold_buffers: {source} has no scan input or no endmodule")
    net = match.group(1).strip()
    lines = []
    for index in range(count):
        output = f"extra_hold_net_{index}"
        # named as hold repair names its buffers, far above the numbers that it uses
        lines.append(f" BUFx2_ASAP7_75t_R hold{10_000_000 + index} (.A({net} ),\n    .Y({output}));\n")
        net = output
    chained = text[:match.start()] + f".SI({net})" + text[match.end():end]
    open(target, "w").write(chained + "".join(lines) + text[end:])


if __name__ == "__main__":
    main()
