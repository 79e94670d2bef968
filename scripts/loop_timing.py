#!/usr/bin/env python3
"""Slack, logic depth, wire share and clock skew of the cost loop and the cancel's fanout.

Reads the JSON path reports that flow/loop_timing.tcl writes (report_checks -format json,
one worst path per endpoint) for the slow corner (setup) and the fast corner (hold), and
prints, for each corner:
  - the cost loop's worst paths, from the accumulator and block registers into the cancel
    mask, the lanes' copy of it, the accumulator and the best-valid flag;
  - the cancel's fanout, from the cancel mask and its copy to every endpoint, grouped as
    the patch-buffer read enables, the reference request issue, the lane valids and the rest.

For a path: slack; logic depth, the cells between the launch register and the endpoint;
wire share, the share of the data path's delay (clock pin of the launch register to the
endpoint) spent between a driver and a load pin; clock skew, the capture register's clock
latency less the launch register's, with the clock reconvergence pessimism removal shown
apart. Any file that is missing, empty or not in the expected form stops the script with
an error, so a failed report is never read as a short one.

Usage: loop_timing.py DIR   (DIR holds cost_loop_slow.json, cancel_fanout_slow.json,
                             cost_loop_fast.json, cancel_fanout_fast.json, and spef.txt
                             naming the parasitics that each corner read)
"""
import json
import os
import re
import sys

PS = 1e12

CATEGORIES = [
    ("patch-buffer read enables", re.compile(r"u_patch_buf\d\d/u_macro/ce_in$")),
    ("patch-buffer address and write enable", re.compile(r"u_patch_buf\d\d/u_macro/(addr_in|we_in)")),
    ("reference request issue", re.compile(r"u_patch_seq/(ref_req_valid|ref_req_data|request_slot)")),
    ("lane valids (interpolator)", re.compile(r"u_interp/(stage_valid|pred_valid)")),
    ("lane valids (SATD)", re.compile(r"u_satd/\w*valid|u_satd/src_rd_en")),
    ("cost unit", re.compile(r"^u_back/u_cost/.*/(D)$")),
    ("scan inputs (shift paths, held off in func)", re.compile(r"/SI$")),
    ("patch sequencer state", re.compile(r"u_patch_seq/")),
]


def fail(message):
    sys.exit(f"loop_timing: {message}")


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path} holds no path report")
    # Lines ahead of the report are the tool's warnings; each must be one.
    for line in text[:start].splitlines():
        if line.strip() and not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            fail(f"{path}: unexpected line ahead of the report: {line}")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path} does not read as a path report: {error}")
    if not checks:
        fail(f"{path} holds no path")
    return checks


def measure(check):
    for key in ("source_clock_path", "source_path", "target_clock_path", "slack", "crpr", "endpoint"):
        if key not in check:
            fail(f"a path to {check.get('endpoint', '?')} has no {key}")
    source_clock = check["source_clock_path"]
    data = check["source_path"]
    target_clock = check["target_clock_path"]
    if len(source_clock) < 2 or len(target_clock) < 2 or len(data) < 2:
        fail(f"the path to {check['endpoint']} is too short to read")
    launch = source_clock[-1]["arrival"] - source_clock[0]["arrival"]
    capture = target_clock[-1]["arrival"] - target_clock[0]["arrival"]
    start = source_clock[-1]["arrival"]
    wire = 0.0
    depth = 0
    for before, after in zip(data, data[1:]):
        # A driver pin carries its load capacitance; a load pin does not.
        if "capacitance" in before and "capacitance" not in after:
            wire += after["arrival"] - before["arrival"]
        elif "capacitance" in after:
            depth += 1
    total = data[-1]["arrival"] - start
    return {
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "slack": check["slack"] * PS,
        "depth": depth,
        "data": total * PS,
        "wire": wire * PS,
        "wire_share": wire / total if total > 0 else 0.0,
        "launch": launch * PS,
        "capture": capture * PS,
        "skew": (capture - launch) * PS,
        "crpr": check["crpr"] * PS,
    }


def category(endpoint):
    for name, pattern in CATEGORIES:
        if pattern.search(endpoint):
            return name
    return "other"


def row(path):
    return (f"{path['slack']:8.1f} {path['depth']:5d} {path['data']:7.1f} {100 * path['wire_share']:5.1f}% "
            f"{path['launch']:7.1f} {path['capture']:7.1f} {path['skew']:7.1f} {path['crpr']:6.1f}  "
            f"{path['startpoint'].rsplit('/', 1)[0]} -> {path['endpoint']}")


HEADER = ("   slack depth    data  wire   launch capture    skew   crpr  path\n"
          "    (ps)        (ps)  share    (ps)    (ps)    (ps)   (ps)")


def main():
    if len(sys.argv) != 2:
        fail("usage: loop_timing.py DIR")
    folder = sys.argv[1]
    spef = os.path.join(folder, "spef.txt")
    if not os.path.isfile(spef):
        fail(f"{spef} is missing")
    print(open(spef).read().strip())
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        loop = [measure(c) for c in load(os.path.join(folder, f"cost_loop_{corner}.json"))]
        fanout = [measure(c) for c in load(os.path.join(folder, f"cancel_fanout_{corner}.json"))]
        loop.sort(key=lambda p: p["slack"])
        fanout.sort(key=lambda p: p["slack"])
        print(f"\n== {check} at {corner}, func ==")
        print(f"\ncost loop: {len(loop)} endpoints, worst {loop[0]['slack']:.1f} ps; the ten worst:")
        print(HEADER)
        for path in loop[:10]:
            print(row(path))
        groups = {}
        for path in fanout:
            groups.setdefault(category(path["endpoint"]), []).append(path)
        print(f"\ncancel fanout: {len(fanout)} endpoints; worst path of each group:")
        print(HEADER)
        for name, _ in CATEGORIES + [("other", None)]:
            if name in groups:
                paths = groups[name]
                print(f"  {name}: {len(paths)} endpoints")
                print(row(paths[0]))
        required = ["patch-buffer read enables", "reference request issue", "lane valids (interpolator)"]
        missing = [name for name in required if name not in groups]
        if missing:
            fail(f"the cancel's fanout at {corner} reaches no {', '.join(missing)}")


if __name__ == "__main__":
    main()
