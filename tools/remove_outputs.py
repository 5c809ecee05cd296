#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_outputs: no module in {source}")
    names = [name.strip() for name in header[1].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_outputs: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_outputs: {port} is not declared an output")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
