"""Power of a sign-off power run by kind and by unit, with each macro clock pin's duty.

Reads the run's per-instance table (power/instances.tsv), the workload's pin activity
(activity/activity.tcl) and the macros' Liberty views (power/macro*.lib) from one sign-off
folder, and the macros' fixed figures from the limits file. Prints reStructuredText tables.

    python3 scripts/power_breakdown.py SIGNOFF_FOLDER LIMITS_TOML [TITLE]

Kinds: macro clock pins (each pin's clock energy from its Liberty view times its toggle rate
on the workload), the rest of the macros' dynamic power, the macros' fixed figures, flops,
clock gates, clock tree buffers (the tree builder's clkbuf and the SRAM feeds), other
combinational cells; leakage is a column of its own. A unit is the first level of an instance's
name; cells that synthesis named afresh (flat names such as _12345_, rebuffer, hold) carry no
unit and are counted under "unnamed".

Stops with an error on a missing file, an activity entry that does not parse, or a macro clock pin
without activity or without a clock energy in its view.
"""
import collections
import csv
import glob
import os
import re
import sys
import tomllib

CLOCK_PINS = ("clk", "rclk", "wclk")
ENABLES = {"clk": ("ce_in",), "rclk": ("ren_in",), "wclk": ("wen_in",)}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def clock_energies(folder):
    """Mean clock-pin energy per transition (pJ) by macro cell and pin."""
    energies = {}
    libs = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not libs:
        fail(f"no macro views in {folder}/power")
    for lib in libs:
        text = open(lib).read()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{lib}: no cell")
        for pin in CLOCK_PINS:
            block = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not block:
                continue
            values = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([^\"]+)\"\)", block.group(1), re.S)
            if len(values) != 2:
                fail(f"{lib}: pin {pin} has no rise and fall clock energy")
            numbers = [float(x) for _, row in values for x in row.split(",")]
            energies[(cell.group(1), pin)] = sum(numbers) / len(numbers)
    return energies


def activities(path):
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip("\n")
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        table[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not table:
        fail(f"{path}: no activity")
    return table


def kind_of(name, cell):
    if cell.startswith("fake"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "flops"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    return "combinational"


def unit_of(name):
    head = re.split(r"[./]", name)[0]
    if head.startswith("u_"):
        return head
    if head.startswith("clkbuf") or head.startswith("clkload"):
        return "clock tree"
    return "unnamed"


def main():
    if len(sys.argv) < 3:
        fail("usage: power_breakdown.py SIGNOFF_FOLDER LIMITS_TOML [TITLE]")
    folder, limits = sys.argv[1], sys.argv[2]
    title = sys.argv[3] if len(sys.argv) > 3 else folder
    fixed = tomllib.load(open(need(limits), "rb")).get("power", {}).get("macro_mw", {})
    if not fixed:
        fail(f"{limits}: no [power.macro_mw]")
    energy = clock_energies(folder)
    activity = activities(os.path.join(folder, "activity", "activity.tcl"))

    by_kind = collections.Counter()
    by_unit = collections.Counter()
    leakage = collections.Counter()
    macros = []
    fixed_total = 0.0
    rows = 0
    with open(need(os.path.join(folder, "power", "instances.tsv"))) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name, cell = row["instance"], row["cell"]
            total = float(row["total_w"]) * 1e3
            leak = float(row["leakage_w"]) * 1e3
            kind = kind_of(name, cell)
            unit = unit_of(name)
            by_unit[unit] += total
            leakage[kind] += leak
            if kind != "macro":
                by_kind[kind] += total - leak
                continue
            if cell not in fixed:
                fail(f"{cell} has no fixed figure in {limits}")
            fixed_total += fixed[cell]
            by_unit[unit] += fixed[cell]
            pins_mw = 0.0
            for pin in CLOCK_PINS:
                if (cell, pin) not in energy:
                    continue
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"{key} has no activity")
                rate, _ = activity[key]
                pin_mw = rate * energy[(cell, pin)] * 1e-9
                enables = [activity.get(f"{name}.{e}") for e in ENABLES[pin]]
                if any(e is None for e in enables):
                    fail(f"{name}: no activity on {ENABLES[pin]}")
                duty = enables[0][1]
                pins_mw += pin_mw
                macros.append((name, cell, pin, rate / 2e6, duty, pin_mw))
            by_kind["macro clock pins"] += pins_mw
            by_kind["macro, other pins"] += total - leak - pins_mw
    if not rows:
        fail("instances.tsv has no rows")

    clock_mhz = activity.get("clk", (0, 0))[0] / 2e6
    if not clock_mhz:
        fail("no activity on port clk")
    dynamic = sum(by_kind.values())
    leak_total = sum(leakage.values())
    print(title)
    print("=" * len(title))
    print()
    print(f"Instances read: {rows}; clk on the workload: {clock_mhz:.1f} MHz.")
    print()
    print("By kind (mW)")
    print("------------")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - kind\n     - dynamic\n     - leakage\n     - total")
    order = ["macro clock pins", "macro, other pins", "flops", "clock gates", "clock tree", "combinational"]
    leak_of = {"macro clock pins": 0.0, "macro, other pins": leakage["macro"]}
    for kind in order:
        extra = leak_of.get(kind, leakage.get(kind, 0.0))
        print(f"   * - {kind}\n     - {by_kind[kind]:.2f}\n     - {extra:.2f}\n     - {by_kind[kind] + extra:.2f}")
    print(f"   * - macros' fixed figures\n     - {fixed_total:.2f}\n     - \n     - {fixed_total:.2f}")
    print(f"   * - **sum**\n     - {dynamic + fixed_total:.2f}\n     - {leak_total:.2f}\n     - **{dynamic + fixed_total + leak_total:.2f}**")
    print()
    print("By unit (mW, macros' fixed figures included)")
    print("--------------------------------------------")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - unit\n     - total")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"   * - {unit}\n     - {value:.2f}")
    print()
    print("Macro clock pins")
    print("----------------")
    print()
    print("Clock pulses a second at the pin, the port enable's duty (the share of time it is high),")
    print("the pin's power, and what the pin would draw if it saw a pulse only in enabled cycles.")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - macro\n     - pin\n     - pulses (M/s)\n     - enable duty\n     - power (mW)\n     - at enable duty (mW)")
    gated_total = 0.0
    for name, cell, pin, pulses, duty, pin_mw in macros:
        gated = min(pin_mw, duty * clock_mhz * 2e6 * energy[(cell, pin)] * 1e-9)
        gated_total += gated
        print(f"   * - {name}\n     - {pin}\n     - {pulses:.0f}\n     - {duty:.3f}\n     - {pin_mw:.2f}\n     - {gated:.2f}")
    pins_total = sum(m[5] for m in macros)
    print(f"   * - **all {len(macros)} pins**\n     - \n     - \n     - \n     - {pins_total:.2f}\n     - {gated_total:.2f}")
    print()
    print(f"FIGURE macro_clock_pins_mw {pins_total:.2f}")
    print(f"FIGURE macro_clock_pins_at_enable_duty_mw {gated_total:.2f}")
    print(f"FIGURE total_mw {dynamic + fixed_total + leak_total:.2f}")


if __name__ == "__main__":
    main()
