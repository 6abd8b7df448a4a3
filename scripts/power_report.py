#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py : sign-off power by kind, unit and clock tree
# ----------------------------------------------------------------------------
# Run from the repository's root:
#   scripts/power_report.py INSTANCES_TSV [--clock-cells TSV] [--summary report.json | --no-summary]
#                           [--output FILE]
import argparse
import collections
import json
import math
import pathlib
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_COLUMNS = ["instance", "master", "clock", "level", "gated", "driver", "loads",
                 "registers", "srams", "register_sinks", "sram_sinks"]
PARTS = ["internal", "switching", "leakage"]

# The timer adds an instance's parts in single precision (1.2e-7 apart at
# most). The sign-off run sums the same doubles as this script, so its totals
# agree to about 1e-11, well below one idle cell's leakage.
ROW_TOLERANCE = 1e-6
TOTAL_TOLERANCE = 1e-9
ABSOLUTE_TOLERANCE_W = 1e-18

KINDS = ["clock buffers", "clock gates", "flops", "data buffers and inverters",
         "other logic", "SRAMs", "fill, tap and other"]
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

# Tree cells by the names that flow/cts.tcl and the tree builder give them,
# used only where no clock-cell table is given
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|trunk_|sram_clock_|delaybuf_)")

# A clk_core flop clocked in every cycle of the workload reads about 5 uW
# at the typical corner, so the bands are 1 uW wide up to there. Groups
# whose flops, gate and tree draw less than SMALL_GROUP_W share one line.
FLOP_BANDS_UW = [1.0, 2.0, 3.0, 4.0, 5.0]
SMALL_GROUP_W = 10e-6


class ReportError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================
def read_table(path, columns, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"{what} {path} does not exist")
    text = path.read_text()
    if text and not text.endswith("\n"):
        raise ReportError(f"{path}: the last line is cut off (no line end), so the table is incomplete")
    lines = text.splitlines()
    notes = []
    while lines and lines[0].startswith("#"):
        notes.append(lines.pop(0))
    if not lines:
        raise ReportError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise ReportError(f"{path}: column {', '.join(missing)} missing from the header ({' '.join(header)})")
    rows = []
    for number, line in enumerate(lines[1:], 2 + len(notes)):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}: {line[:80]!r}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise ReportError(f"{path} holds a header and no rows")
    return rows, notes


def number(path, line, column, text):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path} line {line}: {column} {text!r} is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{path} line {line}: {column} {text!r} is not a finite number")
    return value


def integer(path, line, column, text, low=0):
    if not re.fullmatch(r"\d+", text) or int(text) < low:
        raise ReportError(f"{path} line {line}: {column} {text!r} is not a whole number of at least {low}")
    return int(text)


def close(first, second, tolerance):
    return abs(first - second) <= max(ABSOLUTE_TOLERANCE_W, tolerance * max(abs(first), abs(second)))


Instance = collections.namedtuple("Instance", "name cell internal switching leakage total")


def read_instances(path):
    instances = {}
    rows, _ = read_table(path, POWER_COLUMNS, "power table")
    for line, row in rows:
        parts = [number(path, line, f"{part}_w", row[f"{part}_w"]) for part in PARTS]
        total = number(path, line, "total_w", row["total_w"])
        if not close(sum(parts), total, ROW_TOLERANCE):
            raise ReportError(f"{path} line {line}: internal + switching + leakage is {sum(parts):.6e} W, "
                              f"total_w is {total:.6e} W")
        name = row["instance"]
        if not name or not row["cell"]:
            raise ReportError(f"{path} line {line}: no instance or cell name")
        if name in instances:
            raise ReportError(f"{path} line {line}: instance {name} is listed twice")
        instances[name] = Instance(name, row["cell"], *parts, total)
    return instances


ClockCell = collections.namedtuple("ClockCell", "name master clock level gated driver loads registers srams")


