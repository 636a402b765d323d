#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py TOP NETLIST OUTPUT PORT..")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports.py: module {top} in {source} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]

    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports.py: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is not declared once as an output of {top}")

    port_list = ",\n    ".join(names)
    result = text[:header.start(1)] + port_list + text[header.end(1):header.end()] + body + text[body_end:]
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
