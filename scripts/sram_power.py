#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_power.py : SRAM clock-edge energy from enable states
# ----------------------------------------------------------------------------
"""SRAM power of a sign-off workload from the joint states of the enables.

The sign-off power check weighs each 'when' condition of an SRAM's A_CLK
power by the product of its pins' duty cycles, as if A_MEN, A_WEN and A_REN
were independent. In the wrappers they are not: A_WEN is high only in a
write cycle, and A_REN is A_MEN without A_WEN (or, before release 1.1, the
inverse of A_WEN). Here every cycle with A_WEN high is one write edge,
every other cycle with A_MEN high one read edge, and every clock edge with
A_REN high and A_MEN low one idle read edge, each at the Liberty's energy.
"""

import argparse
import json
import os
import re
import sys

CLOCK_HZ = 117.5e6
STATES = {
    "write": "A_MEN&A_WEN&!A_REN",
    "read": "A_MEN&!A_WEN&A_REN",
    "idle": "!A_MEN&!A_WEN&A_REN",
}
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_activity(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    activity = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"unparsed activity line: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def clock_energies(liberty):
    if not os.path.exists(liberty):
        fail(f"{liberty} does not exist")
    text = open(liberty).read()
    match = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not match:
        fail(f"{liberty} has no pin A_CLK")
    block = text[match.end():match.end() + 6000]
    energies = {}
    for found in re.finditer(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values\s*\(([\d.]+)\)', block):
        energies[found.group(1).replace(" ", "")] = float(found.group(2)) * 1e-12
    for state, condition in STATES.items():
        if condition not in energies:
            fail(f"{liberty}: no rise_power when {condition}")
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder of a sign-off run (build/signoff/NAME)")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    summary_path = os.path.join(args.run, "report.json")
    if not os.path.exists(summary_path):
        fail(f"{summary_path} does not exist")
    figures = json.load(open(summary_path)).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{summary_path} has no figure {key}")

    table_path = os.path.join(args.run, "power", "instances.tsv")
    if not os.path.exists(table_path):
        fail(f"{table_path} does not exist")
    macros = {}
    with open(table_path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{table_path}: unexpected header")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{table_path}: malformed line {line[:60]}")
            if fields[1].startswith("RM_IHPSG13_"):
                macros[fields[0]] = (fields[1], float(fields[header.index("total_w")]))
    if not macros:
        fail(f"{table_path} lists no SRAM")

    lib_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    print(f"{'instance':44s} {'write':>8s} {'read':>8s} {'idle':>8s} {'states':>8s} {'sign-off':>9s}  (uW)")
    states_total = 0.0
    signoff_total = 0.0
    for name in sorted(macros):
        master, signoff_w = macros[name]
        energies = clock_energies(os.path.join(lib_dir, f"{master}_typ_1p20V_25C.lib"))
        duty = {}
        for pin in ("A_MEN", "A_WEN", "A_REN", "A_CLK"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            duty[pin] = activity[key]
        edges = duty["A_CLK"][0] / 2
        writes = duty["A_WEN"][1] * CLOCK_HZ
        reads = max(duty["A_MEN"][1] - duty["A_WEN"][1], 0.0) * CLOCK_HZ
        idle_share = max(duty["A_REN"][1] - (duty["A_MEN"][1] - duty["A_WEN"][1]), 0.0)
        idle = idle_share * CLOCK_HZ if edges > 0 else 0.0
        power = {"write": writes * energies[STATES["write"]],
                 "read": reads * energies[STATES["read"]],
                 "idle": min(idle, edges) * energies[STATES["idle"]]}
        total = sum(power.values())
        states_total += total
        signoff_total += signoff_w
        print(f"{name:44s} {power['write'] * 1e6:8.1f} {power['read'] * 1e6:8.1f} {power['idle'] * 1e6:8.1f} "
              f"{total * 1e6:8.1f} {signoff_w * 1e6:9.1f}")

    corrected = figures["power_mw"] - figures["macro_power_mw"] + states_total * 1e3
    print()
    print(f"SRAM clock edges by enable state  {states_total * 1e3:7.3f} mW (pin power left out)")
    print(f"sign-off macro_power_mw           {figures['macro_power_mw']:7.3f} mW")
    print(f"sign-off power_mw                 {figures['power_mw']:7.3f} mW")
    print(f"power_mw with the SRAMs by state  {corrected:7.3f} mW")


if __name__ == "__main__":
    main()