def read_clock_cells(path):
    cells = {}
    rows, notes = read_table(path, CLOCK_COLUMNS, "clock-cell table")
    counts = [int(found[1]) for note in notes if (found := re.match(r"# instances (\d+) ", note))]
    if len(counts) != 1:
        raise ReportError(f"{path}: no line '# instances N in DATABASE' above the header")
    for line, row in rows:
        registers = [] if row["register_sinks"] == "-" else row["register_sinks"].split(",")
        srams = [] if row["sram_sinks"] == "-" else row["sram_sinks"].split(",")
        if len(registers) != integer(path, line, "registers", row["registers"]):
            raise ReportError(f"{path} line {line}: registers is {row['registers']}, but {len(registers)} are named")
        if len(srams) != integer(path, line, "srams", row["srams"]):
            raise ReportError(f"{path} line {line}: srams is {row['srams']}, but {len(srams)} are named")
        if row["gated"] not in ("0", "1"):
            raise ReportError(f"{path} line {line}: gated {row['gated']!r} is neither 0 nor 1")
        if row["instance"] in cells:
            raise ReportError(f"{path} line {line}: instance {row['instance']} is listed twice")
        cells[row["instance"]] = ClockCell(row["instance"], row["master"], row["clock"],
                                           integer(path, line, "level", row["level"], 1), row["gated"] == "1",
                                           row["driver"], integer(path, line, "loads", row["loads"]), registers, srams)
    for cell in cells.values():
        above = cells.get(cell.driver)
        if above is None and (cell.level != 1 or cell.driver != cell.clock):
            raise ReportError(f"{path}: {cell.name} at level {cell.level} is driven by {cell.driver}, which is not in the table")
        if above is not None and above.level != cell.level - 1:
            raise ReportError(f"{path}: {cell.name} is at level {cell.level}, its driver {above.name} at {above.level}")
    return cells, counts[0]


def read_summary(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"sign-off report {path} does not exist (give --summary, or --no-summary for a bare table)")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}") from None
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise ReportError(f"{path} gives no power_mw, so the power check did not pass in that run")
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    return figures, status


# ============================================================================
# Classes of cells
# ============================================================================
def kind_of(instance, clock_cells):
    cell = instance.cell
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell in GATE_CELLS:
        return "clock gates"
    if "dfrbp" in cell or "sdfbbp" in cell:
        return "flops"
    if re.match(r"sg13g2_(fill|decap|tap|antenna|tie)", cell):
        return "fill, tap and other"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        if clock_cells is None:
            return "clock buffers" if CLOCK_NAMES.match(instance.name) else "data buffers and inverters"
        return "clock buffers" if instance.name in clock_cells else "data buffers and inverters"
    if not cell.startswith("sg13g2_"):
        return "fill, tap and other"
    return "other logic"


def unit_of(name, units):
    first = name.split(".", 1)[0]
    if "." in name and first in units:
        return first
    if name.startswith("port_"):
        return "port_*"
    return re.match(r"[^0-9]*", name).group(0) + "*"


# ============================================================================
# Formatting
# ============================================================================
def title(text):
    return ["", "=" * 78, text, "=" * 78, ""]


def table(headers, rows, left=1):
    left = range(left) if isinstance(left, int) else left
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    def line(items):
        cells = [str(item).ljust(width) if index in left else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(items, widths))]
        return "  ".join(cells).rstrip()
    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows]


def mw(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def uw(watts):
    return f"{watts * 1e6 + 0.0:.2f}".replace("-0.00", "0.00")


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


# ============================================================================
# Sections
# ============================================================================
def kinds_section(instances, kind, total):
    by_kind = collections.defaultdict(list)
    for instance in instances.values():
        by_kind[kind[instance.name]].append(instance)
    rows = []
    for name in KINDS:
        members = by_kind[name]
        rows.append([name, len(members)] + [mw(sum(getattr(member, part) for member in members)) for part in PARTS]
                    + [mw(sum(member.total for member in members)), share(sum(member.total for member in members), total)])
    rows.append(["total", len(instances)] + [mw(sum(getattr(member, part) for member in instances.values())) for part in PARTS]
                + [mw(total), "100.0%"])
    return title("1 Power by kind") + table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows)


