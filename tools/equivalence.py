#!/usr/bin/env python3
# Netlist against RTL equivalence

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "SLVT", "RVT"]
MACROS = (os.environ.get("SYNTH_MACROS") or "fakeram7_64x256 fakeram_256x64").split()
SCAN_OUTPUTS = ["scan_out"]
SYNTH_TOOL = os.environ.get("SYNTH_TOOL", "gatesyn")
EQUIVALENCE_TOOL = os.environ.get("EQUIVALENCE_TOOL", "eqcheck")


def say(text):
    print(f"equivalence: {text}", flush=True)


def libraries():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(f for f in os.listdir(lib_dir)
                           if f.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_"))
            if len(found) != 1:
                sys.exit(f"equivalence: expected one {group} {flavour} SS library in {lib_dir}, found {found}")
            files.append(os.path.join(lib_dir, found[0]))
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in MACROS]
    return files


def unpack(files, folder):
    # Give the checker plain Liberty, since the kit ships most of it compressed
    os.makedirs(folder, exist_ok=True)
    plain = []
    for path in files:
        name = os.path.basename(path)
        if name.endswith(".gz"):
            target = os.path.join(folder, name[:-3])
            subprocess.run(f"gzip -dc '{path}' > '{target}'", shell=True, check=True)
        else:
            target = os.path.join(folder, name)
            shutil.copyfile(path, target)
        plain.append(target)
    return plain


def drop_outputs(source, target, top, ports):
    # Turn scan outputs into internal wires, since the chains that drive them are not in the RTL
    text = open(source).read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equivalence: {source} lacks one of the ports {ports}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port} in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL of a design description.")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is the reference")
    parser.add_argument("--stages", default="build/synth/stages", help="inner stages of synthesis, used as hints")
    parser.add_argument("--work", default="build/equivalence")
    args = parser.parse_args()

    os.chdir(ROOT)
    design = json.load(open(args.design))
    top = design["top"]
    if not os.path.isfile(args.netlist):
        sys.exit(f"equivalence: no netlist at {args.netlist}")
    if not os.path.isdir(args.stages):
        sys.exit(f"equivalence: no synthesis stages at {args.stages}")

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    say(f"{args.netlist} against the RTL of {top}, in {work}")

    # Write the reference from the RTL
    kit = libraries()
    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "reference.findings")
    command = [SYNTH_TOOL, "ref", "--top", top, "--threads", "4", "-o", reference, "--findings", findings]
    for path in kit:
        command += ["--lib", path]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += design["files"]
    say("writing the reference")
    if subprocess.run(command).returncode != 0:
        sys.exit("equivalence: the reference could not be written")

    # Let an x of the RTL take any value where the RTL leaves one open
    kinds = {line.split()[0] for line in open(findings) if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        say(f"the RTL leaves values open ({', '.join(open_values)}), so an x of the reference may take any value")

    # Copy the netlist without the scan outputs, and the hints
    drop_outputs(args.netlist, os.path.join(inputs, "netlist.v"), top, SCAN_OUTPUTS)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    plain = unpack(kit, os.path.join(inputs, "lib"))

    # Fill in the job
    job = open(os.path.join(ROOT, "tools/equivalence.yaml")).read()
    job = job.replace("@TOP@", top)
    job = job.replace("@LIBERTY@", ", ".join(f"'{os.path.relpath(path, work)}'" for path in plain))
    job = job.replace("golden_x: free", f"golden_x: {golden_x}")
    open(os.path.join(work, "job.yaml"), "w").write(job)

    say("running the proof")
    result = subprocess.run([EQUIVALENCE_TOOL, "--config", "job.yaml"], cwd=work)
    if result.returncode == 0:
        say(f"PASS: {args.netlist} is equivalent to the RTL")
        return 0
    meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
               5: "the checker could not run"}.get(result.returncode, "unknown exit")
    say(f"FAIL: exit {result.returncode} ({meaning}); see {work}/eqcheck.log and {work}/report.json")
    return 1


if __name__ == "__main__":
    sys.exit(main())
