#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def drop_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        fail(f"no module {top} in the netlist")
    header_end = text.index(");", header.end())
    body_end = text.find("endmodule", header_end)
    port_list = text[header.end():header_end]
    body = text[header_end:body_end]

    entries = port_list.split(",")
    for port in ports:
        matches = [entry for entry in entries if entry.strip() == port]
        if not matches:
            fail(f"{top} has no port {port}")
        entries.remove(matches[0])

        # the port stays as a wire, so the cells that drove it keep their net
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            fail(f"no single output declaration of {port} in {top}")

    return text[:header.end()] + ",".join(entries).rstrip() + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--remove-ports", nargs="*", default=[])
parser.add_argument("--constants", nargs="*", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800)
args = parser.parse_args()

# the checker refuses symbolic links anywhere in a path, and inputs beside the job
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, "in")
if not os.path.isfile(os.path.join(inputs, "reference.v")):
    fail(f"no reference in {inputs}")

with open(args.netlist) as source:
    netlist = source.read()
if args.remove_ports:
    netlist = drop_output_ports(netlist, args.top, args.remove_ports)
with open(os.path.join(inputs, "netlist.v"), "w") as copy:
    copy.write(netlist)

shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

constants = []
for setting in args.constants:
    name, _, value = setting.partition("=")
    if value not in ("0", "1"):
        fail(f"constant {setting} is not NAME=0 or NAME=1")
    constants.append(f"{name}: {value}")

lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    "liberty_files: " + quoted(os.path.realpath(lib) for lib in args.libs),
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: " + quoted(args.clocks),
]

# several clocks need the pulse guard off, so glitches and clock crossings go unchecked
if len(args.clocks) > 1:
    lines.append("control_rule: off")

if constants:
    lines.append("constants: {" + ", ".join(constants) + "}")

lines += [
    "hints: ['in/hints']",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: report.json",
    "log_file: checker.log",
]

with open(os.path.join(folder, "job.yaml"), "w") as job:
    job.write("\n".join(lines) + "\n")