def units_section(instances, kind, units, total):
    groups = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for instance in instances.values():
        group = unit_of(instance.name, units)
        counts[group] += 1
        column = {"flops": "flops", "clock buffers": "clock", "clock gates": "clock", "SRAMs": "SRAMs"}.get(kind[instance.name], "logic")
        groups[group][column] += instance.total
        groups[group]["total"] += instance.total
    rows = []
    for group in sorted(groups, key=lambda group: -groups[group]["total"]):
        sums = groups[group]
        rows.append([group, counts[group], mw(sums["total"]), share(sums["total"], total), mw(sums["flops"]),
                     mw(sums["clock"]), mw(sums["SRAMs"]), mw(sums["logic"])])
    lines = title("2 Power by unit")
    lines += ["Units are the first level of the instance name. Cells at the top level are",
              "grouped by name prefix; those that synthesis named (_*) carry no hierarchy.", ""]
    return lines + table(["unit or group", "cells", "total mW", "share", "flops mW", "clock mW", "SRAM mW", "other mW"], rows)


def gate_above(cell, clock_cells):
    while cell is not None:
        if cell.master in GATE_CELLS:
            return cell.name
        cell = clock_cells.get(cell.driver)
    return None


def tree_section(instances, clock_cells):
    power = {name: instances[name].total for name in clock_cells}
    tree_total = sum(power.values())
    lines = title("3 Clock trees")

    rows = []
    for clock in dict.fromkeys(cell.clock for cell in clock_cells.values()):
        members = [cell for cell in clock_cells.values() if cell.clock == clock]
        rows.append([clock, len(members), sum(cell.master in GATE_CELLS for cell in members),
                     max(cell.level for cell in members), sum(len(cell.registers) for cell in members),
                     sum(len(cell.srams) for cell in members), mw(sum(power[cell.name] for cell in members)),
                     mw(sum(power[cell.name] for cell in members if not cell.gated))])
    lines += table(["clock", "cells", "gates", "levels", "registers", "SRAMs", "tree mW", "ungated mW"], rows)

    lines += ["", "By cell (ungated cells are above every clock gate and switch in every cycle):", ""]
    rows = []
    masters = collections.defaultdict(list)
    for cell in clock_cells.values():
        masters[cell.master].append(cell)
    for master in sorted(masters, key=lambda master: -sum(power[cell.name] for cell in masters[master])):
        members = masters[master]
        watts = sum(power[cell.name] for cell in members)
        rows.append([master, len(members), sum(not cell.gated for cell in members), mw(watts),
                     mw(sum(power[cell.name] for cell in members if not cell.gated)),
                     uw(watts / len(members)), share(watts, tree_total)])
    rows.append(["total", len(clock_cells), sum(not cell.gated for cell in clock_cells.values()), mw(tree_total),
                 mw(sum(power[cell.name] for cell in clock_cells.values() if not cell.gated)),
                 uw(tree_total / len(clock_cells)), "100.0%"])
    lines += table(["cell", "count", "ungated", "mW", "ungated mW", "mean uW", "share"], rows)

    lines += ["", "By level, counted in cells from the clock port (its first cell is level 1):", ""]
    rows = []
    levels = collections.defaultdict(list)
    for cell in clock_cells.values():
        levels[(cell.clock, cell.level)].append(cell)
    for clock, level in levels:
        members = levels[(clock, level)]
        watts = sum(power[cell.name] for cell in members)
        rows.append([clock, level, len(members), sum(cell.name.startswith("trunk_") for cell in members),
                     sum(cell.name.startswith("clkbuf_pad_") for cell in members),
                     sum(cell.master in GATE_CELLS for cell in members), sum(cell.gated for cell in members),
                     sum(len(cell.registers) for cell in members), mw(watts), share(watts, tree_total)])
    rows.sort(key=lambda row: (list(dict.fromkeys(cell.clock for cell in clock_cells.values())).index(row[0]), row[1]))
    lines += table(["clock", "level", "cells", "trunk", "pads", "gates", "gated", "registers", "mW", "share"], rows)

    lines += ["", "By role, from the cell's name:", ""]
    roles = collections.defaultdict(list)
    for cell in clock_cells.values():
        roles["clock gates" if cell.master in GATE_CELLS else unit_of(cell.name, ())].append(cell)
    rows = []
    for role in sorted(roles, key=lambda role: -sum(power[cell.name] for cell in roles[role])):
        members = roles[role]
        watts = sum(power[cell.name] for cell in members)
        rows.append([role, len(members), sum(not cell.gated for cell in members), mw(watts), share(watts, tree_total)])
    lines += table(["role", "cells", "ungated", "mW", "share"], rows)
    return lines


