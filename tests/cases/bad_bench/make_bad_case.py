#!/usr/bin/env python3
"""Copies one run's case files with the expected category of one request
changed, so that the testbench must fail that run."""

import pathlib
import shutil
import sys

SUFFIXES = (".info.hex", ".str.hex", ".req.hex", ".cmd.hex")
TWO_RESULTS = 1 << 79


def main():
    source, run, target = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    target.mkdir(parents=True, exist_ok=True)
    for suffix in SUFFIXES:
        shutil.copyfile(source / (run + suffix), target / (run + suffix))

    # The first request with a single expected result gets bit 0 of its
    # category inverted
    requests = target / (run + ".req.hex")
    lines = requests.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        word = int(line, 16)
        if word & TWO_RESULTS:
            continue
        lines[number] = "%x" % (word ^ 1)
        print(f"bad case: {requests}: request {number - 1} expects category "
              f"{word & 0xFFFF:04x} changed to {(word ^ 1) & 0xFFFF:04x}")
        break
    else:
        sys.exit(f"bad case: no request with a single expected result in {requests}")
    requests.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
