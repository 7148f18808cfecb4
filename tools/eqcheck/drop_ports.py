#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top module turned into
inner wires, for an equivalence check against a reference without them.

    drop_ports.py TOP PORT.. < NETLIST > COPY
"""
import re
import sys


def main():
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top}")
    body_end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {port}")
    sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


main()
