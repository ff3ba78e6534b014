#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
COVERED_LAYERS = [f"M{number}" for number in range(1, 8)]
STRAP_LAYERS = ("M8", "M9")
GRID_UM = 0.001


def run_sessions(args):
    """Both corners of the block and of the views, side by side; returns the logs by name."""
    environment = dict(os.environ, VIEWS_SDC=args.sdc, VIEWS_OUT=args.out, VIEWS_DEF=args.def_file,
                       VIEWS_LEF=args.lef)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sessions = {}
    for corner in CORNERS:
        sessions[f"block_{corner}"] = dict(VIEWS_ROLE="block", VIEWS_CORNER=corner,
                                           VIEWS_SPEF=getattr(args, f"spef_{corner}"))
        sessions[f"views_{corner}"] = dict(VIEWS_ROLE="view", VIEWS_CORNER=corner,
                                           VIEWS_LIB=getattr(args, f"lib_{corner}"))
    running = {}
    for name, variables in sessions.items():
        log = open(os.path.join(args.out, f"{name}.log"), "w")
        command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "views.tcl")]
        running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                          env=dict(environment, **variables)), log)
    problems = []
    for name, (process, log) in running.items():
        try:
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.close()
        if status != 0:
            problems.append(f"the {name} session ended with status {status}, see {log.name}")
    return {name: os.path.join(args.out, f"{name}.log") for name in sessions}, problems


def read_log(path, problems):
    records = collections.defaultdict(list)
    done = False
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] in ("SLACK", "REFERENCE", "DIE", "PIN", "STRAP", "SIZE", "LEFPIN", "OBS", "LIBPIN"):
            records[words[0]].append(words[1:])
        elif words[0] == "DONE":
            done = True
        elif re.match(r"^(\[ERROR|Error)", line):
            problems.append(f"{os.path.basename(path)}: {line.strip()}")
    if not done:
        problems.append(f"{os.path.basename(path)} did not finish")
    return records


def rect(words):
    return tuple(round(float(word) / GRID_UM) for word in words)


