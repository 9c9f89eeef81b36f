#!/usr/bin/env python3
"""Cut one kind of the stepping's new clock gates short by a cycle, in a copy of its RTL.

Usage: cut_gate.py RTL_DIR UNIT

RTL_DIR is a copy of the stepping's patched RTL, changed in place. UNIT names the gates to cut:
spec_buf, coef_store or dec_store (the single-port wrappers in that unit), line_read or
line_write (that port's gate in the gated delay lines of both transforms). A cut gate's enable
is its port's enable and'ed with the same enable one cycle earlier, so the first cycle of every
enabled run is lost. The other gates stay as they are.

Prints, for the caller's check, the wrapper file and the line of the assertion that guards the
cut gate, and a pattern that matches the instance paths of the cut wrappers.
"""
import re
import sys
from pathlib import Path

SINGLE_PORT_UNITS = {"spec_buf": "fde_spec_buf.sv", "coef_store": "fde_coef_store.sv",
                     "dec_store": "fde_dec_store.sv"}
LINE_PORTS = {"line_read": ("read", "CUT_READ"), "line_write": ("write", "CUT_WRITE")}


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


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rtl, unit = Path(sys.argv[1]), sys.argv[2]
    if unit in SINGLE_PORT_UNITS:
        wrapper = rtl / "fde_sram_1rw.sv"
        text = wrapper.read_text()
        text = replace_once(text, "  parameter int BITS = 128\n",
                            "  parameter int BITS = 128,\n  parameter bit CUT = 1'b0\n", wrapper)
        text = replace_once(
            text, "  assign gate_enable = chip_enable;\n",
            "  logic previous_chip_enable;\n"
            "  always_ff @(posedge clk) previous_chip_enable <= chip_enable;\n"
            "  assign gate_enable = CUT ? chip_enable & previous_chip_enable : chip_enable;\n",
            wrapper)
        wrapper.write_text(text)
        user = rtl / SINGLE_PORT_UNITS[unit]
        text = user.read_text()
        count = len(re.findall(r"fde_sram_1rw #\(", text))
        if count == 0:
            sys.exit(f"cut_gate: no single-port wrapper in {user}")
        user.write_text(text.replace("fde_sram_1rw #(", "fde_sram_1rw #(.CUT(1'b1), "))
        line = assertion_line(wrapper.read_text(), "gated_cycle", wrapper)
        print(f"{wrapper.name}:{line} dut\\.u_{unit}\\.u_bank[0-9]+")
    elif unit in LINE_PORTS:
        port, parameter = LINE_PORTS[unit]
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
        text = user.read_text()
        if text.count("fde_sram_1r1w #(") != 3:
            sys.exit(f"cut_gate: expected three delay lines in {user}")
        user.write_text(text.replace("fde_sram_1r1w #(", f"fde_sram_1r1w #(.{parameter}(1'b1), "))
        line = assertion_line(wrapper.read_text(), f"{port}_cycle", wrapper)
        print(f"{wrapper.name}:{line} dut\\.u_[fi]xform\\.u_line(256|128)")
    else:
        sys.exit(f"cut_gate: unknown unit {unit}")


if __name__ == "__main__":
    main()
