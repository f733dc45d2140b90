# ============================================================================
# chain_loop.py : scan inputs of two chain flops swapped
# ============================================================================
# level: ssu_channel
# expect: FAIL scan_shift

import os
import re

with open(os.environ["CASE_IN"]) as handle:
    text = handle.read()

# Swapping the scan inputs of two chain flops reorders the chains, so at
# least one of them no longer runs from its own scan input.
inputs = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ \S+\s+\((?:[^;]*?)\.SI\(([^)]*)\)", text, re.S))
first, second = inputs[100], inputs[2000]
first_net, second_net = first.group(1), second.group(1)
text = (text[:first.start(1)] + second_net + text[first.end(1):second.start(1)] + first_net
        + text[second.end(1):])

with open(os.environ["CASE_OUT"], "w") as handle:
    handle.write(text)
