#!/usr/bin/env python3
# ==============================================================================
# model_arc_edit.py
# A timing model with one arc shifted
# ==============================================================================

"""Usage: model_arc_edit.py MODEL.lib OUT.lib PIN TIMING_TYPE SHIFT_NS

Adds SHIFT_NS to every value of the first timing group of PIN whose
timing_type is TIMING_TYPE, and writes the model to OUT.lib."""

import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
text = open(source).read()

# Pin group, then its first timing group of the given type
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
group = text.find(f"timing_type : {timing_type};", start)
following_pin = text.find("pin(", start + 1)
if group < 0 or 0 <= following_pin < group:
    sys.exit(f"no {timing_type} arc on {pin} in {source}")
end = text.find("\n      }", group)


def shifted(match):
    return re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                  lambda number: f"{float(number.group(0)) + float(shift):.5f}", match.group(0))


body, count = re.subn(r"values\(.*?\);", shifted, text[group:end], flags=re.S)
if not count:
    sys.exit(f"the {timing_type} arc on {pin} has no values")
open(target, "w").write(text[:group] + body + text[end:])
print(f"edited {count} tables of the {timing_type} arc on {pin} by {shift} ns")
