import re
import sys
from collections import defaultdict

# Yosys names each kept module after its instance (base$top.u_back.u_cost),
# so the hierarchical stat gives the cells of every unit.
local = {}
children = defaultdict(dict)
module = category = None
for line in open(sys.argv[1]):
    header = re.match(r"^=== (.+) ===$", line.strip())
    if header:
        module = header.group(1)
        category = None
        if module == "design hierarchy":
            break
        local.setdefault(module, 0)
        continue
    if module is None:
        continue
    entry = re.match(r"^\s+(\d+)(\s+[-\d.E+]+)?(\s+)(\S.*)$", line.rstrip())
    if not entry:
        continue
    count, gap, name = int(entry.group(1)), entry.group(3), entry.group(4)
    if len(gap) == 1:
        category = name
        if name == "cells":
            local[module] = count
    elif category == "submodules":
        children[module][name] = count

if not local:
    sys.exit("cells_by_module: no module statistics found")


def total(name):
    return local.get(name, 0) + sum(count * total(child) for child, count in children[name].items())


def path_of(name):
    base, _, path = name.partition("$")
    return base, path.split(".", 1)[1] if "." in path else ""


top = next(name for name in local if not any(name in kids for kids in children.values()))
print(f"{'unit':44} {'module':22} {'cells':>8}")
print(f"{'(top)':44} {top:22} {total(top):>8}")
for name in sorted(local, key=lambda n: path_of(n)[1]):
    base, path = path_of(name)
    if path and path.count(".") <= 1 and "[" not in path:
        print(f"{path:44} {base:22} {total(name):>8}")

by_base = defaultdict(lambda: [0, 0])
for name, cells in local.items():
    base = path_of(name)[0]
    by_base[base][0] += 1
    by_base[base][1] += cells
print()
print(f"{'module':22} {'copies':>6} {'own cells':>10}")
for base, (copies, cells) in sorted(by_base.items(), key=lambda item: -item[1][1]):
    print(f"{base:22} {copies:>6} {cells:>10}")
