import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, drivers, trace_chain, write_models

# Faults for the gate-level checks. Each one writes a damaged copy of a
# netlist: python damage_netlist.py NETLIST COPY KIND
source, copy, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
text = source.read_text()


def reconnect(instance, pin, net):
    global text
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        start = re.search(rf"\b{re.escape(instance)}\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has no single pin {pin}")
    text = text[:start] + statement + text[end:]
    print(f"{kind}: {instance} pin {pin} now ({net})")


def chain_flop(chain, fraction):
    netlist = Netlist(source)
    with tempfile.TemporaryDirectory() as scratch:
        _, library = write_models(netlist, scratch)
    flops, _, broken = trace_chain(netlist, library, drivers(netlist, library), chain)
    if broken:
        sys.exit(f"chain {chain} is already broken: {broken}")
    return flops[int(len(flops) * fraction)]


def synchronizer(path):
    netlist = Netlist(source)
    return next(name for name in netlist.instances if name.startswith(path + "/first_stage"))


if kind == "cut-chain":
    reconnect(chain_flop(3, 0.5), "SI", "")

elif kind == "scan-enable-off":
    reconnect(chain_flop(5, 0.3), "SE", "1'b0")

elif kind == "core-clock-on-ring-chain":
    reconnect(chain_flop(7, 0.5), "CLK", "clk")

elif kind == "core-reset-off":
    reconnect(synchronizer("u_core_rst"), "D", "1'b1")

elif kind == "ring-reset-off":
    reconnect(synchronizer("u_ring_rst"), "D", "1'b1")

else:
    sys.exit(f"unknown fault {kind}")

copy.write_text(text)
