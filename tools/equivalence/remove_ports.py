#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : output ports taken off a flat netlist copy
# ============================================================================
"""Usage: remove_ports.py NETLIST OUT PORT..

The ports leave the top's header and become plain wires, so that their
drivers stay in place. The netlist must hold one module, as synthesis and
the router write it."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    if not ports:
        sys.exit("remove_ports.py: name at least one port")
    text = open(source).read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"remove_ports.py: {source} holds {len(modules)} modules, not one")

    head = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in head.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports.py: {port} is no port of {source}")
        wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n?", re.M)
        text, count = declaration.subn("" if wire else r"\1wire\2" + port + ";\n", text)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is no output of {source}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
