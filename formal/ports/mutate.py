#!/usr/bin/env python3
"""Write a copy of djc_crossing with its PILEUP_SHIFT copy changed."""

import sys

CONDITIONS = {
    "inverted": "!phase[0]",
    "never": "1'b0",
}

source_path, kind, output_path = sys.argv[1:4]
text = open(source_path).read()

# Take shift_lookup out of the shared phase-0 block
reset_line = "      shift_lookup <= 4'd0;\n"
load_line = "      shift_lookup <= pileup_shift;\n"
for line in (reset_line, load_line):
    if text.count(line) != 1:
        sys.exit(f"mutate.py: expected one '{line.strip()}' in {source_path}")
    text = text.replace(line, "")

# Give it its own block with the changed condition
anchor = "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      lane_functional <= 1'b0;\n"
if text.count(anchor) != 1:
    sys.exit(f"mutate.py: no lane_functional block in {source_path}")
block = (
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      shift_lookup <= 4'd0;\n"
    f"    end else if ({CONDITIONS[kind]}) begin\n"
    "      shift_lookup <= pileup_shift;\n"
    "    end\n"
    "  end\n\n"
)
text = text.replace(anchor, block + anchor)

text = text.replace("module djc_crossing\n", "module djc_crossing_mutant\n", 1)
open(output_path, "w").write(text)
