#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import re
import sys

FLOP = re.compile(r"^module (sg13g2_s?df\w+)")
OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), ")


def main():
    parser = argparse.ArgumentParser(description="copy the kit's cell models with a delay on flop outputs")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--delay", default="0.1", help="flop output delay in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Delay every flop output, so that a flop behind a deeper zero-delay clock tree
    # still samples the old value of its neighbour
    flops = set()
    delayed = 0
    module = None
    lines = []
    with open(args.cells) as file:
        for line in file:
            match = FLOP.match(line)
            if match:
                module = match.group(1)
            elif line.startswith("endmodule"):
                module = None
            output = OUTPUT.match(line)
            if module and output:
                line = OUTPUT.sub(rf"\1buf #({args.delay}) (\2, ", line)
                flops.add(module)
                delayed += 1
            lines.append(line)
    if not flops:
        print(f"cell_models: FAIL no flop outputs found in {args.cells}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"cell_models: {delayed} outputs of {len(flops)} flop cells delayed by {args.delay} ns in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
