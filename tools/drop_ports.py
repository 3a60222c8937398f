#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Output ports taken off a netlist copy
# ============================================================================
"""Usage: drop_ports.py TOP SOURCE TARGET PORT...

The ports stay as wires, so whatever drives them is kept.
"""

import re
import sys


def drop_ports(text, top, ports):
    head = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\(", text, re.M)
    if head is None:
        sys.exit(f"module {top} not found")
    close = text.index(");", head.end())
    end = text.index("endmodule", close)

    names = [name.strip() for name in text[head.end():close].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]

    body = text[close:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            sys.exit(f"no single output declaration of {port}")
        wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        body = declaration.sub("" if wire else r"\1wire\2" + port + ";", body)

    return text[:head.end()] + ", ".join(kept) + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