def pads_section(instances, clock_cells):
    pads = {name: cell for name, cell in clock_cells.items() if name.startswith("clkbuf_pad_")}
    lines = title("4 Balancing pads")
    if not pads:
        return lines + ["The trees hold no balancing pad (clkbuf_pad_*)."]

    # Depth of each pad from the head of its chain, and the chain's length
    depth = {}
    def depth_of(cell):
        if cell.name not in depth:
            above = pads.get(cell.driver)
            depth[cell.name] = 1 if above is None else depth_of(above) + 1
        return depth[cell.name]
    heads = collections.defaultdict(list)
    for cell in pads.values():
        head = cell
        while head.driver in pads:
            head = pads[head.driver]
        heads[head.name].append(cell)
    chains = collections.Counter()
    chain_watts = collections.Counter()
    for head, members in heads.items():
        length = max(depth_of(cell) for cell in members)
        chains[length] += 1
        chain_watts[length] += sum(instances[cell.name].total for cell in members)
    watts = sum(instances[name].total for name in pads)
    ungated = [cell for cell in pads.values() if not cell.gated]
    lines += [f"{len(pads)} pad cells in {len(heads)} chains draw {mw(watts)} mW, "
              f"{share(watts, sum(instances[name].total for name in clock_cells))} of the clock trees.",
              f"{len(ungated)} of them ({mw(sum(instances[cell.name].total for cell in ungated))} mW) lie above every clock gate, "
              "so they switch in every cycle.",
              f"They sit at levels {min(cell.level for cell in pads.values())} to {max(cell.level for cell in pads.values())}.", "",
              "Chains by length:", ""]
    rows = [[length, chains[length], length * chains[length], mw(chain_watts[length])] for length in sorted(chains)]
    lines += table(["cells in chain", "chains", "cells", "mW"], rows)
    masters = collections.Counter(cell.master for cell in pads.values())
    lines += ["", "Pad cells by size: " + ", ".join(f"{masters[master]} {master}" for master in sorted(masters)) + "."]
    return lines


def register_names(flops, unit):
    bases = collections.Counter(re.sub(r"\[\d+\]", "", flop.name[len(unit) + 1:] if flop.name.startswith(unit + ".") else flop.name)
                                for flop in flops)
    first = bases.most_common(1)[0][0]
    return first + (f" +{len(bases) - 1}" if len(bases) > 1 else "")


