#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the copy, relative to the repository")
    args = parser.parse_args()

    copy = Path(args.copy)
    design_file = copy / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench runs from the repository, so it reads the copy's cases.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
