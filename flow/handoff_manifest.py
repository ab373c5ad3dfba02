#!/usr/bin/env python3
"""Write the manifest of one set of hand-off views from the files and logs of its run."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def describe(name):
    patterns = [
        (r"kedge_pte\.gds$", "layout, with the SRAM layout merged in"),
        (r"kedge_pte\.lef$", "abstract"),
        (r"kedge_pte\.v$", "gate-level netlist, without physical-only cells"),
        (r"kedge_pte_(\w+)\.lib$", "timing model at {0}"),
        (r"kedge_pte_(\w+)\.spef$", "parasitics at {0}"),
        (r"kedge_pte_(func|shift)_(\w+)\.sdc$", "{0} mode constraints at {1}"),
    ]
    for pattern, text in patterns:
        match = re.match(pattern, name)
        if match:
            return text.format(*match.groups())
    return None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the set")
    parser.add_argument("--logs", required=True, help="folder of the run's logs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the revision")
    parser.add_argument("--database", required=True)
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    logs = pathlib.Path(args.logs)
    faults = []

    # clocks and reference registers from the constraints as written
    clocks = {}
    references = []
    for mode in MODES:
        for library in CORNERS:
            path = views / ("kedge_pte_%s_%s.sdc" % (mode, library))
            if not path.exists():
                faults.append("%s is missing" % path.name)
                continue
            text = path.read_text()
            clocks[(mode, library)] = dict(re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M))
            for pin, early, late in re.findall(r"^#   (\S+) ([-\d.]+) ([-\d.]+)$", text, re.M):
                references.append((mode, library, pin, early, late))

    # the check of each standalone file
    checks = []
    pattern = re.compile(r"^handoff check: (\S+) matches (\d+) port slacks to ([\d.]+) ns without CRPR, "
                         r"largest CRPR credit ([-\d.]+) ns, worst setup ([-\d.]+) ns, hold ([-\d.]+) ns, (\d+) diodes")
    diodes = set()
    for mode in MODES:
        for library in CORNERS:
            name = "kedge_pte_%s_%s.sdc" % (mode, library)
            log = logs / ("check_%s_%s.log" % (mode, library))
            found = [pattern.match(line) for line in log.read_text().splitlines()] if log.exists() else []
            found = [match for match in found if match and match.group(1) == name]
            if not found:
                faults.append("no passing check of %s in %s" % (name, log))
                continue
            match = found[-1]
            checks.append((name, match.group(2), match.group(3), match.group(4), match.group(5), match.group(6)))
            diodes.add(match.group(7))

    files = sorted(path for path in views.iterdir() if path.name != "manifest.rst")
    for path in files:
        if describe(path.name) is None:
            faults.append("%s is not a view of the set" % path.name)
    expected = {"kedge_pte.gds", "kedge_pte.lef", "kedge_pte.v"}
    for library in CORNERS:
        expected |= {"kedge_pte_%s.lib" % library, "kedge_pte_%s.spef" % library}
        expected |= {"kedge_pte_%s_%s.sdc" % (mode, library) for mode in MODES}
    for name in sorted(expected - {path.name for path in files}):
        faults.append("%s is missing" % name)
    if faults:
        for fault in faults:
            print("handoff manifest: %s" % fault)
        sys.exit(1)

    sources = {}
    listing = logs / "sources.sha256"
    if listing.exists():
        for line in listing.read_text().splitlines():
            digest, path = line.split(None, 1)
            sources[pathlib.Path(path).name] = digest
    if "6_final.odb" not in sources:
        print("handoff manifest: no checksum of the database in %s" % listing)
        sys.exit(1)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changes:
        tree = "from a working tree that differs from it in %d paths (%s)" % (
            len(changes), ", ".join("``%s``" % line[3:] for line in changes))
    else:
        tree = "from a clean working tree"

    lines = [args.title, "=" * len(args.title), ""]
    lines += ["These views were written from ``%s`` (SHA-256 ``%s``) and belong to the sign-off "
              "configuration ``%s``. They were built at commit ``%s`` %s." % (
                  args.database, sources["6_final.odb"], args.config, commit, tree), ""]

    lines += ["Clocks", "------", ""]
    rows = []
    for mode in MODES:
        periods = clocks[(mode, CORNERS[0])]
        rows.append((mode, "%.1f" % float(periods["clk"]), "%.1f" % float(periods["hclk"])))
    lines += table(("Mode", "clk (ns)", "hclk (ns)"), rows) + [""]

    lines += ["Files", "-----", ""]
    rows = [(path.name, describe(path.name), sha256(path)) for path in files]
    lines += table(("File", "Contents", "SHA-256"), rows) + [""]

    lines += ["Constraints", "-----------", ""]
    lines += ["Each mode has a file for each corner, to be used with that corner's Liberty and SPEF. "
              "The port budgets count from the mean clock arrival at the registers, which sign-off "
              "takes from the clock tree as the arrival at the register nearest that mean. "
              "Here that arrival is written into each port delay, so that every delay counts from the "
              "clock edge at the clock port of the block. The arrival differs between the corners, "
              "so one file cannot serve both. The registers and their arrivals are these:", ""]
    lines += table(("Mode", "Corner", "Clock pin of the register", "Early (ns)", "Late (ns)"), references) + [""]
    lines += ["Each file was read into a fresh session with ``kedge_pte.v`` and the SPEF of its corner, "
              "and its port slacks were compared with those that the project's constraints give with the "
              "same netlist and SPEF. They match with CRPR off. With CRPR on, an output port can have less slack "
              "here, by the CRPR credit that the reference register earns a path for the part of the "
              "clock tree that it shares with the launching register. A capture register outside the "
              "block does not share that part of the tree, so no such credit is given here. The worst "
              "slacks are those of the check's session and can differ from the sign-off report.", ""]
    rows = [(name, compared, exact, credit, setup, hold) for name, compared, exact, credit, setup, hold in checks]
    lines += table(("File", "Slacks compared", "Largest difference without CRPR (ns)", "Largest CRPR credit (ns)",
                    "Worst setup (ns)", "Worst hold (ns)"), rows) + [""]

    lines += ["Netlist", "-------", ""]
    lines += ["The netlist leaves out the physical-only cells, among them the %s antenna diodes, which the "
              "SPEF still names. A timer that reads both warns about each diode pin and leaves out its "
              "capacitance." % "/".join(sorted(diodes)), ""]

    (views / "manifest.rst").write_text("\n".join(lines))


if __name__ == "__main__":
    main()
