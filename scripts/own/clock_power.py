#!/usr/bin/env python3
"""Clock network power of one sign-off run, attributed to the parts of the tree.

usage: clock_power.py LEVEL RUN_DIR NETS_TSV SUPPLY_V INSTANCES_TSV
"""
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.001
SWITCHING_TOLERANCE = 0.01
NET_SWITCHING_TOLERANCE = 0.02
IDLE_PER_CYCLE = 0.01
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KINDS = [
    ("clkbuf_", "clkbuf_* tree buffers"),
    ("delaybuf_", "delaybuf_* delay buffers"),
    ("clkload", "clkload* dummy loads"),
    ("axi_clk_delay_", "axi_clk_delay_* balance chain"),
    ("wire", "wire* repair buffers"),
]


class Failure(Exception):
    pass


def unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


# Sign-off tables
def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header")
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{count}: unparsed line")
            internal, switching, leakage, total = (number(f, f"{path}:{count}") for f in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Failure(f"{path}:{count}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_groups(path):
    clock, sequential, periods = [], set(), {}
    finished = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("GROUP clock "):
                clock.append(line[12:])
            elif line.startswith("GROUP sequential "):
                sequential.add(line[17:])
            elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
                periods[match[1]] = number(match[2], f"{path}:{count}")
            elif line == "SCRIPT FINISHED":
                finished = True
            else:
                raise Failure(f"{path}:{count}: unparsed line")
    if not finished or not clock or not periods:
        raise Failure(f"{path}: incomplete (no clock group, clock or end line)")
    if len(set(clock)) != len(clock):
        raise Failure(f"{path}: an instance is listed twice in the clock group")
    return clock, sequential, periods


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    loader = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = pattern.fullmatch(line)
            if match and not loader:
                activity[unquote(match[1])] = (number(match[2], f"{path}:{count}"),
                                               number(match[3], f"{path}:{count}"))
            elif line.startswith("foreach {objects setter}"):
                loader = True
            elif not loader or line.startswith("set "):
                raise Failure(f"{path}:{count}: unparsed line")
    # The loader that applies the table closes the file and holds no data.
    if not loader:
        raise Failure(f"{path}: no loader after the activity table")
    return activity


def read_nets(path):
    nets = []
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or (len(fields) - 4) % 4:
                raise Failure(f"{path}:{count}: unparsed line")
            loads = []
            for index in range(4, len(fields), 4):
                instance, cell, pin, cap = fields[index:index + 4]
                loads.append((instance, cell, pin, number(cap, f"{path}:{count}")))
            nets.append({"net": fields[0], "driver": fields[1], "cell": fields[2],
                         "wire": number(fields[3], f"{path}:{count}"), "loads": loads})
    return nets


# Names
def unit_of(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level" if level == "top" else "tile top level"
    # The top holds nearly everything in u_spine, so its units are one level down.
    if level == "top" and parts[0] == "u_spine" and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def kind_of(name, cell=""):
    if is_gate(cell):
        return "clock gates"
    for prefix, label in KINDS:
        if name.startswith(prefix):
            return label
    if re.match(r"u_tile\d+_clock_buffer", name):
        return "u_tile*_clock_buffer tile pin buffers"
    return "other cells"


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def is_gate(cell):
    return cell.startswith("ICG")


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("tile", "top"):
        print(__doc__.strip().splitlines()[-1])
        return 2
    level, run, nets_path, supply, instances = sys.argv[1:]
    try:
        return report(level, Path(run), nets_path, float(supply), instances)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


def report(level, run, nets_path, supply, instances_path):
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    for figure in ("clock_power_mw", "sequential_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Failure(f"{run / 'report.json'} gives no {figure}")
    signoff_mw = figures["clock_power_mw"]
    power = read_instances(instances_path)
    clock_group, sequential, periods = read_groups(run / "power/clocks.log")
    activity = read_activity(run / "activity/activity.tcl")
    nets = read_nets(nets_path)
    clock_set = set(clock_group)

    # Net rows against the clock group
    driven = collections.defaultdict(list)
    port_nets = []
    for row in nets:
        if row["cell"] == "port":
            if row["driver"] not in periods:
                raise Failure(f"port {row['driver']} is no clock source in clocks.log")
            port_nets.append(row)
        elif row["driver"] not in clock_set:
            raise Failure(f"net {row['net']} has a driver outside the clock group: {row['driver']}")
        driven[row["driver"]].append(row)
    for name in clock_group:
        if name not in power:
            raise Failure(f"clock group instance {name} has no row in instances.tsv")
        if name not in driven:
            raise Failure(f"clock group instance {name} has no net row")
        if power[name][0] != driven[name][0]["cell"]:
            raise Failure(f"{name} is {power[name][0]} in instances.tsv but {driven[name][0]['cell']} in the database")
    if sorted(row["driver"] for row in port_nets) != sorted(periods):
        raise Failure("not every clock port has a net row")

    # Tree from the ports
    parent = {}
    for row in nets:
        for instance, cell, pin, cap in row["loads"]:
            if instance in clock_set:
                if instance in parent:
                    raise Failure(f"{instance} is loaded on two clock nets")
                parent[instance] = row["driver"]
    root, gate, depth = {}, {}, {}
    for row in port_nets:
        root[row["driver"]], gate[row["driver"]], depth[row["driver"]] = row["driver"], None, -1
    pending = [row["driver"] for row in port_nets]
    while pending:
        node = pending.pop()
        for row in driven.get(node, []):
            for instance, cell, pin, cap in row["loads"]:
                if instance in clock_set and instance not in root:
                    root[instance] = root[node]
                    gate[instance] = instance if is_gate(power[instance][0]) else gate[node]
                    depth[instance] = depth[node] + 1
                    pending.append(instance)
    for name in clock_group:
        if name not in root:
            raise Failure(f"clock group instance {name} is not reached from a clock port")

    def component(name):
        cell = power[name][0]
        if is_gate(cell):
            unit = unit_of(name, level)
            return ("table gates",) if unit == "u_tables" else ("other gates", unit)
        if gate[name] is not None:
            unit = unit_of(gate[name], level)
            if unit == "u_tables":
                return ("trees under table gates", kind_of(name))
            return ("trees under other gates", unit, kind_of(name))
        return ("free-running", root[name], kind_of(name))

    def domain(driver):
        return "free-running" if gate.get(driver) is None else "under gates"

    # Attribution
    totals = collections.Counter()
    counts = collections.Counter()
    own = collections.Counter()
    detail = collections.Counter()
    detail_counts = collections.Counter()
    by_cell = collections.Counter()
    cell_counts = collections.Counter()
    by_kind = collections.Counter()
    kind_counts = collections.Counter()
    per_gate = collections.defaultdict(collections.Counter)
    register_pin = {}
    recomputed = signed = 0.0
    worst = (0.0, "")
    for name in clock_group:
        cell, internal, switching, leakage, total = power[name]
        key = component(name)
        totals[key] += internal + leakage
        own[key] += internal + leakage
        counts[key] += 1
        by_cell[cell] += internal + leakage
        cell_counts[cell] += 1
        by_kind[kind_of(name, cell)] += internal + leakage
        kind_counts[kind_of(name, cell)] += 1
        free_key = (root[name], kind_of(name), cell, depth[name]) if key[0] == "free-running" else None
        if free_key:
            detail[free_key] += internal + leakage
            detail_counts[free_key] += 1
        if gate[name]:
            per_gate[gate[name]]["gate" if name == gate[name] else "tree"] += internal + leakage

        rows = driven[name]
        capacitance = sum(row["wire"] + sum(load[3] for load in row["loads"]) for row in rows)
        if capacitance <= 0.0:
            if switching > 0.0:
                raise Failure(f"{name} switches {switching:.3e} W into no capacitance")
            continue
        densities = [activity[f"{name}.{pin}"][0] for pin in ("Y", "GCLK") if f"{name}.{pin}" in activity]
        if len(densities) != 1:
            raise Failure(f"no activity for the output of {name}")
        estimate = 0.5 * capacitance * 1e-15 * supply * supply * densities[0]
        recomputed += estimate
        signed += switching
        if switching > 1e-9:
            worst = max(worst, (abs(estimate / switching - 1.0), rows[0]["net"]))
        for row in rows:
            share = switching * row["wire"] / capacitance
            totals[("clock wires", domain(name))] += share
            counts[("clock wires", domain(name))] += 1
            if gate[name]:
                per_gate[gate[name]]["wires"] += share
            for instance, load_cell, pin, cap in row["loads"]:
                share = switching * cap / capacitance
                if instance in clock_set:
                    load_key = component(instance)
                    by_cell[load_cell] += share
                    by_kind[kind_of(instance, load_cell)] += share
                    if load_key[0] == "free-running":
                        detail[(root[instance], kind_of(instance), load_cell, depth[instance])] += share
                    if gate[instance]:
                        per_gate[gate[instance]]["gate" if instance == gate[instance] else "tree"] += share
                elif not STANDARD_CELL.search(load_cell):
                    load_key = (f"{load_cell} clk pins",)
                    counts[load_key] += 1
                elif instance in sequential and pin == "CLK":
                    load_key = ("register clock pins", unit_of(instance, level), domain(name))
                    counts[load_key] += 1
                    register_pin[instance] = (share, name)
                    if gate[name]:
                        per_gate[gate[name]]["registers"] += share
                else:
                    raise Failure(f"load {instance}/{pin} ({load_cell}) on {row['net']} is no clock cell, "
                                  "register clock pin or macro")
                totals[load_key] += share

    # Sum against sign-off
    total_mw = sum(totals.values()) * 1e3
    lines = []
    lines.append(f"Clock network power, {run.name} ({level}), from {run}")
    lines.append(f"sign-off clock group: {len(clock_group)} instances, clock_power_mw {signoff_mw:.3f}")
    lines.append("")
    lines.append(f"{'component':<72} {'count':>6} {'cells mW':>9} {'total mW':>9} {'share':>6}")

    def order(key):
        names = ["free-running", "table gates", "trees under table gates", "other gates",
                 "trees under other gates"]
        rank = names.index(key[0]) if key[0] in names else (7 if key[0] == "clock wires" else 6)
        return (rank, key)

    for key in sorted(totals, key=order):
        label = ", ".join(key)
        cells_mw = own[key] * 1e3 if key in own else None
        lines.append(f"{label:<72} {counts[key]:>6} "
                     f"{'' if cells_mw is None else f'{cells_mw:9.3f}':>9} "
                     f"{totals[key] * 1e3:9.3f} {100 * totals[key] * 1e3 / signoff_mw:5.1f}%")
    lines.append(f"{'sum':<72} {len(clock_group):>6} {'':>9} {total_mw:9.3f} {100 * total_mw / signoff_mw:5.1f}%")
    lines.append("count is instances for cells, load pins for pins and driven nets for wires. 'cells mW' is")
    lines.append("the cells' internal and leakage power, 'total mW' adds the switching of their input pins.")
    lines.append("")

    # Free-running tree by kind, cell and level
    lines.append("Free-running tree by kind, cell and level (clock cells between the port and the cell)")
    lines.append(f"{'port':<8} {'kind':<38} {'cell':<26} {'level':>5} {'count':>6} {'total mW':>9}")
    for key in sorted(detail):
        lines.append(f"{key[0]:<8} {key[1]:<38} {key[2]:<26} {key[3]:>5} {detail_counts[key]:>6} "
                     f"{detail[key] * 1e3:9.3f}")
    lines.append("")

    # Kinds and cell types
    lines.append("Clock group by kind, gated or not (cells' own power and the switching of their input pins)")
    lines.append(f"{'kind':<40} {'count':>6} {'total mW':>9} {'share':>6}")
    for kind in sorted(by_kind, key=lambda k: -by_kind[k]):
        lines.append(f"{kind:<40} {kind_counts[kind]:>6} {by_kind[kind] * 1e3:9.3f} "
                     f"{100 * by_kind[kind] * 1e3 / signoff_mw:5.1f}%")
    lines.append("")
    lines.append("Clock group by cell (cells' own power and the switching of their input pins)")
    lines.append(f"{'cell':<28} {'count':>6} {'total mW':>9} {'share':>6}")
    for cell in sorted(by_cell, key=lambda c: -by_cell[c]):
        lines.append(f"{cell:<28} {cell_counts[cell]:>6} {by_cell[cell] * 1e3:9.3f} "
                     f"{100 * by_cell[cell] * 1e3 / signoff_mw:5.1f}%")
    lines.append("")

    # Gates with everything below them
    if per_gate:
        lines.append("Per clock gate, with the tree, wires and register clock pins below it (uW)")
        lines.append(f"{'gate group':<52} {'gates':>5} {'gate':>7} {'tree':>7} {'wires':>7} "
                     f"{'regs':>7} {'mean':>7} {'min':>7} {'max':>7} {'all mW':>8}")
        groups = collections.defaultdict(list)
        for name, parts in per_gate.items():
            groups[re.sub(r"\[\d+\]", "[*]", name)].append(parts)
        for group in sorted(groups):
            members = groups[group]
            sums = [sum(parts.values()) for parts in members]
            mean = {part: sum(parts[part] for parts in members) / len(members) * 1e6
                    for part in ("gate", "tree", "wires", "registers")}
            lines.append(f"{group:<52} {len(members):>5} {mean['gate']:7.2f} {mean['tree']:7.2f} "
                         f"{mean['wires']:7.2f} {mean['registers']:7.2f} "
                         f"{sum(sums) / len(sums) * 1e6:7.2f} {min(sums) * 1e6:7.2f} {max(sums) * 1e6:7.2f} "
                         f"{sum(sums) * 1e3:8.3f}")
        lines.append("")

    # Clock port nets
    lines.append("Clock port nets, driven by the port, so in no instance's power and not in the sum")
    for row in port_nets:
        capacitance = row["wire"] + sum(load[3] for load in row["loads"])
        density = activity.get(row["driver"], (0.0, 0.0))[0]
        estimate = 0.5 * capacitance * 1e-15 * supply * supply * density * 1e3
        lines.append(f"  {row['driver']:<8} net {row['net']}: wire {row['wire']:.3f} fF, "
                     f"{len(row['loads'])} loads {capacitance - row['wire']:.3f} fF, "
                     f"would switch {estimate:.4f} mW")
    lines.append("")

    # Flops on a free-running clock with an idle data input
    lines.append(f"Flops on a free-running clock whose D pin toggles less than {IDLE_PER_CYCLE} times a cycle "
                 "in the window")
    lines.append(f"{'unit':<26} {'flops':>6} {'idle':>6} {'clock pin mW':>13} {'internal mW':>12}  "
                 "idle register groups (flops)")
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, collections.Counter()])
    for instance, (share, driver) in sorted(register_pin.items()):
        if gate[driver] is not None:
            continue
        if f"{instance}.D" not in activity:
            raise Failure(f"no activity for {instance}.D")
        per_cycle = activity[f"{instance}.D"][0] * periods[root[driver]]
        entry = by_unit[unit_of(instance, level)]
        entry[0] += 1
        if per_cycle < IDLE_PER_CYCLE:
            entry[1] += 1
            entry[2] += share
            entry[3] += power[instance][1]
            entry[4][register_group(instance)] += 1
    for unit in sorted(by_unit):
        flops, idle, share, internal, groups = by_unit[unit]
        names = ", ".join(f"{group} ({count})" for group, count in sorted(groups.items()))
        lines.append(f"{unit:<26} {flops:>6} {idle:>6} {share * 1e3:13.3f} {internal * 1e3:12.3f}  {names}")
    sums = [sum(entry[index] for entry in by_unit.values()) for index in range(4)]
    lines.append(f"{'all':<26} {sums[0]:>6} {sums[1]:>6} {sums[2] * 1e3:13.3f} {sums[3] * 1e3:12.3f}")
    lines.append("")

    # Context outside the clock group
    lines.append("Sequential group, internal power by unit (context, not in the clock sum)")
    seq_units = collections.defaultdict(lambda: [0, 0.0])
    for instance in sequential:
        if instance not in power:
            raise Failure(f"sequential instance {instance} has no row in instances.tsv")
        seq_units[unit_of(instance, level)][0] += 1
        seq_units[unit_of(instance, level)][1] += power[instance][1]
    for unit in sorted(seq_units):
        lines.append(f"  {unit:<26} {seq_units[unit][0]:>6} instances {seq_units[unit][1] * 1e3:8.3f} mW")
    lines.append(f"  {'all':<26} {len(sequential):>6} instances "
                 f"{sum(v[1] for v in seq_units.values()) * 1e3:8.3f} mW "
                 f"(sequential_power_mw {figures['sequential_power_mw']:.3f}, all parts)")
    lines.append("")

    lines.append(f"switching of the clock nets from these capacitances at {supply} V and the run's activity: "
                 f"{recomputed * 1e3:.4f} mW, sign-off {signed * 1e3:.4f} mW, worst net {worst[0]:.2%} ({worst[1]})")
    failures = []
    if abs(recomputed / signed - 1.0) > SWITCHING_TOLERANCE or worst[0] > NET_SWITCHING_TOLERANCE:
        failures.append("the capacitances do not reproduce sign-off's switching power")
    deviation = abs(total_mw / signoff_mw - 1.0)
    lines.append(f"components sum to {total_mw:.4f} mW, clock_power_mw is {signoff_mw:.4f} mW ({deviation:.4%})")
    if deviation > TOLERANCE:
        failures.append(f"components sum to {total_mw:.4f} mW, not sign-off's {signoff_mw:.4f} mW")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
