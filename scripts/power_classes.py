#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPAIR_PREFIXES = ("hold", "rebuffer", "input", "output", "split", "wire", "load_slew", "max_cap", "max_length")
UNITS_ORDER = ["multiplier", "accumulator", "fold", "walk state", "control", "pin registers",
               "clock network", "repair/hold buffers", "other"]
KINDS = ["internal", "switching", "leakage"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SAIF_PIN_RE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


def plain(name):
    return name.replace("\\", "")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_clock_cell(cell):
    return cell.startswith(("BUF", "INV", "ICG"))


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, with the statements of the module body only."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "assign", "endmodule")):
            continue
        match = INSTANCE_RE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net.strip()) for pin, net in PIN_RE.findall(body)}
        instances[plain(name)] = (cell, pins)
    return instances


def named_unit(name):
    """Unit from an instance name that synthesis kept, or None."""
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if lane:
        rest = lane.group(2)
        if rest.startswith(("u_mult.", "a_q", "b_q")):
            return "multiplier"
        if rest.startswith("u_fold."):
            return "fold"
        return "accumulator"
    if name.startswith("u_state."):
        return "walk state"
    if name.startswith("u_ctrl."):
        return "control"
    if re.match(r"(op_\w+_q|reset_n_q)\b", name):
        return "pin registers"
    return None


def lane_of(name):
    lane = re.match(r"g_lane\[(\d+)\]", name)
    return int(lane.group(1)) if lane else None


