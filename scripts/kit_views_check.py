#!/usr/bin/env python3
"""Kit-views check: every cell view that the flow and the sign-off configuration name is the
kit's own, revision 0.1.4.

A cell view is a standard-cell Liberty, the technology or cell LEF, the cell GDS or the cell
netlist (file names that start with sg13g2_). Each must lie in the kit's standard-cell folder
under PDK_ROOT, whose release notes must give revision 0.1.4; each Liberty must also carry that
revision, and the technology LEF the TopMetal1 pitch of that revision (3.28 um). The flow's
values are read from OpenROAD-flow-scripts itself (its print- targets), so the platform's
defaults count where a configuration leaves a variable unset. Each sign-off configuration must
give a lib for every locked corner and all three [platform] lists. The project's own scripts
must name no cell view of the flow's platform folder.

Usage: kit_views_check.py --flow CONFIG.mk ... --signoff CONFIG.toml ... [--scan FILE ...]
Prints one line per file and ends with KIT VIEWS CHECK PASS or KIT VIEWS CHECK FAIL.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

REVISION = "0.1.4"
TOPMETAL1_PITCH = 3.28
FLOW_VARIABLES = ["TECH_LEF", "SC_LEF", "LIB_FILES", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES",
                  "GDS_FILES", "CDL_FILE"]
# Each flow variable must name at least one cell view of this kind.
FLOW_KINDS = {"TECH_LEF": "tech", "SC_LEF": "lef", "LIB_FILES": "lib", "SLOW_LIB_FILES": "lib",
              "FAST_LIB_FILES": "lib", "TYP_LIB_FILES": "lib", "GDS_FILES": "gds", "CDL_FILE": "netlist"}
PLATFORM_KINDS = {"lef": ["tech", "lef"], "gds": ["gds"], "netlist": ["netlist"]}
# A named file of the flow's platform folder, in any of the project's own scripts.
PLATFORM_VIEW = re.compile(r"platforms/ihp-sg13g2/(lib|lef|cdl|gds)/sg13g2_(stdcell|tech)")


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def ok(self, text):
        print(f"OK   {text}")


def kind_of(path):
    name = Path(path).name
    if not name.startswith("sg13g2_"):
        return None
    if name.endswith(".lib"):
        return "lib"
    if name.endswith(".lef"):
        return "tech" if "tech" in name else "lef"
    if name.endswith(".gds"):
        return "gds"
    if name.endswith((".cdl", ".spice", ".sp")):
        return "netlist"
    return "other"


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RuntimeError("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    notes = folder / "doc" / "ReleaseNotes.txt"
    text = notes.read_text(errors="replace")
    found = re.search(r"^Revision\s*:\s*rev(\S+)", text, re.M)
    if not found:
        raise RuntimeError(f"{notes} gives no revision")
    return folder.resolve(), found[1]


def judge_view(check, where, path, kind, folder):
    """One cell view named by a configuration."""
    resolved = Path(path).resolve()
    if not resolved.is_file():
        check.fail(f"{where}: {path} does not exist")
        return
    if not resolved.is_relative_to(folder):
        check.fail(f"{where}: {path} is not under the kit's folder {folder}")
        return
    if kind == "lib":
        head = resolved.open(errors="replace").read(20000)
        found = re.search(r'revision\s*:\s*"\$Revision:\s*([\d.]+)', head)
        if not found or found[1] != REVISION:
            check.fail(f"{where}: {path} carries revision {found[1] if found else 'none'}, not {REVISION}")
            return
    if kind == "tech":
        text = resolved.read_text(errors="replace")
        layer = re.search(r"^\s*LAYER\s+TopMetal1\s*\n(.*?)^\s*END\s+TopMetal1", text, re.M | re.S)
        pitch = layer and re.search(r"^\s*PITCH\s+([\d.]+)", layer[1], re.M)
        if not pitch or abs(float(pitch[1]) - TOPMETAL1_PITCH) > 1e-6:
            check.fail(f"{where}: {path} gives TopMetal1 pitch {pitch[1] if pitch else 'none'}, "
                       f"not {TOPMETAL1_PITCH} of revision {REVISION}")
            return
    check.ok(f"{where}: {path} ({kind}, revision {REVISION})")


def flow_values(config, root):
    """The flow's values of FLOW_VARIABLES for one configuration, as OpenROAD-flow-scripts sets them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
                   f"DESIGN_CONFIG={Path(config).resolve()}", f"WORK_HOME={work}", f"PROJECT_ROOT={root}"]
        command += [f"print-{name}" for name in FLOW_VARIABLES]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600,
                                env=os.environ | {"TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise RuntimeError(f"{config}: the flow's print targets failed: {result.stderr.strip()[-500:]}")
    values = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^([A-Z_]+):\s?(.*)$", line)
        if found and found[1] in FLOW_VARIABLES:
            values[found[1]] = found[2].split()
    missing = [name for name in FLOW_VARIABLES if name not in values]
    if missing:
        raise RuntimeError(f"{config}: no value printed for {' '.join(missing)}")
    return values


def judge_flow(check, config, values, folder):
    for name in FLOW_VARIABLES:
        views = [path for path in values[name] if kind_of(path)]
        if not any(kind_of(path) == FLOW_KINDS[name] for path in views):
            check.fail(f"{config} {name}: names no {FLOW_KINDS[name]} cell view ({' '.join(values[name]) or 'empty'})")
            continue
        for path in views:
            judge_view(check, f"{config} {name}", path, kind_of(path), folder)


def judge_signoff(check, config, root, folder):
    data = tomllib.loads(Path(config).read_text())
    include = data.get("include")
    includes = [include] if isinstance(include, str) else include or []
    locked = []
    for name in includes:
        limits = tomllib.loads((root / name).read_text())
        locked += [corner["name"] for corner in limits.get("corner", [])]
    if not locked:
        check.fail(f"{config}: no locked corner found in {' '.join(includes) or 'no include'}")
    given = {corner.get("name"): corner for corner in data.get("corner", [])}
    for name in locked:
        lib = given.get(name, {}).get("lib")
        if not lib:
            check.fail(f"{config} corner {name}: no lib, so sign-off reads its default cell Liberty")
            continue
        for path in [lib] if isinstance(lib, str) else lib:
            expanded = os.path.expandvars(path)
            if kind_of(expanded) != "lib":
                check.fail(f"{config} corner {name}: {path} is not a cell Liberty")
                continue
            judge_view(check, f"{config} corner {name}", root / expanded, "lib", folder)
    platform = data.get("platform", {})
    for key, kinds in PLATFORM_KINDS.items():
        paths = [os.path.expandvars(path) for path in platform.get(key, [])]
        if not paths:
            check.fail(f"{config} [platform] {key}: not given, so sign-off reads its default views")
            continue
        for kind in kinds:
            if not any(kind_of(path) == kind for path in paths):
                check.fail(f"{config} [platform] {key}: names no {kind} cell view")
        for path in paths:
            if kind_of(path):
                judge_view(check, f"{config} [platform] {key}", root / path, kind_of(path), folder)
            else:
                check.fail(f"{config} [platform] {key}: {path} is not a cell view")


def judge_scripts(check, files):
    for name in files:
        for number, line in enumerate(Path(name).read_text(errors="replace").splitlines(), 1):
            if PLATFORM_VIEW.search(line):
                check.fail(f"{name}:{number}: names a cell view of the flow's platform folder")
    check.ok(f"{len(files)} project scripts scanned for cell views of the flow's platform folder")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flow", nargs="*", default=[])
    parser.add_argument("--signoff", nargs="*", default=[])
    parser.add_argument("--scan", nargs="*", default=[])
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = Path(args.root).resolve()
    check = Check()
    try:
        if not args.flow or not args.signoff:
            raise RuntimeError("give at least one flow and one sign-off configuration")
        folder, revision = kit_folder()
        if revision != REVISION:
            check.fail(f"the kit's standard cells in {folder} are revision {revision}, not {REVISION}")
        else:
            check.ok(f"kit folder {folder}: revision {revision}")
        with concurrent.futures.ThreadPoolExecutor() as pool:
            flows = dict(zip(args.flow, pool.map(lambda config: flow_values(config, root), args.flow)))
        for config, values in flows.items():
            judge_flow(check, config, values, folder)
        for config in args.signoff:
            judge_signoff(check, config, root, folder)
        judge_scripts(check, args.scan)
    except Exception as error:  # A check that cannot run fails.
        print(f"ERROR {error}")
        print("KIT VIEWS CHECK FAIL: the check could not run")
        return 1
    if check.failures:
        print(f"KIT VIEWS CHECK FAIL: {check.failures} findings")
        return 1
    print("KIT VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
