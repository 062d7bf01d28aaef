#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_port.py : copy a netlist without one top port
# ---------------------------------------------------------------------------
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
