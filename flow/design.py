#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="design description of a configuration with its own constraints")
    parser.add_argument("design", help="the release's design description")
    parser.add_argument("--sdc", required=True, help="functional constraints of the configuration")
    parser.add_argument("--replace", help="folder whose files take the place of RTL files of the same name")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--case-prefix", help="prefix of the configuration's own case folders")
    parser.add_argument("--bench", help="testbench file that takes the place of the release's one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    text = pathlib.Path(args.sdc).read_text()
    match = re.search(r"^set period ([0-9.]+)", text, re.M)
    if not match:
        print(f"no period in {args.sdc}")
        return 1
    period_ns = round(float(match.group(1)) / 1000.0, 6)
    if len(design["clocks"]) != 1:
        print("one clock expected")
        return 1
    design["clocks"][0]["period_ns"] = period_ns
    design["clocks"][0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [args.sdc]
    if args.replace:
        folder = pathlib.Path(args.replace)
        replaced = 0
        files = []
        for name in design["files"]:
            copy = folder / pathlib.Path(name).name
            if copy.is_file():
                files.append(str(copy))
                replaced += 1
            else:
                files.append(name)
        if replaced != len(list(folder.glob("*.sv"))):
            print(f"a file of {folder} has no namesake among the RTL files")
            return 1
        design["files"] = files
    if args.define:
        design["defines"] = args.define
        design["bench"]["defines"] = args.define
    if args.bench:
        if len(design["bench"]["files"]) != 1 or not pathlib.Path(args.bench).is_file():
            print(f"one bench file expected, and {args.bench} to exist")
            return 1
        design["bench"]["files"] = [args.bench]
    if args.case_prefix:
        cases = pathlib.Path(design["bench"]["data"][0])
        runs = []
        for run in design["bench"]["plusargs"]:
            run = re.sub(r"\+case=(\S+)", lambda found: f"+case={args.case_prefix}{found.group(1)}", run)
            folder = re.search(r"\+case=(\S+)", run)
            if folder and not (cases / folder.group(1)).is_dir():
                print(f"no case folder {cases / folder.group(1)}")
                return 1
            # the reset run reloads the configuration's own restart cases
            if "+test=reset" in run.split():
                for name in ("restart", "reset_header", "reset_middle", "reset_last"):
                    if not (cases / f"{args.case_prefix}{name}").is_dir():
                        print(f"no case folder {cases / (args.case_prefix + name)}")
                        return 1
                run += f" +reset_cases={args.case_prefix}"
            runs.append(run)
        design["bench"]["plusargs"] = runs
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
