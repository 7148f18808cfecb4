#!/usr/bin/env python3
"""Copy a gate netlist for an equivalence check against an RTL that has no
scan: the scan outputs of the top become inner wires, and the chain input of
every tile instance is tied low, as the RTL ties it.

    scan_off.py TOP < NETLIST > COPY

A tile ignores its chain input while scan_en is 0, which the tile's own
equivalence job proves, so the top can be compared with the tiles' chain
inputs held.
"""
import re
import sys

PORT = "scan_out"
TILE = "ucm_bank"
TILE_PIN = "scan_in"


def main():
    top = sys.argv[1]
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"scan_off.py: no module {top}")
    body_end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    if PORT not in names:
        sys.exit(f"scan_off.py: {top} has no port {PORT}")
    kept = ", ".join(name for name in names if name != PORT)
    body = text[header.end():body_end]
    body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % PORT, r"\1wire\2%s;" % PORT, body, flags=re.M)
    if count != 1:
        sys.exit(f"scan_off.py: no single output declaration of {PORT}")

    def tie(match):
        instance, count = re.subn(r"\.%s\s*\([^()]*\)" % TILE_PIN, ".%s(1'b0)" % TILE_PIN, match.group(0))
        if count != 1:
            sys.exit(f"scan_off.py: a {TILE} instance without one {TILE_PIN} connection")
        return instance

    body = re.sub(r"^\s*%s\s+\S+\s*\(.*?\);" % TILE, tie, body, flags=re.M | re.S)
    sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


main()
