#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its module turned into plain wires."""
import argparse
import re
import sys


def remove_ports(text, module, ports):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{module} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    end = re.search(r"\bendmodule\b", text[header.start():])
    body_start = header.start()
    body_end = body_start + end.start()
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)
        if count != 1:
            raise ValueError(f"port {port} is declared {count} times")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    with open(args.source) as file:
        text = file.read()
    try:
        text = remove_ports(text, args.module, args.ports)
    except ValueError as error:
        sys.exit(f"remove_ports: {error}")
    with open(args.target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