def covered(box, rects):
    """Whether the union of rects covers the box, on the grid of their edges."""
    pieces = [r for r in rects if r[0] < box[2] and box[0] < r[2] and r[1] < box[3] and box[1] < r[3]]
    xs = sorted({box[0], box[2], *[min(max(r[i], box[0]), box[2]) for r in pieces for i in (0, 2)]})
    ys = sorted({box[1], box[3], *[min(max(r[i], box[1]), box[3]) for r in pieces for i in (1, 3)]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in pieces):
                return False
    return True


def check_abstract(block, views, problems):
    die = rect(block["DIE"][0][2:]) if block["DIE"] else None
    if not views["SIZE"] or die is None:
        problems.append("no die area or no macro size to compare")
        return
    size = tuple(round(float(word) / GRID_UM) for word in views["SIZE"][0])
    if (die[2] - die[0], die[3] - die[1]) != size:
        problems.append(f"the abstract is {size[0] * GRID_UM:g} x {size[1] * GRID_UM:g} um, the die "
                        f"{(die[2] - die[0]) * GRID_UM:g} x {(die[3] - die[1]) * GRID_UM:g}")

    layout_pins = collections.defaultdict(set)
    for name, layer, *box in block["PIN"]:
        layout_pins[name].add((layer, rect(box)))
    abstract_pins = collections.defaultdict(set)
    for name, layer, *box in views["LEFPIN"]:
        abstract_pins[name].add((layer, rect(box)))
    for name in sorted(set(layout_pins) | set(abstract_pins)):
        if name not in abstract_pins:
            problems.append(f"pin {name} is in the layout but not in the abstract")
        elif name not in layout_pins:
            problems.append(f"pin {name} is in the abstract but not in the layout")
        elif layout_pins[name] != abstract_pins[name]:
            layout = sorted(layout_pins[name])[0]
            abstract = sorted(abstract_pins[name])[0]
            moved = [round((a - b) * GRID_UM, 3) for a, b in zip(abstract[1], layout[1])]
            problems.append(f"pin {name} differs: abstract {abstract[0]} {format_box(abstract[1])}, layout "
                            f"{layout[0]} {format_box(layout[1])} (moved by {moved[0]:g}, {moved[1]:g} um)")

    obstructions = collections.defaultdict(list)
    for _, layer, *box in views["OBS"]:
        obstructions[layer].append(rect(box))
    for layer in COVERED_LAYERS:
        if not covered(die, obstructions[layer]):
            problems.append(f"the abstract does not cover the die on {layer}")
    supply = collections.defaultdict(list)
    for name, layer, *box in views["LEFPIN"]:
        if name in ("VDD", "VSS"):
            supply[layer].append(rect(box))
    bare = collections.Counter()
    straps = collections.Counter()
    for net, layer, *box in block["STRAP"]:
        straps[layer] += 1
        if not covered(rect(box), obstructions[layer] + supply[layer]):
            bare[layer] += 1
    for layer in STRAP_LAYERS:
        if not straps[layer]:
            problems.append(f"the layout has no supply metal on {layer}")
        if bare[layer]:
            problems.append(f"{bare[layer]} of {straps[layer]} supply shapes on {layer} lie outside the "
                            "abstract's obstructions and supply pins")
    used = " ".join(sorted({words[1] for words in views["OBS"]}, key=lambda name: (len(name), name)))
    print(f"abstract: {len(abstract_pins)} pins against {len(layout_pins)} in the layout; obstructions on {used}; "
          f"{sum(straps.values())} supply shapes on M8 and M9 checked")


def format_box(box):
    return "(" + " ".join(f"{value * GRID_UM:g}" for value in box) + ")"


def slacks(records, corner):
    found = {}
    for words in records["SLACK"]:
        if words[0] == corner:
            found[words[2]] = (words[1], number(words[3]), number(words[4]))
    return found


def number(word):
    return math.inf if word.upper() in ("INF", "1E+30") else float(word)


def check_timing(corner, block, views, tolerance, problems):
    reference = [words for words in block["REFERENCE"] if words[0] == corner]
    if not reference:
        problems.append(f"{corner}: no reference register")
        return
    early, late, register = float(reference[0][1]), float(reference[0][2]), reference[0][3]
    layout = slacks(block, corner)
    model = slacks(views, corner)
    liberty_pins = {words[2] for words in views["LIBPIN"] if words[0] == corner}
    for name in sorted(set(layout) | liberty_pins):
        if name != "clk" and name not in liberty_pins:
            problems.append(f"{corner}: port {name} has no pin in the Liberty view")
    if not layout or not model:
        problems.append(f"{corner}: no port slacks")
        return

    # The views count port delays from the clk pin and the block's constraints from the reference register,
    # whose late arrival the timer takes for setup and its early one for hold.
    shift = {"input": (-late, early), "output": (late, -early)}
    worst = {"setup": None, "hold": None}
    largest = None
    apart = []
    for name, (direction, setup, hold) in sorted(layout.items()):
        if name not in model:
            problems.append(f"{corner}: port {name} is missing from the views' timing")
            continue
        for side, block_slack, model_slack, offset in (("setup", setup, model[name][1], shift[direction][0]),
                                                       ("hold", hold, model[name][2], shift[direction][1])):
            if math.isinf(block_slack) or math.isinf(model_slack):
                if math.isinf(block_slack) != math.isinf(model_slack):
                    timed = "the views" if math.isinf(block_slack) else "the layout"
                    problems.append(f"{corner}: {side} through {name} is timed in {timed} only")
                continue
            views_slack = model_slack + offset
            difference = views_slack - block_slack
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, f"{side} through {name}")
            if abs(difference) > tolerance:
                apart.append((abs(difference), name, side, views_slack, block_slack, difference))
            if worst[side] is None or views_slack < worst[side][0]:
                worst[side] = (views_slack, name)
            if views_slack < 0:
                problems.append(f"{corner}: {name} misses its {side} budget by {-views_slack:.1f} ps on the views")
    spread = f"{largest[0]:+.1f} ps ({largest[1]})" if largest else "none"
    print(f"{corner}: reference register {register}, clock arrival {early:.1f} ps early, {late:.1f} ps late; "
          f"{len(layout)} ports; worst setup {fmt(worst['setup'])}, worst hold {fmt(worst['hold'])}; "
          f"views against layout at most {spread}")

    # Many ports apart by one amount point at the clock or a derate, a few ports at their own arcs.
    groups = collections.defaultdict(list)
    for entry in apart:
        groups[(layout[entry[1]][0], entry[2])].append(entry[5])
    for (direction, side), differences in sorted(groups.items()):
        ports = sum(1 for entry in layout.values() if entry[0] == direction)
        if len(differences) > ports / 2 and max(differences) - min(differences) < 1.0:
            problems.append(f"{corner}: {side} at {len(differences)} of {ports} {direction} ports is "
                            f"{sum(differences) / len(differences):+.1f} ps off on the views, so the clock arrival "
                            "or a derate differs rather than single arcs")
    for _, name, side, views_slack, block_slack, difference in sorted(apart, reverse=True):
        reading = "pessimistic" if difference < 0 else "optimistic"
        problems.append(f"{corner}: {side} through {name} is {views_slack:.1f} ps on the views and {block_slack:.1f} ps "
                        f"on the layout, {abs(difference):.1f} ps apart, more than {tolerance:g}; the views are "
                        f"{reading} here, so the model's arc and the timer's path differ at this port")


def fmt(entry):
    return "none" if entry is None else f"{entry[0]:.1f} ps at {entry[1]}"


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the routed block")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-slow", required=True)
    parser.add_argument("--lib-fast", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints without the boundary driver")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between the views and the layout")
    parser.add_argument("--out", default="build/checks/views")
    args = parser.parse_args()

    problems = []
    for path in (args.lef, args.lib_slow, args.lib_fast, args.def_file, args.spef_slow, args.spef_fast, args.sdc):
        if not os.path.isfile(path):
            problems.append(f"no file {path}")
    if problems:
        print("\n".join(problems))
        print("FAIL")
        return 1
    os.makedirs(args.out, exist_ok=True)
    args.out = os.path.abspath(args.out)

    logs, problems = run_sessions(args)
    records = {name: read_log(path, problems) for name, path in logs.items()}
    check_abstract(records["block_slow"], records["views_slow"], problems)
    for corner in CORNERS:
        check_timing(corner, records[f"block_{corner}"], records[f"views_{corner}"], args.tolerance, problems)

    for problem in problems[:40]:
        print(problem)
    if len(problems) > 40:
        print(f"and {len(problems) - 40} more")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
