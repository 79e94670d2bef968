import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import REPOSITORY, GateError, Netlist, drivers, scan_flops, trace_chain, write_models

CHAINS = 8
RING_CHAIN = 7                 # ring_clk flops; chains 0 to 6 hold the clk flops
TESTBENCH = REPOSITORY / "tb" / "gate" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
STEPS_MAX = 1 << 16            # the testbench's stimulus depth
WALK = 64                      # steps of each walking bit
ALONE = 32                     # steps with one clock stopped


def verdict(passed, text):
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def prbs(chain, count):
    """PRBS23 (x^23 + x^18 + 1), one bit a step, from a seed of its own for each chain."""
    state = (0x2F1B3D * (chain + 1) ** 3 + 0x51ED27) & 0x7FFFFF or 1
    bits = []
    for _ in range(count + 64):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits[64:]


def schedule(longest):
    """Clock pulses and scan_in bits of every step, as (ring pulse, clk pulse, bits of chains 0 to 7)."""
    walk = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
    phases = [(1, 1, longest + 64, None), (1, 1, len(walk), walk), (0, 1, ALONE, None), (1, 0, ALONE, None),
              (1, 1, longest + 16, None)]
    total = sum(count for _, _, count, _ in phases)
    streams = [prbs(chain, total) for chain in range(CHAINS)]
    steps = []
    for ring, core, count, pattern in phases:
        for index in range(count):
            step = len(steps)
            bits = [pattern[index] if pattern else streams[chain][step] for chain in range(CHAINS)]
            steps.append((ring, core, bits))
    return steps


def run(command, log, cwd=None):
    try:
        with open(log, "w") as stream:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    except OSError as error:
        verdict(False, f"cannot run {command[0]}: {error}")