def registers_section(instances, kind, clock_cells, units):
    flops = [instance for instance in instances.values() if kind[instance.name] == "flops"]
    leaf_of = {register: cell for cell in clock_cells.values() for register in cell.registers}
    gate_of = {flop.name: gate_above(leaf_of[flop.name], clock_cells) for flop in flops}
    clocks = list(dict.fromkeys(cell.clock for cell in clock_cells.values()))
    lines = title("5 Registers by clock gate")

    bands = FLOP_BANDS_UW
    def band(watts):
        return sum(watts * 1e6 >= edge for edge in bands)
    labels = [f"< {bands[0]:g}"] + [f"{low:g}-{high:g}" for low, high in zip(bands, bands[1:])] + [f">= {bands[-1]:g}"]
    counts = collections.defaultdict(collections.Counter)
    for flop in flops:
        counts[(leaf_of[flop.name].clock, gate_of[flop.name] is not None)][band(flop.total)] += 1
    lines += ["Flops by power (uW), by clock and by whether a clock gate lies above them.",
              "A flop clocked in every cycle reads about 5 uW on clk_core (8.51 ns), and",
              "about half and a quarter of that on hclk and clk_dm:", ""]
    rows = []
    for clock in clocks:
        for label, gated in (("ungated", False), ("gated", True)):
            found = counts[(clock, gated)]
            rows.append([clock, label] + [found[index] for index in range(len(labels))] + [sum(found.values())])
    lines += table(["clock", "flops"] + labels + ["all"], rows, left=2)

    by_unit = collections.defaultdict(list)
    for flop in flops:
        by_unit[unit_of(flop.name, units)].append(flop)
    busy = bands[-2]
    lines += ["", "Flops by unit:", ""]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(flop.total for flop in by_unit[unit])):
        members = by_unit[unit]
        watts = sum(flop.total for flop in members)
        rows.append([unit, "/".join(dict.fromkeys(leaf_of[flop.name].clock for flop in members)), len(members),
                     len({gate_of[flop.name] for flop in members} - {None}),
                     sum(gate_of[flop.name] is None for flop in members), sum(flop.total * 1e6 >= busy for flop in members),
                     sum(flop.total * 1e6 < bands[0] for flop in members), uw(watts / len(members)), mw(watts)])
    lines += table(["unit", "clock", "flops", "gates", "ungated", f">= {busy:g} uW", f"< {bands[0]:g} uW", "mean uW", "flops mW"],
                   rows, left=2)

    # Clock power below each gate, the gate included
    below = collections.Counter()
    for cell in clock_cells.values():
        gate = gate_above(cell, clock_cells)
        if gate is not None:
            below[gate] += instances[cell.name].total

    groups = collections.defaultdict(list)
    for flop in flops:
        groups[(unit_of(flop.name, units), leaf_of[flop.name].clock, gate_of[flop.name])].append(flop)
    lines += ["", "Register groups, one for each clock gate and one for the ungated flops of",
              f"each unit, by mean flop power. Groups that draw less than {SMALL_GROUP_W * 1e6:g} uW with their",
              "gate and tree are summed in the last line:", ""]
    rows = []
    small = [0, 0, 0.0, 0.0]
    for (unit, clock, gate), members in sorted(groups.items(), key=lambda item: -sum(flop.total for flop in item[1]) / len(item[1])):
        watts = sum(flop.total for flop in members)
        if watts + below[gate] < SMALL_GROUP_W:
            small = [small[0] + 1, small[1] + len(members), small[2] + watts, small[3] + below[gate]]
            continue
        rows.append([unit, clock, gate or "(ungated)", register_names(members, unit),
                     len(members), uw(watts / len(members)), mw(watts), mw(below[gate]) if gate else "-"])
    if small[0]:
        rows.append([f"{small[0]} smaller groups", "", "", "", small[1], uw(small[2] / small[1]), mw(small[2]), mw(small[3])])
    lines += table(["unit", "clock", "clock gate", "registers", "flops", "mean uW", "flops mW", "gate and tree mW"], rows, left=4)
    return lines


def groups_section(figures, status, instances, kind):
    by_kind = collections.Counter()
    for instance in instances.values():
        by_kind[kind[instance.name]] += instance.total
    pairs = [("clock_power_mw", "clock buffers and gates", by_kind["clock buffers"] + by_kind["clock gates"]),
             ("sequential_power_mw", "flops", by_kind["flops"]),
             ("macro_power_mw", "SRAMs", by_kind["SRAMs"]),
             ("combinational_power_mw", "all other cells",
              sum(by_kind[name] for name in KINDS if name not in ("clock buffers", "clock gates", "flops", "SRAMs")))]
    rows = [[figure, f"{figures[figure]:.3f}" if figure in figures else "-", here, mw(watts)] for figure, here, watts in pairs]
    lines = title("6 Sign-off groups")
    lines += [f"The sign-off run's power check reads {status}. Its groups come from the",
              "timer (clock: cells whose outputs carry a clock), and can differ from the",
              "kinds above, which come from the cell names:", ""]
    return lines + table(["sign-off figure", "mW", "kinds of this report", "mW"], rows, left={0, 2})


