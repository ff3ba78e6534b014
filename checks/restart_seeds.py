#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from design_files import Netlist
from scan_shift import write_cell_models

MESSAGE = re.compile(r"^(ERROR|FATAL|%Error|%Fatal)|\b(assertion|failed)\b", re.IGNORECASE)


def judge(folder, seed):
    log = folder / f"seed_{seed}.log"
    status = folder / f"seed_{seed}.status"
    if not log.is_file() or not status.is_file():
        return f"no log or status for seed {seed} in {folder}"
    lines = log.read_text(errors="replace").splitlines()
    code = status.read_text().strip()
    messages = [line.strip() for line in lines if MESSAGE.search(line)]
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if code != "0":
        problem = f"simulator exit status {code or 'missing'}"
    elif messages:
        problem = f"{len(messages)} error messages"
    elif verdicts != ["BENCH PASS"]:
        problem = f"verdict {' '.join(verdicts) or 'missing'}"
    else:
        return None
    first = messages[0] if messages else (lines[-1].strip() if lines else "empty log")
    return f"{problem}, first: {first}"


def main():
    parser = argparse.ArgumentParser(description="verdicts of the restart run from random start states")
    parser.add_argument("step", choices=["models", "judge"])
    parser.add_argument("folder")
    parser.add_argument("--seeds")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if args.step == "models":
        if not args.netlist:
            parser.error("models needs --netlist")
        folder.mkdir(parents=True, exist_ok=True)
        try:
            netlist = Netlist(args.netlist)
        except (OSError, ValueError) as error:
            print(error)
            print("FAIL")
            return 1
        return 0 if write_cell_models(folder, netlist) else 1
    seeds = (args.seeds or "").split()
    if not seeds:
        print("no seeds given")
        print("FAIL")
        return 1
    failed = 0
    for seed in seeds:
        problem = judge(folder, seed)
        print(f"seed {seed}: {problem or 'pass'}")
        failed += problem is not None
    print(f"{len(seeds) - failed} of {len(seeds)} random starts pass")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
