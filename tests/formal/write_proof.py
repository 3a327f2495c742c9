#!/usr/bin/env python3
"""Writes the top of a miter proof from the miter's RTLIL ports.

Usage: write_proof.py MITER.il MITER_MODULE TOP_MODULE OUT.sv

The top drives every miter input, holds rst_n low in the first cycle and makes
every exposed register pair NAME_gold and NAME_gate start with the same value.
"""
import re
import sys


def main():
    rtlil, miter, top, out = sys.argv[1:5]
    inputs, outputs = [], {}
    in_module = False
    for line in open(rtlil):
        words = line.split()
        if words[:2] == ["module", "\\" + miter]:
            in_module = True
        elif in_module and words[:1] == ["end"] and line.startswith("end"):
            break
        elif in_module and words[:1] == ["wire"]:
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\?(\S+)", line)
            if match:
                width = int(match.group(1) or 1)
                if match.group(2) == "input":
                    inputs.append((match.group(3), width))
                else:
                    outputs[match.group(3)] = width

    if not inputs:
        sys.exit(f"write_proof.py: no inputs of {miter} in {rtlil}")
    pairs = sorted(name[: -len("_gate")] for name in outputs
                   if name.endswith("_gate") and name[: -len("_gate")] + "_gold" in outputs)

    def port(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

    text = [f"module {top} ("]
    text += [f"  input logic [{width - 1}:0] {port(name)}," for name, width in inputs]
    text[-1] = text[-1].rstrip(",")
    text += [");", ""]
    for index, name in enumerate(pairs):
        width = outputs[name + "_gold"]
        text.append(f"  logic [{width - 1}:0] gold_{index}, gate_{index}; // {name}")
    text += ["", "  logic first_cycle = 1'b1;", "",
             "  always_ff @(posedge clk) begin", "    first_cycle <= 1'b0;", "  end", "",
             "  always_comb begin", "    if (first_cycle) begin", "      assume (!rst_n);"]
    text += [f"      assume (gold_{index} == gate_{index});" for index in range(len(pairs))]
    text += ["    end", "  end", "", f"  {miter} miter ("]
    connections = [f"    .{port(name)}({port(name)})" for name, _ in inputs]
    for index, name in enumerate(pairs):
        connections.append(f"    .{port(name + '_gold')}(gold_{index})")
        connections.append(f"    .{port(name + '_gate')}(gate_{index})")
    text.append(",\n".join(connections))
    text += ["  );", "", "endmodule", ""]
    open(out, "w").write("\n".join(text))


if __name__ == "__main__":
    main()