def build(simulator, files, work, jobs):
    sources = [str(path) for path in files] + [str(TESTBENCH)]
    if simulator == "verilator":
        objects = work / "verilator"
        command = ["verilator", "--binary", "--timing", "--top-module", TOP, "-Mdir", str(objects),
                   "-j", str(jobs), "--build-jobs", str(jobs), "-O1",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD"] + sources
        binary = [str(objects / f"V{TOP}"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        command = ["iverilog", "-g2012", "-s", TOP, "-o", str(work / f"{TOP}.vvp")] + sources
        binary = ["vvp", "-n", str(work / f"{TOP}.vvp")]
    log = work / "build.log"
    if run(command, log) != 0:
        tail = log.read_text().splitlines()[-5:]
        verdict(False, f"{simulator} build failed, see {log}: " + " | ".join(tail))
    return binary


def compare(inputs, outputs, length, polarity):
    """Mismatches and unknowns at scan_out after the first length steps."""
    wrong, unknown, first = 0, 0, None
    for step in range(length, len(outputs)):
        seen = outputs[step]
        if seen not in "01":
            unknown += 1
        elif int(seen) != inputs[step - length] ^ polarity:
            wrong += 1
        else:
            continue
        if first is None:
            first = step
    return wrong, unknown, first


def measured(inputs, outputs):
    """The latency and polarity at which scan_out repeats scan_in, if any."""
    known = [int(bit) if bit in "01" else None for bit in outputs]
    for length in range(len(outputs) - 256):
        for polarity in (0, 1):
            if all(known[step] == inputs[step - length] ^ polarity for step in range(length, len(outputs))):
                return length, polarity
    return None


def check(chains, steps, lines):
    problems = []
    for chain, (length, polarity) in enumerate(chains):
        clock = 0 if chain == RING_CHAIN else 1
        taken = [index for index, step in enumerate(steps) if step[clock]]
        inputs = [steps[index][2][chain] for index in taken]
        outputs = [lines[index][CHAINS - 1 - chain] for index in taken]
        name = "ring_clk" if chain == RING_CHAIN else "clk"
        if length is not None:
            wrong, unknown, first = compare(inputs, outputs, length, polarity)
            if not wrong and not unknown:
                print(f"chain {chain}: {len(inputs) - length} bits out of scan_out[{chain}] match scan_in[{chain}] "
                      f"{length} {name} cycles earlier{', inverted' if polarity else ''}")
                continue
            message = f"chain {chain}: {wrong} wrong and {unknown} unknown bits of {len(inputs) - length}, " \
                      f"first at {name} cycle {first}"
        else:
            message = f"chain {chain}: no expected length"
        found = measured(inputs, outputs)
        if found:
            message += f"; scan_out[{chain}] repeats scan_in[{chain}] after {found[0]} cycles" \
                       f"{', inverted' if found[1] else ''}, the netlist has {length}"
        else:
            levels = sorted(set(outputs[-256:]))
            message += f"; scan_out[{chain}] follows scan_in[{chain}] at no latency (last 256 cycles show {levels})"
        print(message)
        problems.append(message)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/teesta_sdu/gate/scan_shift")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # CHAINS FROM THE NETLIST
    try:
        netlist = Netlist(args.netlist)
        files, library = write_models(netlist, work)
    except (GateError, OSError) as error:
        verdict(False, str(error))
    driven_by = drivers(netlist, library)
    chains = []
    problems = []
    for chain in range(CHAINS):
        flops, polarity, broken = trace_chain(netlist, library, driven_by, chain)
        if broken:
            problems.append(f"chain {chain} is broken in the netlist: {broken}")
            print(f"chain {chain}: broken in the netlist, {broken}")
            chains.append((None, None))
        else:
            print(f"chain {chain}: {len(flops)} flops, {'inverting' if polarity else 'non-inverting'}, "
                  f"{flops[0]} to {flops[-1]}")
            chains.append((len(flops), polarity))
    on_chains = sum(length for length, _ in chains if length)
    total = len(scan_flops(netlist, library))
    print(f"scan flops {total}, on traced chains {on_chains}")
    if all(length for length, _ in chains) and on_chains != total:
        problems.append(f"{total - on_chains} scan flops are on no chain")

    # STIMULUS
    longest = max((length for length, _ in chains if length), default=total)
    steps = schedule(longest)
    if len(steps) > STEPS_MAX:
        verdict(False, f"{len(steps)} steps exceed the testbench's {STEPS_MAX}")
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(f"{ring}{core}{''.join(str(bit) for bit in reversed(bits))}\n"
                                for ring, core, bits in steps))
    print(f"netlist read and chains traced in {time.time() - started:.0f} s")

    # SIMULATION
    # The resets are synchronous behind their synchronizers, so they cannot
    # reach a flop in shift. The run is made with both held high and both
    # held low to show it.
    started = time.time()
    binary = build(args.simulator, files + [Path(args.netlist).resolve()], work, args.jobs)
    print(f"{args.simulator} build {time.time() - started:.0f} s")
    for level, name in ((1, "released"), (0, "asserted")):
        started = time.time()
        trace = work / f"trace_resets_{name}.txt"
        trace.unlink(missing_ok=True)
        status = run(binary + [f"+stimulus={stimulus}", f"+trace={trace}", f"+steps={len(steps)}", f"+resets={level}"],
                     work / f"run_resets_{name}.log", work)
        print(f"{args.simulator} run of {len(steps)} steps, resets {name}, {time.time() - started:.0f} s")
        lines = trace.read_text().split() if trace.exists() else []
        if status != 0 or len(lines) != len(steps):
            verdict(False, f"simulation with resets {name} ended with status {status} after "
                           f"{len(lines)} of {len(steps)} steps, see {work / f'run_resets_{name}.log'}")
        problems += [f"resets {name}, {problem}" for problem in check(chains, steps, lines)]

    if problems:
        verdict(False, f"{len(problems)} problem(s), first: {problems[0]}")
    verdict(True, f"{CHAINS} chains, {on_chains} flops, {len(steps)} steps with resets released and asserted, "
                  f"every bit out as shifted in")


if __name__ == "__main__":
    main()
