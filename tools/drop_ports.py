#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    kept = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in kept if name.strip("\\ ").split("[")[0] not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    found = 0
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\b)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        found += count
    if not found:
        sys.exit(f"drop_ports: none of {' '.join(ports)} is an output of {top}")
    head = text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");"
    open(target, "w").write(head + body + text[body_end:])


main()
