# ---------------------------------------------------------------------------
# layout_files.py : LEF, DEF and flow settings for the floorplan checks
# ---------------------------------------------------------------------------

import re
import subprocess


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path, names=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
    """DEF text, units, die corners in DEF units, and the statements of each section."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in names:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]
    return text, units, die, sections


def make_variable(config, name, *assignments):
    command = ["make", "--no-print-directory", "-f", config, *assignments,
               "--eval", "print-value: ; @echo $(%s)" % name, "print-value"]
    return subprocess.run(command, capture_output=True, text=True).stdout.strip()


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, ok, item, text):
        print("%-6s %-14s %s" % ("pass" if ok else "FAIL", item, text))
        if not ok:
            self.failures += 1

    def info(self, item, text):
        print("%-6s %-14s %s" % ("info", item, text))