# ============================================================================
# Main
# ============================================================================
def report(arguments):
    instances = read_instances(arguments.instances)
    total = sum(instance.total for instance in instances.values())

    figures, status = None, None
    summary_path = None
    if not arguments.no_summary:
        summary_path = arguments.summary or pathlib.Path(arguments.instances).parent.parent / "report.json"
        figures, status = read_summary(summary_path)
        for figure, watts in [("power_mw", total)] + [(f"{part}_power_mw", sum(getattr(instance, part) for instance in instances.values()))
                                                     for part in PARTS]:
            if figure in figures and not close(watts, figures[figure] / 1e3, TOTAL_TOLERANCE):
                raise ReportError(f"{figure}: the table sums to {watts * 1e3:.9g} mW, {summary_path} gives "
                                  f"{figures[figure]:.9g} mW ({watts * 1e3 - figures[figure]:+.3g} mW), "
                                  "so the table is incomplete or altered")

    clock_cells = None
    if arguments.clock_cells:
        clock_cells, database_count = read_clock_cells(arguments.clock_cells)
        if database_count != len(instances):
            raise ReportError(f"{arguments.instances} lists {len(instances)} instances, the database of "
                              f"{arguments.clock_cells} holds {database_count}: rows are lost or the tables "
                              "come from different databases")
        unknown = [name for name in clock_cells if name not in instances]
        if unknown:
            raise ReportError(f"{len(unknown)} cells of {arguments.clock_cells} are not in {arguments.instances} "
                              f"(first {unknown[0]}): the tables come from different databases")

    kind = {name: kind_of(instance, clock_cells) for name, instance in instances.items()}
    units = {name.split(".", 1)[0] for name in instances if kind[name] == "flops" and "." in name}
    if clock_cells is not None:
        sinks = {register for cell in clock_cells.values() for register in cell.registers}
        lost = [name for name in instances if kind[name] == "flops" and name not in sinks]
        if lost:
            raise ReportError(f"{len(lost)} flops of {arguments.instances} are on no clock tree of {arguments.clock_cells} "
                              f"(first {lost[0]}): the tables come from different databases")

    lines = ["Generated by scripts/power_report.py; do not edit", "",
             f"power table      {arguments.instances}",
             f"sign-off report  {summary_path if summary_path else 'none given, total not compared'}",
             f"clock cells      {arguments.clock_cells or 'none given, clock buffers taken by name'}",
             f"instances        {len(instances)}" + (", as many as the database holds" if clock_cells is not None
                                                    else ", not compared with the database"),
             f"total            {mw(total)} mW"]
    if figures is not None:
        lines.append(f"                 equal to the sign-off power_mw {figures['power_mw']:.3f} mW, as are its internal, "
                     "switching and leakage parts")
    lines += kinds_section(instances, kind, total)
    lines += units_section(instances, kind, units, total)
    if clock_cells is not None:
        lines += tree_section(instances, clock_cells)
        lines += pads_section(instances, clock_cells)
        lines += registers_section(instances, kind, clock_cells, units)
    else:
        lines += title("3 Clock trees") + ["Not reported: no clock-cell table was given (--clock-cells)."]
    if figures is not None:
        lines += groups_section(figures, status, instances, kind)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off workload by kind, unit and clock tree.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock-cells", help="table written by scripts/clock_cells.tcl from the same database")
    parser.add_argument("--summary", help="the sign-off run's report.json (default: beside the power folder)")
    parser.add_argument("--no-summary", action="store_true", help="compare no total, for a table without its run")
    parser.add_argument("--output", help="file for the report, written only when it is complete (default: standard output)")
    arguments = parser.parse_args()
    if arguments.summary and arguments.no_summary:
        parser.error("--summary and --no-summary exclude each other")
    try:
        text = report(arguments)
    except ReportError as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        pathlib.Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
