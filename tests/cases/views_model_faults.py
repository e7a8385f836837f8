#!/usr/bin/env python3
"""Faults that the timing model check must report, made from a model that
passes it and the block figures it was judged on: the hold arc of ret_valid
(input rising) 25 ps later, about what the BUFx4 on core_clk adds; the
setup arc of store_ready removed; the model cut off halfway; and a block
figure that cannot be read.

usage: views_model_faults.py LIBERTY BLOCK_FIGURES FAULTS_DIR
"""
import os
import re
import sys

liberty, figures, faults = sys.argv[1:4]
text = open(liberty).read()


def pin_span(name):
    start = text.index(f'    pin("{name}") {{\n')
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


start, end = pin_span("ret_valid")
pin = text[start:end]
hold = pin.index("timing_type : hold_rising;")
match = re.compile(r'rise_constraint\(scalar\) \{\n\s*values\("([-0-9.]+)"\);').search(pin, hold)
value = float(match.group(1))
shifted = pin[:match.start(1)] + f"{value + 25:.5f}" + pin[match.end(1):]
with open(os.path.join(faults, "shifted.lib"), "w") as stream:
    stream.write(text[:start] + shifted + text[end:])
print(f"views_model_faults: ret_valid hold rise {value:.1f} -> {value + 25:.1f} ps")

start, end = pin_span("store_ready")
pin = text[start:end]
setup = pin.index("timing_type : setup_rising;")
group_start = pin.rindex("      timing() {\n", 0, setup)
group_end = pin.index("\n      }\n", setup) + len("\n      }\n")
with open(os.path.join(faults, "missing.lib"), "w") as stream:
    stream.write(text[:start] + pin[:group_start] + pin[group_end:] + text[end:])

# cut at a line boundary, as a full disk would leave it
cut = text.index("\n", len(text) // 2) + 1
with open(os.path.join(faults, "cut.lib"), "w") as stream:
    stream.write(text[:cut])

lines = open(figures).read().splitlines(keepends=True)
number = next(index for index, line in enumerate(lines) if line.startswith("block setup cmd_valid "))
lines[number] = lines[number].rsplit(" ", 1)[0] + " 12.3.4\n"
with open(os.path.join(faults, "block.txt"), "w") as stream:
    stream.writelines(lines)
