#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

from design_files import Connectivity, Netlist
from simlog import SimulationLog

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def write_cell_models(out, netlist):
    """cells.f in out, with a model of every master of the netlist; False with a message where one is missing"""
    # The kit has models of its RVT cells only. The LVT and SLVT cells behave the same, so each
    # gets a copy under its own names, without the primitives that the RVT files already define.
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    models = pathlib.Path(platform) / "verilog/stdcell"
    files = []
    defined = set()
    for name in KIT_MODELS:
        source = models / name
        if not source.is_file():
            print(f"no cell models {source}")
            print("FAIL")
            return False
        text = source.read_text(errors="replace")
        files.append(str(source))
        defined |= set(re.findall(r"^module (\w+)", text, flags=re.MULTILINE))
        cells = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.MULTILINE | re.DOTALL)
        for flavour in ("L", "SL"):
            copy = out / name.replace("RVT", f"{flavour}VT")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
            files.append(str(copy))
            defined |= {re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", cell) for cell in defined}
    missing = sorted({master for master in netlist.instances.values()
                      if master not in defined and not master.startswith("fakeram")})
    if missing:
        print(f"no model for {', '.join(missing[:5])}")
        print("FAIL")
        return False
    (out / "cells.f").write_text("".join(f"-v {path}\n" for path in files))
    return True


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.hex", "chains.txt", "cells.f"):
        (out / stale).unlink(missing_ok=True)
    try:
        netlist = Netlist(args.netlist)
        chains = Connectivity.from_netlist(netlist).scan_chains(args.chains)
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL")
        return 1

    if not write_cell_models(out, netlist):
        return 1

    with open(out / "chains.hex", "w") as words, open(out / "chains.txt", "w") as table:
        for chain in chains:
            words.write(f"{len(chain['flops']):08x}\n")
            table.write(f"{chain['input']} {chain['output']} {len(chain['flops'])} {chain['inversions'] % 2}\n")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"{args.netlist}: {len(chains)} chains traced, {min(lengths)} to {max(lengths)} flip-flops")
    return 0


def judge(args):
    out = pathlib.Path(args.out)
    run = SimulationLog(out / "sim.log")
    problems = []
    table = out / "chains.txt"
    if not table.is_file():
        problems.append(f"no chain table {table}")
        chains = []
    else:
        chains = [tuple(int(word) for word in line.split()) for line in table.read_text().splitlines()]
    bits = {}
    for line in run.lines:
        match = re.match(r"CHAIN (\d+) (in|out) ([01x]+)$", line)
        if match:
            bits[int(match.group(1)), match.group(2)] = match.group(3)
    if not any(line.startswith("DONE") for line in run.lines):
        problems.append("the run did not finish")

    print(f"{'in':>3} {'out':>4} {'flops':>6} {'inverted':>9} {'bits':>6} {'mismatch':>9} {'unknown':>8}  result")
    for scan_input, scan_output, length, inverted in chains:
        sent, seen = bits.get((scan_input, "in")), bits.get((scan_output, "out"))
        if sent is None or seen is None or len(sent) != len(seen) or len(seen) < length + 1:
            problems.append(f"chain {scan_input}: no bits in the log")
            continue
        expected = [sent[cycle - length + 1] for cycle in range(length - 1, len(seen))]
        if inverted:
            expected = [{"0": "1", "1": "0"}.get(bit, "x") for bit in expected]
        received = seen[length - 1:]
        unknown = received.count("x")
        wrong = sum(1 for want, got in zip(expected, received) if got != "x" and got != want)
        result = "shifts" if not wrong and not unknown else diagnose(sent, seen, length, inverted)
        print(f"{scan_input:>3} {scan_output:>4} {length:>6} {'yes' if inverted else 'no':>9} {len(received):>6} "
              f"{wrong:>9} {unknown:>8}  {result}")
        if wrong or unknown:
            problems.append(f"chain {scan_input}: {result}")
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains, expected {args.chains}")

    run.report_reset_errors()
    problems += run.error_summary()
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


def diagnose(sent, seen, length, inverted):
    flip = {"0": "1", "1": "0"}
    for delay in range(max(1, length - 8), length + 9):
        for invert in (inverted, not inverted):
            window = range(max(delay, length) - 1 + 8, len(seen))
            if all(seen[c] == (flip[sent[c - delay + 1]] if invert else sent[c - delay + 1]) for c in window):
                if delay == length and invert != inverted:
                    return "inverted against the netlist"
                return f"shifts in {delay} cycles instead of {length}" + (", inverted" if invert != inverted else "")
    return "broken: its output follows no delay of its input"


def main():
    parser = argparse.ArgumentParser(description="shift simulation through every scan chain")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist:
            parser.error("prepare needs --netlist")
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
