#!/usr/bin/env python3
"""Copies a scan-stitched netlist with one scan flop bypassed: the SI of the
first flop fed by another flop is moved to that flop's own SI net, so one
chain is a register short."""

import re
import sys

CELL = re.compile(r"(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S)
PIN = r"\.{}\(\s*(\\\S+ |[^()\s]+)\s*\)"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = []
    for match in CELL.finditer(text):
        pins = {name: re.search(PIN.format(name), match.group(3)) for name in ("SI", "QN")}
        if pins["SI"] and pins["QN"]:
            flops.append((match, pins["SI"].group(1).strip(), pins["QN"].group(1).strip()))
    by_output = {output: (match, scan_in) for match, scan_in, output in flops}
    for match, scan_in, output in flops:
        if scan_in in by_output:
            before, before_in = by_output[scan_in]
            body = match.group(3)
            pin = re.search(PIN.format("SI"), body)
            new_body = body[:pin.start()] + f".SI({before_in})" + body[pin.end():]
            start = match.start(3)
            text = text[:start] + new_body + text[match.end(3):]
            print(f"bad scan: {match.group(2).strip()} takes SI from {before_in}, "
                  f"bypassing {before.group(2).strip()}")
            break
    else:
        sys.exit("bad scan: no scan flop fed by another")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
