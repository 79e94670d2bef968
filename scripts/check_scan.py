import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import fail, finish, load

CHAINS = 8
RING_CHAIN = 7                 # ring_clk flops; chains 0 to 6 hold the clk flops
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")

db, block = load(sys.argv[1])


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def passes(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def next_stops(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    stops, seen, todo = [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                stops.append(("flop", inst))
            elif passes(inst) and iterm.isInputSignal():
                todo.append(output_net(inst))
    return stops


def data_loads(inst):
    """Flops whose D a flop drives, directly or through one buffer or inverter."""
    found, nets = set(), [inst.findITerm("QN").getNet()]
    for net in nets:
        for iterm in net.getITerms() if net else []:
            load = iterm.getInst()
            if iterm.getMTerm().getName() == "D" and is_scan_flop(load):
                found.add(load.getName())
            elif passes(load) and iterm.isInputSignal() and len(nets) < 4:
                nets.append(output_net(load))
    return found


roots = {}


def clock_root(net):
    """The clock port behind a clock net, through the tree's buffers and the clock gates."""
    if net is None:
        return None
    name = net.getName()
    if name not in roots:
        roots[name] = None
        if net.getBTerms():
            roots[name] = net.getBTerms()[0].getName()
        else:
            driver = net.getFirstOutput()
            source = driver.getInst() if driver is not None else None
            upstream = source and (source.findITerm("CLK") or source.findITerm("A"))
            roots[name] = clock_root(upstream.getNet()) if upstream else None
    return roots[name]


on_chain = set()
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"chain {chain}: scan_in[{chain}] drives nothing")
        continue
    stops = next_stops(port.getNet())
    flops = []
    while True:
        flop_stops = [stop for kind, stop in stops if kind == "flop"]
        port_stops = [stop for kind, stop in stops if kind == "port"]
        if len(flop_stops) + len(port_stops) != 1:
            fail(f"chain {chain}: after {len(flops)} flops the chain splits or stops ({len(stops)} next stops)")
            break
        if port_stops:
            if port_stops[0] != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {port_stops[0]}")
            break
        flop = flop_stops[0]
        if flop.getName() in on_chain:
            fail(f"chain {chain}: {flop.getName()} is on a chain twice")
            break
        on_chain.add(flop.getName())
        flops.append(flop)
        qn = flop.findITerm("QN").getNet()
        stops = next_stops(qn) if qn else []
    if not flops:
        fail(f"chain {chain} holds no flop")
        continue
    wanted = "ring_clk" if chain == RING_CHAIN else "clk"
    strangers = [flop.getName() for flop in flops if clock_root(flop.findITerm("CLK").getNet()) != wanted]
    if strangers:
        fail(f"chain {chain}: {len(strangers)} flops not clocked by {wanted}, such as {strangers[0]}")
    if "first_stage" in flops[-1].getName():
        fail(f"chain {chain} ends on the synchronizer stage {flops[-1].getName()}")
    for flop, following in zip(flops, flops[1:]):
        if "first_stage" in flop.getName() and following.getName() not in data_loads(flop):
            fail(f"synchronizer stage {flop.getName()} feeds the scan input of {following.getName()}")
    print(f"chain {chain}: {len(flops)} flops on {wanted}, from {flops[0].getName()} to {flops[-1].getName()}")

# SCAN ENABLE
# Every scan flop's SE and every clock gate's test enable hang on scan_en,
# through the buffers that repair puts in.
enable_roots = {}


def source_port(net):
    if net is None:
        return None
    name = net.getName()
    if name not in enable_roots:
        enable_roots[name] = None
        if net.getBTerms():
            enable_roots[name] = net.getBTerms()[0].getName()
        else:
            driver = net.getFirstOutput()
            if driver is not None and driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
                enable_roots[name] = source_port(driver.getInst().findITerm("A").getNet())
    return enable_roots[name]


loose = [inst.getName() for inst in block.getInsts()
         if (is_scan_flop(inst) or inst.getMaster().getName().startswith("ICG"))
         and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
print(f"clock gates {gates}, scan and test enables off scan_en: {len(loose)}")
if loose:
    fail(f"{len(loose)} scan or test enables do not come from scan_en, such as {loose[0]}")

scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
if missing:
    fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not is_scan_flop(inst)
         and not inst.getMaster().getName().startswith("ICG")]
print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, other sequential cells {len(plain)}")
if plain:
    fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
finish("scan chains")
