# Equivalence job inputs

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import string
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CORNER = "slow_1p08V_125C"
SRAMS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
IO_LIB = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib")
HERE = os.path.dirname(os.path.abspath(__file__))


# Report progress
def say(text):
    print(f"eq: {text}", flush=True)


# Run a tool with its output in a log
def run(command, log):
    say(" ".join(shlex.quote(word) for word in command))
    with open(log, "a") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"eq: exit {result.returncode}, see {log}")


# Take the slow views, the platform's before the kit's
def liberty_files():
    files = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{CORNER}.lib")]
    for sram in SRAMS:
        for folder in (PLATFORM, os.path.join(KIT, "sg13g2_sram")):
            path = os.path.join(folder, "lib", f"{sram}_{CORNER}.lib")
            if os.path.exists(path):
                files.append(path)
                break
        else:
            sys.exit(f"eq: no Liberty view of {sram}")
    return files


# Split the netlist after its module header
def module_header(text):
    head, sep, body = text.partition(");\n")
    if not sep:
        sys.exit("eq: no module header in the netlist")
    return head, sep, body


# Turn output ports into plain wires, as the reference leaves them out
def drop_outputs(text, ports):
    head, sep, body = module_header(text)
    for port in ports:
        names = [name.strip() for name in head.split("(", 1)[1].split(",")]
        body, declared = re.subn(rf"^ output (\[\d+:\d+\] )?{re.escape(port)};",
                                 rf" wire \g<1>{port};", body, count=1, flags=re.M)
        if port not in names or not declared:
            sys.exit(f"eq: the netlist has no output {port}")
        names.remove(port)
        head = head.split("(", 1)[0] + "(" + ",\n    ".join(names)
    return head + sep + body


# Swap the kind of one gate, for a run that has to fail
def swap_gate(text):
    match = re.search(r"^ sg13g2_nand2_1 (\S+)", text, flags=re.M)
    if not match:
        sys.exit("eq: no sg13g2_nand2_1 to swap")
    say(f"instance {match.group(1)} turned from sg13g2_nand2_1 into sg13g2_nor2_1")
    return text[:match.start()] + " sg13g2_nor2_1 " + text[match.start() + len(" sg13g2_nand2_1 "):]


# Declare a port as the RTL does
def declaration(name, port):
    width = len(port["bits"])
    bus = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {port['direction']} {bus}{name};"


# Wrap the partition so that its scan inputs meet nothing
# The top's scan chains end on these pins in the netlist and the RTL ties
# them to ADC data, so they are left out on both sides. The partition's
# own check shows that they are not read while scan_en is low.
def partition_shell(gatesyn, sources, folder):
    ports_file = os.path.join(folder, "part_ports.json")
    run(gatesyn + ["ports", "--top", "ecd_part", "-o", ports_file] + sources, os.path.join(folder, "prepare.log"))
    with open(ports_file) as handle:
        ports = json.load(handle)["modules"]["ecd_part"]["ports"]
    os.remove(ports_file)
    names = list(ports)
    kept = [name for name in names if name != "scan_in"]
    if len(kept) == len(names):
        sys.exit("eq: ecd_part has no scan_in")
    shell = [f"module ecd_part({', '.join(names)});"]
    shell += [declaration(name, ports[name]) for name in names]
    shell.append("  ecd_part_pins pins (" + ", ".join(f".{name}({name})" for name in kept) + ");")
    shell.append("endmodule")
    pins = ["(* blackbox *)", f"module ecd_part_pins({', '.join(kept)});"]
    pins += [declaration(name, ports[name]) for name in kept]
    pins.append("endmodule")
    return "\n".join(shell) + "\n", "\n".join(pins) + "\n"


