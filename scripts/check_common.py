# Results of the project's own checks

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def pending_reason(path, key):
    """Return the reason that the pending list gives for key, or None."""
    if not os.path.exists(path):
        return None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if fields[0] == key:
            return fields[1] if len(fields) > 1 else "(no reason given)"
    return None


class Check:
    def __init__(self, key, pending):
        self.key = key
        self.pending = pending
        self.reason = pending_reason(pending, key)
        self.items = []

    def table(self, title, header, rows):
        """Print a table of figures."""
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        print()
        print(title)
        for row in [header] + rows:
            print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    def item(self, name, figure, target, passed):
        """Record one judged item; passed is None for a figure without a target."""
        self.items.append((name, figure, target, passed))

    def finish(self):
        """Print the verdicts and exit with the result."""
        misses = [item for item in self.items if item[3] is False]
        label = "OPEN" if self.reason is not None else "FAIL"
        rows = []
        for name, figure, target, passed in self.items:
            verdict = "info" if passed is None else "PASS" if passed else label
            rows.append([verdict, name, figure, target or "report"])
        widths = [max(len(str(row[i])) for row in rows) for i in range(4)] if rows else [0] * 4
        print()
        print("Results")
        for row in rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        print()
        if not self.items:
            print("%s: FAIL, nothing was measured" % self.key)
            sys.exit(1)
        if not misses:
            if self.reason is not None:
                print("%s: FAIL, %s lists '%s' but every item passed; remove that row" %
                      (self.key, self.pending, self.key))
                sys.exit(1)
            print("%s: PASS, %d item%s" % (self.key, len(self.items), "" if len(self.items) == 1 else "s"))
            sys.exit(0)
        if self.reason is not None:
            print("%s: OPEN, %d of %d items missed, listed in %s: %s" %
                  (self.key, len(misses), len(self.items), self.pending, self.reason))
            sys.exit(0)
        print("%s: FAIL, %d of %d items missed" % (self.key, len(misses), len(self.items)))
        sys.exit(1)


def stage(def_file):
    """Name the flow stage of a database from its file name."""
    return re.sub(r"\.def$", "", os.path.basename(def_file))


def run_sessions(script, sessions, threads, work_dir, platform, def_file):
    """Run one OpenROAD session of script for each (mode, corner); return the tables they wrote."""
    os.makedirs(work_dir, exist_ok=True)

    def run(session):
        mode, corner = session[:2]
        extra = session[2] if len(session) > 2 else {}
        name = "%s.%s" % (mode, corner)
        table = os.path.join(work_dir, name + ".tsv")
        log = os.path.join(work_dir, name + ".log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, PLATFORM_DIR=platform, FEQ_DEF=def_file, FEQ_MODE=mode,
                           FEQ_CORNER=corner, FEQ_OUT=table, **extra)
        print("  %s %s at %s started, log in %s" % (os.path.basename(script), mode, corner, log), flush=True)
        with open(log, "w") as output:
            code = subprocess.call(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                                   env=environment, stdout=output, stderr=subprocess.STDOUT)
        errors = [line.rstrip() for line in open(log) if re.match(r"(\[ERROR|ERROR|Error:)", line)]
        if code != 0 or errors or not os.path.exists(table):
            print("  %s %s at %s FAILED (exit %d)" % (os.path.basename(script), mode, corner, code), flush=True)
            for line in errors[:5]:
                print("    " + line)
            return (mode, corner), None
        print("  %s %s at %s finished" % (os.path.basename(script), mode, corner), flush=True)
        return (mode, corner), [line.rstrip("\n").split("\t") for line in open(table)]

    with ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        return dict(pool.map(run, sessions))


def read_components(def_file):
    """Return the die, the rows (site, x, y, count, step) and (instance, master) pairs of a DEF, in microns."""
    units = 1000.0
    die = None
    rows = []
    components = []
    section = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "ROW":
                rows.append((words[2], float(words[3]) / units, float(words[4]) / units, int(words[7]),
                             float(words[11]) / units))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-" and len(words) >= 3:
                components.append((words[1], words[2]))
    return die, rows, components


def lef_sizes(platform):
    """Return the width and height of every cell, macro and site in the kit's LEF files, in microns."""
    sizes = {}
    for name in sorted(os.listdir(os.path.join(platform, "lef"))):
        if not name.endswith(".lef"):
            continue
        current = None
        for line in open(os.path.join(platform, "lef", name)):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
                current = None
    return sizes


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare cells for later metal-only changes, counted apart from the design's cells
SPARE = re.compile(r"^spare_")
