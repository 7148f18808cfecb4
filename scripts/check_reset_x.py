#!/usr/bin/env python3
"""Runs the reset bench on the RTL in four states and fails on any unknown
control output after a reset."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

PHASES = ["both", "rst_n alone", "axil_rst_n alone"]
SUMMARY = re.compile(r"reset check: phase (.+): (\d+) cycles checked, (\d+) with an unknown output, (\d+) with a response")


def fail(message):
    print(f"check-reset: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="simulator hook")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    files = [*args.model, *args.rtl, args.bench]
    for path in files:
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    file_list = build / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))

    # Run
    run_log = build / "sim.log"
    command = [str(pathlib.Path(args.simulate).resolve()), "rtl", str(file_list.resolve()), "reset_x_tb"]
    start = time.time()
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=build, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s, see {run_log}")
        except OSError as error:
            fail(f"simulator hook did not start: {error}")
    seconds = time.time() - start

    # Verdicts
    text = run_log.read_text()
    for line in text.splitlines():
        if line.startswith("reset check:") and "unknown:" in line:
            print(line)
    found = {match.group(1): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
             for match in SUMMARY.finditer(text)}
    failures = []
    for phase in PHASES:
        if phase not in found:
            failures.append(f"no summary for phase '{phase}'")
            continue
        cycles, unknown, responses = found[phase]
        print(f"check-reset: {phase}: {cycles} clk cycles checked, {unknown} with an unknown output, "
              f"{responses} with bvalid or rvalid")
        if cycles == 0 or responses == 0:
            failures.append(f"phase '{phase}' checked nothing or saw no response")
        elif unknown:
            failures.append(f"phase '{phase}' has {unknown} cycles with an unknown output")
    if status != 0:
        failures.append(f"simulation exited {status}, see {run_log}")
    print(f"check-reset: simulated in {seconds:.0f} s")
    if failures:
        fail("; ".join(failures))
    print(f"check-reset: PASS, {len(PHASES)} phases")


if __name__ == "__main__":
    main()
