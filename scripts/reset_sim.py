import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import REPOSITORY, GateError, Netlist, write_models

TESTBENCH = REPOSITORY / "tb" / "gate" / "reset_tb.sv"
TOP = "reset_tb"
RESET_CYCLES = 4               # the interface's minimum, as in the testbench
QUIET_AFTER = 3                # core ready and valid low from the third edge with the reset sampled low
CONTROL = ("_valid", "_ready")


def verdict(passed, text):
    print(f"RESET SIM {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def run(command, log, cwd=None):
    try:
        with open(log, "w") as stream:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    except OSError as error:
        verdict(False, f"cannot run {command[0]}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/teesta_sdu/gate/reset")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)

    # MODELS AND BUILD
    started = time.time()
    try:
        netlist = Netlist(args.netlist)
        files, _ = write_models(netlist, work)
    except (GateError, OSError) as error:
        verdict(False, str(error))
    controls = sorted(port for port, direction in netlist.ports.items()
                      if direction == "output" and port.endswith(CONTROL))
    if not controls:
        verdict(False, "the netlist has no valid or ready output")
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(work / f"{TOP}.vvp")] + \
        [str(path) for path in files] + [str(Path(args.netlist).resolve()), str(TESTBENCH)]
    if run(command, work / "build.log") != 0:
        verdict(False, f"iverilog failed, see {work / 'build.log'}")
    print(f"netlist read and iverilog build {time.time() - started:.0f} s")

    # SIMULATION
    started = time.time()
    status = run(["vvp", "-n", str(work / f"{TOP}.vvp"), f"+trace={trace}"], work / "run.log", work)
    print(f"vvp run {time.time() - started:.0f} s")
    lines = trace.read_text().splitlines() if trace.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        verdict(False, f"simulation ended with status {status} before its trace was complete, "
                       f"see {work / 'run.log'}")

    # TRACE
    names = {}
    records = {"core": [], "ring": []}
    data = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "names":
            names[fields[1]] = fields[2:]
        elif fields[0] == "data":
            data[fields[1]] = fields[2]
        else:
            records[fields[0]].append((int(fields[1]), fields[2], fields[3]))
    watched = sorted(names["core"] + names["ring"])
    if watched != controls:
        verdict(False, f"the netlist's control outputs {controls} are not those the testbench records {watched}")

    # CHECKS
    # A record holds the outputs after its edge. They must be known from the
    # last of the reset cycles on, and the core's must be low from the third
    # edge after rst_n is sampled low until two edges after it rises.
    problems = []
    for domain, rows in records.items():
        sampled = {edge: level for edge, level, _ in rows}
        release = next((edge for edge, level, _ in rows if edge >= RESET_CYCLES and level == "1"), None)
        if release is None:
            problems.append(f"{domain}: the reset was never released in the trace")
            continue
        for position, name in enumerate(names[domain]):
            unknown, loud = [], []
            for edge, _, values in rows:
                value = values[position]
                if edge >= RESET_CYCLES and value not in "01":
                    unknown.append((edge, value))
                if domain == "core" and sampled.get(edge - QUIET_AFTER + 1) == "0" and value != "0":
                    loud.append(edge)
            last = rows[-1][2][position]
            after = rows[-1][0] - release + 1
            if unknown:
                problems.append(f"{name} is {unknown[0][1]} after {domain} edge {unknown[0][0]}, "
                                f"{len(unknown)} edges in all")
            if loud:
                problems.append(f"{name} is not low after {domain} edge {loud[0]}, within the synchronized reset")
            state = "unknown" if unknown else f"known from edge {RESET_CYCLES}"
            print(f"{name:16s} {domain} {state}, {last} at the end, {after} edges after the release at edge {release}")

    unknown_data = {name: bits.count("x") + bits.count("z") for name, bits in data.items()}
    print("data outputs at the end, unknown bits: " + ", ".join(f"{name} {count} of {len(data[name])}"
                                                               for name, count in unknown_data.items()))

    # The ring reset clears the ring's data output as well, while the other
    # data outputs are defined only with their valid high.
    if unknown_data.get("ring_out_data", 1):
        problems.append(f"ring_out_data has {unknown_data.get('ring_out_data', 'no')} unknown bits after the ring reset")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        verdict(False, f"{len(problems)} problem(s), first: {problems[0]}")
    verdict(True, f"{len(controls)} control outputs known from reset cycle {RESET_CYCLES} through "
                  f"{len(records['core'])} clk and {len(records['ring'])} ring_clk cycles, core ones low in reset")


if __name__ == "__main__":
    main()
