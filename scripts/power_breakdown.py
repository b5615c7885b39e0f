#!/usr/bin/env python3
"""Where a level's power goes, from sign-off's power run: power_breakdown.py SIGNOFF_LEVEL_DIR [--csv OUT.csv]"""

import collections
import re
import sys


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} from a flat structural netlist."""
    text = open(path).read()
    instances = {}
    name_pattern = r"(\\\S+\s|[A-Za-z_][\w$\[\].]*)"
    pattern = re.compile(r"^\s*(\w+_ASAP7_\w+)\s+" + name_pattern + r"\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, pins)
    if not instances:
        raise SystemExit(f"{path}: no instances parsed")
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"{path}: unparsed line {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_net_caps(path):
    caps = {}
    names = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            if line.startswith("*"):
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    break
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip().replace("\\", "")
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                caps[names.get(key, key.replace("\\", ""))] = float(cap)
    return caps


def unit_of(name):
    if name.startswith("u_") or name.startswith("g_"):
        head = name.split(".")[0]
        return re.sub(r"\[\d+\]", "", head)
    return "lane control and pipeline"


def group_of(cell):
    if cell.startswith("ICGx"):
        return "clock gate"
    if cell.startswith("SDFH") or cell.startswith("DFF") or cell.startswith("DHL"):
        return "register"
    return "logic"


def main():
    if len(sys.argv) not in (2, 4):
        raise SystemExit(__doc__)
    level = sys.argv[1].rstrip("/")
    csv_path = sys.argv[3] if len(sys.argv) > 3 and sys.argv[2] == "--csv" else None
    instances = read_netlist(f"{level}/layout/final.v")
    power = read_power(f"{level}/power/instances.tsv")
    activity = read_activity(f"{level}/activity/activity.tcl")
    caps = read_net_caps(f"{level}/parasitics/TT.spef")

    missing = [name for name in instances if name not in power]
    if len(missing) > len(instances) // 100:
        raise SystemExit(f"{len(missing)} netlist instances have no power row, e.g. {missing[:3]}")

    clock_rate = activity["clk"][0] / 2.0

    # Loads of each net
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock network from the port: buffers and gates, and the gate or root behind each
    domain = {}
    level_of = {}
    registers_of = collections.defaultdict(list)
    tree = []
    frontier = [("clk", "ungated", 0)]
    while frontier:
        net, owner, depth = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith("ICGx") and pin == "CLK":
                domain[name] = owner
                level_of[name] = depth
                frontier.append((pins["GCLK"], name, 0))
            elif cell.startswith(("BUF", "CKINV", "INV")) and pin == "A":
                domain[name] = owner
                level_of[name] = depth + 1
                tree.append(name)
                # the tree builder's dummy loads have no output
                if "Y" in pins:
                    frontier.append((pins["Y"], owner, depth + 1))
            elif pin == "CLK":
                registers_of[owner].append(name)
                domain[name] = owner

    gates = sorted(name for name in instances if instances[name][0].startswith("ICGx"))
    unreached = [name for name in gates if name not in domain]
    if unreached:
        raise SystemExit(f"gates not reached from clk: {unreached[:5]}")

    # Combinational cells: unit of the registers their output cone reaches first
    reg_units = {name: unit_of(name) for owner in registers_of for name in registers_of[owner]}
    cone_unit = {}
    for name, (cell, pins) in instances.items():
        if name in reg_units or name in domain:
            continue
        seen = set()
        votes = collections.Counter()
        stack = [name]
        while stack and len(seen) < 400:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in instances[current][1].items():
                if pin not in ("Y", "CON", "SN"):
                    continue
                for load, _ in loads.get(net, []):
                    if load in reg_units:
                        votes[reg_units[load]] += 1
                    elif load not in domain:
                        stack.append(load)
        cone_unit[name] = votes.most_common(1)[0][0] if votes else "unloaded"

    def unit_for(name):
        if name in reg_units:
            return reg_units[name]
        if name in domain:
            owner = domain[name]
            return unit_of(owner) if owner != "ungated" else "clock root"
        return cone_unit.get(name, "unloaded")

    # Power by unit and group
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in domain and name not in reg_units:
            group = "clock gate" if cell.startswith("ICGx") else "clock buffer"
        else:
            group = group_of(cell)
        unit = unit_for(name)
        table[unit][group] += total * 1e3
        counts[unit][group] += 1
        table["all"][group] += total * 1e3
        counts["all"][group] += 1

    groups = ["clock buffer", "clock gate", "register", "logic"]
    print("Power by unit (mW at TT, sign-off's instance table)\n")
    print("unit,registers,clock buffers mW,clock gates mW,registers mW,logic mW,total mW")
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[unit]
        print(f"{unit},{counts[unit]['register']},"
              + ",".join(f"{row[g]:.3f}" for g in groups) + f",{sum(row.values()):.3f}")

    # Clock gates
    print("\nClock gates: registers behind each, enable duty, subtree power\n")
    print("gate,level,registers,duty,buffers,buffer mW,register mW")
    gate_rows = []
    for owner in ["ungated"] + gates:
        regs = registers_of.get(owner, [])
        if owner == "ungated":
            duty = 1.0
        else:
            gclk = activity.get(f"{owner}.GCLK", (None,))[0]
            if gclk is None:
                raise SystemExit(f"no activity on {owner}.GCLK")
            duty = gclk / activity["clk"][0]
        buffers = [name for name in tree if domain[name] == owner]
        buffer_mw = sum(power[name][4] for name in buffers) * 1e3
        register_mw = sum(power[name][4] for name in regs) * 1e3
        gate_rows.append((owner, len(regs), duty, len(buffers), buffer_mw, register_mw))
        parent = domain.get(owner, "-")
        print(f"{owner},{parent},{len(regs)},{duty:.3f},{len(buffers)},{buffer_mw:.3f},{register_mw:.3f}")

    # Ungated registers: share of edges that load the held value
    print("\nRegisters on the ungated clock, by unit\n")
    print("unit,registers,edges that change the value %,register mW")
    by_unit = collections.defaultdict(list)
    for name in registers_of["ungated"]:
        cell, pins = instances[name]
        out = "QN" if "QN" in pins else "Q"
        toggles = activity.get(f"{name}.{out}")
        if toggles is None:
            raise SystemExit(f"no activity on {name}.{out}")
        by_unit[unit_of(name) if unit_of(name) != "lane control and pipeline" else name.split("[")[0].split("$")[0]].append(
            (toggles[0] / clock_rate, power[name][4]))
    for unit in sorted(by_unit, key=lambda u: -len(by_unit[u])):
        rows = by_unit[unit]
        change = 100.0 * sum(r[0] for r in rows) / len(rows)
        print(f"{unit},{len(rows)},{change:.1f},{sum(r[1] for r in rows) * 1e3:.3f}")

    # Clock tree by level from the port, and the cells by kind in each domain
    print("\nUngated clock tree by level from the port\n")
    print("level,cells,cells by master,registers and gates driven,net cap pF,mW")
    by_level = collections.defaultdict(list)
    for name in tree:
        if domain[name] == "ungated":
            by_level[level_of[name]].append(name)
    for depth in sorted(by_level):
        names = by_level[depth]
        masters = collections.Counter(instances[n][0].split("_ASAP7")[0] for n in names)
        outputs = [instances[n][1]["Y"] for n in names if "Y" in instances[n][1]]
        sinks = sum(1 for net in outputs for load, pin in loads.get(net, []) if pin in ("CLK",))
        cap = sum(caps.get(net, 0.0) for net in outputs)
        mw = sum(power[n][4] for n in names) * 1e3
        print(f"{depth},{len(names)},{' '.join(f'{k}:{v}' for k, v in masters.most_common())},"
              f"{sinks},{cap:.3f},{mw:.3f}")

    print("\nClock cells by kind (name given by the tree builder or the flow)\n")
    print("kind,domain,cells,mW")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name in tree:
        kind = re.sub(r"_?\d.*", "", name)
        where = "ungated" if domain[name] == "ungated" else "gated"
        kinds[(kind, where)][0] += 1
        kinds[(kind, where)][1] += power[name][4] * 1e3
    for (kind, where), (count, mw) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind},{where},{count},{mw:.3f}")

    if csv_path:
        with open(csv_path, "w") as out:
            out.write("instance,cell,unit,domain,total_w\n")
            for name, row in power.items():
                out.write(f"{name},{row[0]},{unit_for(name)},{domain.get(name, '')},{row[4]}\n")


if __name__ == "__main__":
    main()