def classify(instances):
    """Category of every instance, and each lane's index where one is known."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    # Clock nets are those reached from the clk port through buffers, inverters and clock gates.
    clock_cells = set()
    pending = ["clk"]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for load in loads.get(net, []):
            cell, pins = instances[load]
            if not is_clock_cell(cell) or load in clock_cells:
                continue
            if cell.startswith("ICG") and pins.get("CLK") != net:
                continue
            clock_cells.add(load)
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    pending.append(out)

    # Logic without a kept name belongs to the unit that most of its loads belong to, so the cone of
    # a register is counted with the register.
    home = {}
    lanes = {}
    for name in instances:
        unit = named_unit(name)
        if unit:
            home[name] = unit
            lanes[name] = lane_of(name)

    def resolve(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in home:
                continue
            cell, pins = instances[name]
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            fanout = [load for net in outputs for load in loads.get(net, [])]
            if not expanded:
                if name in visiting:
                    home[name], lanes[name] = "other", None
                    continue
                visiting.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in fanout if load not in home)
                continue
            votes = collections.Counter()
            lane_votes = collections.Counter()
            for load in fanout:
                votes[home.get(load, "other")] += 1
                lane_votes[lanes.get(load)] += 1
            if not fanout and any(net.startswith("res_") for net in outputs):
                votes["control"] += 1
            home[name] = votes.most_common(1)[0][0] if votes else "other"
            lanes[name] = lane_votes.most_common(1)[0][0] if lane_votes else None

    for name in instances:
        resolve(name)

    category = {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells or cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")):
            category[name] = "clock network"
        elif name.startswith(REPAIR_PREFIXES) and cell.startswith(("BUF", "INV")):
            category[name] = "repair/hold buffers"
        else:
            category[name] = home[name]
    return category, lanes, drivers


def read_table(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


def read_saif(path):
    """Toggle counts of the scope's nets, the first instance below the bench, as {net: toggles}."""
    toggles = {}
    depth = 0
    in_net = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                depth += 1
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                else:
                    depth -= 1
            elif in_net and depth == 2:
                match = SAIF_PIN_RE.match(line)
                if match:
                    toggles[plain(match.group(1))] = int(match.group(5))
    return toggles


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[match.group(1)] if match else "other"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def markdown(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tile power by unit, kind and threshold flavour.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("LABEL", "TABLE", "FLOP_TABLE", "SAIF"))
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    category, lanes, _ = classify(instances)
    runs = []
    for label, table, flop_table, saif in args.run:
        rows = read_table(table)
        missing = [name for name in rows if name not in category and rows[name][4] > 0]
        if missing:
            sys.exit(f"{len(missing)} instances of {table} are not in the netlist, for example {missing[0]}")
        # Fill and tap cells that a netlist leaves out draw nothing.
        for name in rows:
            category.setdefault(name, "other")
        runs.append((label, rows, read_table(flop_table), read_saif(saif)))
    labels = [run[0] for run in runs]

    # TOTALS
    print("## Totals (mW)\n")
    body = []
    for label, rows, *_ in runs:
        sums = [sum(row[index] for row in rows.values()) for index in (1, 2, 3, 4)]
        body.append([label] + [milliwatts(value) for value in sums])
    print(markdown(["run"] + KINDS + ["total"], body))

    # BY UNIT
    print("\n## By unit (mW)\n")
    units = [unit for unit in UNITS_ORDER if any(category[name] == unit for name in category)]
    body = []
    for unit in units:
        body.append([unit] + [milliwatts(sum(row[4] for name, row in run[1].items() if category[name] == unit))
                              for run in runs])
    print(markdown(["unit"] + labels, body))

    if len(runs) <= 2:
        print("\n## By unit and kind (mW)\n")
        header = ["unit"] + [f"{label} {kind}" for label in labels for kind in KINDS]
        body = []
        for unit in units:
            row = [unit]
            for run in runs:
                for index in (1, 2, 3):
                    row.append(milliwatts(sum(values[index] for name, values in run[1].items()
                                              if category[name] == unit)))
            body.append(row)
        print(markdown(header, body))

        print("\n## By lane (mW)\n")
        body = []
        for lane in sorted({lane for lane in lanes.values() if lane is not None}):
            for unit in ("multiplier", "accumulator", "fold"):
                body.append([f"lane {lane} {unit}"] + [
                    milliwatts(sum(row[4] for name, row in run[1].items()
                                   if category[name] == unit and lanes.get(name) == lane)) for run in runs])
        print(markdown(["lane unit"] + labels, body))

    # BY KIND AND FLAVOUR
    print("\n## By kind (mW)\n")
    body = [[kind] + [milliwatts(sum(row[index] for row in run[1].values())) for run in runs]
            for index, kind in enumerate(KINDS, start=1)]
    print(markdown(["kind"] + labels, body))

    print("\n## By threshold flavour (mW)\n")
    body = []
    for name in ("LVT", "RVT", "SLVT"):
        body.append([name] + [milliwatts(sum(row[4] for row in run[1].values() if flavour(row[0]) == name))
                              for run in runs])
    print(markdown(["flavour"] + labels, body))

    # FLOP CLOCK PINS
    print("\n## Flops: clock-pin power against all flop power (mW)\n")
    print("The clock-pin part is each flop's internal power with its data, scan and output pins at zero activity.\n")
    header = ["unit"] + [f"{label} {part}" for label in labels for part in ("clock pin", "flop total")]
    body = []
    for unit in units + ["all"]:
        row = [unit]
        for _, rows, flops, *_ in runs:
            chosen = [name for name in flops if unit == "all" or category[name] == unit]
            if not chosen and unit != "all":
                row += ["", ""]
                continue
            row.append(milliwatts(sum(flops[name][1] for name in chosen)))
            row.append(milliwatts(sum(rows[name][4] for name in chosen)))
        if any(row[1:]):
            body.append(row)
    print(markdown(header, body))

    # FLOP ACTIVITY
    print("\n## Flops clocked every cycle, and how often they hold\n")
    print("A flop is clocked every cycle when its CLK pin toggles at the clock's rate. Held edges are rising")
    print("edges at which its output did not change.\n")
    header = ["unit", "flops"]
    for label in labels:
        header += [f"{label} every cycle", f"{label} never change", f"{label} held edges"]
    body = []
    for unit in units + ["all"]:
        flops = [name for name, (cell, _) in instances.items()
                 if is_flop(cell) and (unit == "all" or category[name] == unit)]
        if not flops:
            continue
        row = [unit, len(flops)]
        for _, _, _, toggles in runs:
            clock = toggles["clk"]
            every, never, held = 0, 0, []
            for name in flops:
                pins = instances[name][1]
                clocked = toggles.get(pins.get("CLK"), 0)
                if clocked < 0.99 * clock:
                    continue
                changes = toggles.get(pins.get("QN", pins.get("Q")), 0)
                every += 1
                never += changes == 0
                held.append(1 - changes / (clocked / 2))
            row.append(f"{every / len(flops):.1%}")
            row.append(f"{never / every:.1%}" if every else "")
            row.append(f"{sum(held) / len(held):.1%}" if held else "")
        body.append(row)
    print(markdown(header, body))

    # LARGEST INSTANCES
    for label, rows, *_ in runs[:2]:
        print(f"\n## Largest instances, {label} (uW)\n")
        top = sorted(rows.items(), key=lambda item: -item[1][4])[:12]
        print(markdown(["instance", "cell", "unit", "total"],
                       [[name, row[0], category[name], f"{row[4] * 1e6:.2f}"] for name, row in top]))


if __name__ == "__main__":
    main()
