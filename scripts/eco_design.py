#!/usr/bin/env python3
"""design.json of a patched copy: the copy's files named from the project's
root, and every bench run pointed at the copy's cases."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="the patched design.json, with paths inside the copy")
parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = args.root.rstrip("/")


def moved(path):
    if not (pathlib.Path(root) / path).exists():
        sys.exit(f"eco-design: {path} is not in the copy {root}")
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
cases = [path for path in bench["data"] if path.endswith("tests/cases")]
if len(cases) != 1:
    sys.exit("eco-design: the bench has no tests/cases folder among its data")
bench["plusargs"] = [f"{plusargs} +cases={cases[0]}" for plusargs in bench["plusargs"]]
design["model"] = moved(design["model"])
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco-design: {args.out} names {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")
