#!/usr/bin/env python3
# Output ports off a netlist

import re
import sys


def strip(text, port):
    header_end = text.index(");")
    header = text[:header_end]
    names = re.sub(r"^\s*module\s+\w+\s*\(", "", header)
    kept = [name.strip() for name in names.split(",") if name.strip() != port]
    module = re.match(r"\s*module\s+\w+\s*\(", header).group(0)
    text = module + ",\n    ".join(kept) + text[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"strip_ports: no output {port}")
    return declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)


def main():
    port, source, target = sys.argv[1:4]
    print(f"strip_ports: taking output {port} off {source}")
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, port))


if __name__ == "__main__":
    main()
