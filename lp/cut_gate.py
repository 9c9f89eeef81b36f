#!/usr/bin/env python3
"""Cut one of the stepping's new clock gates short by a cycle, in a copy of its RTL.

Usage: cut_gate.py RTL_DIR GATE
       cut_gate.py --list

RTL_DIR is a copy of the stepping's patched RTL, changed in place. GATE names one gate:
UNIT.INSTANCE for a single-port wrapper (spec_buf.u_bank0, coef_store.u_bank1, ...), or
TRANSFORM.LINE.PORT for a delay-line port (ixform.u_line256.read, fxform.u_line128.write, ...).
The cut gate's enable is its port's enable and'ed with the same enable one cycle earlier, so the
first cycle of every enabled run is lost; every other gate stays as it is. --list prints the
names of all fifteen gates.

Prints, for the caller's check, the wrapper file and line of the assertion that guards the cut
gate, and a pattern that matches the cut instance's path.
"""
import re
import sys
from pathlib import Path

SINGLE_PORT = {"spec_buf": ("fde_spec_buf.sv", 3), "coef_store": ("fde_coef_store.sv", 2),
               "dec_store": ("fde_dec_store.sv", 2)}
TRANSFORMS = {"fxform": "1'b0", "ixform": "1'b1"}
LINES = ("u_line256", "u_line128")
PORTS = {"read": "CUT_READ", "write": "CUT_WRITE"}


def all_gates():
    gates = [f"{unit}.u_bank{bank}" for unit, (_, banks) in SINGLE_PORT.items()
             for bank in range(banks)]
    gates += [f"{transform}.{line}.{port}" for transform in TRANSFORMS for line in LINES
              for port in PORTS]
    return gates


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"cut_gate: expected one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def assertion_line(text, fragment, where):
    lines = [number for number, line in enumerate(text.splitlines(), 1)
             if line.lstrip().startswith("assert property") and fragment in line]
    if len(lines) != 1:
        sys.exit(f"cut_gate: expected one assertion on '{fragment}' in {where}, found {len(lines)}")
    return lines[0]


def cut_single_port(rtl, unit, instance):
    wrapper = rtl / "fde_sram_1rw.sv"
    text = wrapper.read_text()
    text = replace_once(text, "  parameter int BITS = 128\n",
                        "  parameter int BITS = 128,\n  parameter bit CUT = 1'b0\n", wrapper)
    text = replace_once(
        text, "  assign gate_enable = chip_enable;\n",
        "  logic previous_chip_enable;\n"
        "  always_ff @(posedge clk) previous_chip_enable <= chip_enable;\n"
        "  assign gate_enable = CUT ? chip_enable & previous_chip_enable : chip_enable;\n", wrapper)
    wrapper.write_text(text)
    user = rtl / SINGLE_PORT[unit][0]
    text, count = re.subn(rf"fde_sram_1rw #\(([^;]*?)\) {instance} \(",
                          rf"fde_sram_1rw #(.CUT(1'b1), \1) {instance} (", user.read_text())
    if count != 1:
        sys.exit(f"cut_gate: expected one wrapper {instance} in {user}, found {count}")
    user.write_text(text)
    line = assertion_line(wrapper.read_text(), "gated_cycle", wrapper)
    return f"{wrapper.name}:{line} dut\\.u_{unit}\\.{instance}"


def cut_line_port(rtl, transform, line_name, port):
    parameter = PORTS[port]
    wrapper = rtl / "fde_sram_1r1w.sv"
    text = wrapper.read_text()
    text = replace_once(text, "  parameter bit GATED = 1'b1,\n",
                        f"  parameter bit GATED = 1'b1,\n  parameter bit {parameter} = 1'b0,\n",
                        wrapper)
    text = replace_once(
        text, f"    assign {port}_gate_enable = {port}_enable;\n",
        f"    logic previous_{port}_enable;\n"
        f"    always_ff @(posedge clk) previous_{port}_enable <= {port}_enable;\n"
        f"    assign {port}_gate_enable = {parameter} ? {port}_enable & previous_{port}_enable"
        f" : {port}_enable;\n", wrapper)
    wrapper.write_text(text)
    user = rtl / "fde_xform.sv"
    # Both transforms are the one module; INVERSE tells them apart.
    text, count = re.subn(rf"fde_sram_1r1w #\(([^;]*?)\) {line_name} \(",
                          rf"fde_sram_1r1w #(.{parameter}(INVERSE == {TRANSFORMS[transform]}), "
                          rf"\1) {line_name} (", user.read_text())
    if count != 1:
        sys.exit(f"cut_gate: expected one delay line {line_name} in {user}, found {count}")
    user.write_text(text)
    line = assertion_line(wrapper.read_text(), f"{port}_cycle", wrapper)
    return f"{wrapper.name}:{line} dut\\.u_{transform}\\.{line_name}"


def main():
    if sys.argv[1:] == ["--list"]:
        print(" ".join(all_gates()))
        return
    if len(sys.argv) != 3 or sys.argv[2] not in all_gates():
        sys.exit(__doc__)
    rtl, parts = Path(sys.argv[1]), sys.argv[2].split(".")
    if parts[0] in SINGLE_PORT:
        print(cut_single_port(rtl, *parts))
    else:
        print(cut_line_port(rtl, *parts))


if __name__ == "__main__":
    main()
