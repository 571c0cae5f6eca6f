#!/usr/bin/env python3
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        raise SystemExit(f"{top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_end = text.find("endmodule", header.start())
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    found = declaration.search(text, header.start(), body_end)
    if not found:
        raise SystemExit(f"no output declaration of {port} in {top}")
    return text[:found.start()] + "wire" + found[1].replace("wire", "", 1) + port + ";" + text[found.end():]


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: drop_port.py TOP PORT INPUT OUTPUT")
    top, port, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop_port(text, top, port))


if __name__ == "__main__":
    main()
