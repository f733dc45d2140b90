# ============================================================================
# flop_shift_enable_low.py : one chain flop with its scan enable tied low
# ============================================================================
# level: ssu_channel
# expect: FAIL scan_shift

import os
import re

with open(os.environ["CASE_IN"]) as handle:
    text = handle.read()

# The thousandth scan flop captures its D input while the chain shifts.
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ \S+\s+\((?:[^;]*?)\.SE\(([^)]*)\)", text, re.S))
target = flops[999]
start, end = target.span(1)
text = text[:start] + "1'b0" + text[end:]

with open(os.environ["CASE_OUT"], "w") as handle:
    handle.write(text)
