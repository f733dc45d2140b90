#!/usr/bin/env python3
# ============================================================================
# drop_output_ports.py : netlist copy without some output ports
# ============================================================================
"""Copy a flat gate netlist, turning the named outputs of one module into wires.

The equivalence reference leaves out the scan outputs, so the netlist that is
compared must lose them too.

    drop_output_ports.py NETLIST COPY MODULE PORT [PORT ...]
"""

import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"(\bmodule\s+\\?" + re.escape(module) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"drop_output_ports: module {module} not found")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_output_ports: {module} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]

    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        if not declaration.search(body):
            raise SystemExit(f"drop_output_ports: no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda found: found.group(1) + "wire" + found.group(2).replace("wire", "", 1)
                                   + port + ";", body, count=1)

    header_text = match.group(1) + ", ".join(kept) + match.group(3)
    return text[:match.start()] + header_text + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, copy, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_ports(text, module, ports))


if __name__ == "__main__":
    main()
