#!/usr/bin/env python3
"""Copies the RTL with the reset of s_axil_bvalid taken out of the register
file, so that the write response starts unknown."""

import pathlib
import shutil
import sys

RESET_LINES = "    if (axil_reset) begin\n      write_ready   <= 1'b0;\n      s_axil_bvalid <= 1'b0;\n"


def main():
    source, target = (pathlib.Path(path) for path in sys.argv[1:3])
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    regs = target / "ucm_axil_regs.sv"
    text = regs.read_text()
    if text.count(RESET_LINES) != 1:
        sys.exit("bad reset: the reset of s_axil_bvalid was not found once")
    regs.write_text(text.replace(RESET_LINES, RESET_LINES.replace("      s_axil_bvalid <= 1'b0;\n", "")))
    print(f"bad reset: {regs} without the reset of s_axil_bvalid")


if __name__ == "__main__":
    main()