# Model the signal pads from their Liberty functions
# The checker keeps a library pad as a box, which would stop the scan_en and
# test_mode constants at the pad. Supply pads have no pins and are ignored.
def pad_models(gatesyn, folder):
    models = os.path.join(folder, "io_models.v")
    run(gatesyn + ["models", "--lib", IO_LIB, "-o", models], os.path.join(folder, "prepare.log"))
    with open(models) as handle:
        text = handle.read()
    signal = [match.group(0) for match in re.finditer(r"module (\w+)\((.*?)\);.*?endmodule\n", text, re.S)
              if match.group(2).strip()]
    return "".join(signal)


# Write a whole file
def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "chip"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--swap-gate", action="store_true")
    options = parser.parse_args()

    gatesyn = shlex.split(options.gatesyn)
    with open(options.design) as handle:
        design = json.load(handle)
    top = design["top"]
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eq.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    say(f"{top}: netlist {options.netlist}, job in {folder}")

    # Read the netlist
    with open(options.netlist) as handle:
        netlist = handle.read()
    if options.swap_gate:
        netlist = swap_gate(netlist)

    libraries = liberty_files()
    sources = list(design["files"])
    reference = gatesyn + ["ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
                           "--findings", os.path.join(inputs, "ref.findings"),
                           "--threads", str(options.threads)]
    for library in libraries:
        reference += ["--lib", library]
    candidate = ["in/net.v"]
    stage_extra = None

    if options.level == "part":
        # Leave the scan outputs out of both designs
        reference += ["--remove-port", "scan_out"]
        netlist = drop_outputs(netlist, ["scan_out"])
    else:
        # Put the partition shell and the pad models in place
        shell, pins = partition_shell(gatesyn, ["rtl/common/ecd_pkg.sv", "rtl/part/ecd_part.sv"], inputs)
        signal_pads = pad_models(gatesyn, inputs)
        write(os.path.join(inputs, "part_shell.v"), shell)
        write(os.path.join(inputs, "part_pins.v"), pins)
        write(os.path.join(inputs, "pad_cells.v"), signal_pads)

        # Let the bond pads only read their nets
        # They have no Liberty view, and the checker refuses an ignored cell
        # whose pin stands on a port.
        write(os.path.join(inputs, "bondpad.v"),
              "module bondpad_70x70(pad);\n  input pad;\n  wire open;\n  assign open = pad;\nendmodule\n")
        sources = [source for source in sources if not source.endswith("rtl/part/ecd_part.sv")]
        sources += [os.path.join(inputs, name) for name in ("part_shell.v", "part_pins.v", "io_models.v")]
        reference += ["--blackbox", "ecd_part_pins"]
        candidate += ["in/part_shell.v", "in/pad_cells.v", "in/bondpad.v"]
        stage_extra = (shell, signal_pads + pins)

    # Write the reference and the netlist copy
    run(reference + sources, os.path.join(inputs, "prepare.log"))
    write(os.path.join(inputs, "net.v"), netlist)
    with open(os.path.join(inputs, "ref.findings")) as handle:
        for line in handle:
            if line.split(" ", 1)[0] in ("x", "z", "undriven", "full_case", "parallel_case", "latch", "stop"):
                say(f"finding: {line.strip()}")

    # Copy the stages of synthesis as hints
    # At the chip they get the same shell and pads as the designs, else the
    # checker reads no stage and the search runs out of time.
    stages = os.path.join(inputs, "stages")
    shutil.copytree(options.stages, stages)
    if stage_extra:
        shell, tail = stage_extra
        box = re.compile(r"\(\* blackbox \*\)\nmodule ecd_part\(.*?endmodule\n", re.S)
        for path in glob.glob(os.path.join(stages, "*.v")):
            with open(path) as handle:
                text = handle.read()
            write(path, box.sub(lambda match: shell, text) + tail)

    # Write the job
    with open(os.path.join(HERE, f"{options.level}.job")) as handle:
        template = string.Template(handle.read())
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    write(os.path.join(folder, "job.yaml"), template.substitute(
        top=top,
        candidate=quoted(candidate + ["in/ref.v.boxes"]),
        liberty=quoted(libraries),
        clocks=quoted(clock["port"] for clock in design["clocks"]),
        budget=options.budget,
        threads=options.threads,
    ))
    say(f"wrote {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
