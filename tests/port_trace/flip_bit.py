#!/usr/bin/env python3
# Flip one bit of a port trace

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Flip one bit of one port in one cycle of a port trace, in place.")
    parser.add_argument("trace")
    parser.add_argument("cycle", type=int, help="cycle, counted from 1 at the first rising edge")
    parser.add_argument("port")
    parser.add_argument("bit", type=int)
    arguments = parser.parse_args()

    with open(arguments.trace) as trace:
        lines = trace.readlines()
    ports = [word.split(":") for word in lines[0].split()[2:]]
    names = [name for name, _ in ports]
    if arguments.port not in names:
        sys.exit(f"flip_bit.py: no port {arguments.port} in {arguments.trace}")
    index = names.index(arguments.port)
    width = int(ports[index][1])
    if not 0 <= arguments.bit < width:
        sys.exit(f"flip_bit.py: {arguments.port} has {width} bits")
    if not 1 <= arguments.cycle < len(lines) - 1:
        sys.exit(f"flip_bit.py: no cycle {arguments.cycle} in {arguments.trace}")

    fields = lines[arguments.cycle].split()
    value = int(fields[index], 16) ^ (1 << arguments.bit)
    fields[index] = f"{value:0{len(fields[index])}x}"
    lines[arguments.cycle] = " ".join(fields) + "\n"
    with open(arguments.trace, "w") as trace:
        trace.writelines(lines)
    print(f"flipped bit {arguments.bit} of {arguments.port} in cycle {arguments.cycle} of {arguments.trace}")


if __name__ == "__main__":
    main()
