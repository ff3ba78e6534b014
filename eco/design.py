#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="design description of the patched copy, with paths from the project's root")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out")
    args = parser.parse_args()

    root = pathlib.Path(args.copy)
    design = json.loads((root / "design.json").read_text())
    design["files"] = [str(root / path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(root / path) for path in bench["files"]]
    bench["data"] = [str(root / path) for path in bench["data"]]
    # the bench reads its cases below the folder that +cases names
    cases = root / "tests" / "cases"
    if not cases.is_dir():
        print(f"no cases in {cases}")
        return 1
    bench["plusargs"] = [f"{line} +cases={cases}/" for line in bench["plusargs"]]
    # the specification describes both releases, the model is the patched one
    design["model"] = str(root / design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]:
        if not pathlib.Path(path).exists():
            print(f"{path} is missing")
            return 1
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
