"""Simulation models for the LVT and SLVT cells of a netlist, made at run time from the kit's RVT models."""

import glob
import os
import re
import subprocess

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  wire function_enable = {enable};

  always @(CLK or function_enable or SE)
    if (!CLK) enabled = function_enable | SE;

  assign GCLK = CLK & enabled;
endmodule
"""


class Model:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.outputs = []
        self.inputs = []
        self.sequential = False


def kit_files(kit_dir):
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise FileNotFoundError(f"no RVT cell models in {kit_dir}")
    return files


def read_kit(kit_dir):
    models = {}
    for path in kit_files(kit_dir):
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", source, flags=re.S):
            model = Model(match.group(1), [port.strip() for port in match.group(2).split(",") if port.strip()])
            body = match.group(3)
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                names = [name.strip() for name in names.split(",")]
                (model.outputs if direction == "output" else model.inputs).extend(names)
            model.sequential = bool(re.search(r"\baltos_(dff|latch)", body))
            models[model.name] = model
    return models


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as text:
            source = text.read()
        for name, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", source, flags=re.S):
            outputs[name] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header))
    return outputs


def output_pins(kit, macros):
    def outputs_of(master):
        if master in macros:
            return macros[master]
        match = FLAVOUR.match(master)
        base = match.group(1) + "R" if match else master
        if base in kit:
            return set(kit[base].outputs)
        return set()
    return outputs_of


def write_shim(masters, kit, macros, path, gate_enable_low=False):
    """Wrap each LVT and SLVT cell around its RVT twin. Flop outputs get 1 ps so that clock buffers, which
    take no time here, can never let a flop see the new value of the flop before it. With gate_enable_low the
    functional enable of every clock gate is forced low, so that only the test enable opens it."""
    # The enable is held low inside the model, not forced on the port, since a force on a port reaches the
    # whole net outside, which may also carry a scan link or logic.
    enable = "1'b0" if gate_enable_low else "ENA"
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if master in macros:
            continue
        match = FLAVOUR.match(master)
        if master.startswith("ICG") and match:
            lines.append(ICG_MODEL.format(name=master, enable=enable))
            continue
        if not match:
            if master in kit and kit[master].sequential:
                raise ValueError(f"{master} is an RVT register, which the models can't delay")
            if master not in kit and not PHYSICAL.match(master):
                raise ValueError(f"no model for {master}")
            continue
        base = match.group(1) + "R"
        if base not in kit:
            if PHYSICAL.match(master):
                lines += [f"module {master} ();", "endmodule", ""]
                continue
            raise ValueError(f"no RVT model for {master}")
        model = kit[base]
        lines.append(f"module {master} ({', '.join(model.ports)});")
        lines += [f"  output {name};" for name in model.outputs]
        lines += [f"  input {name};" for name in model.inputs]
        if model.sequential:
            lines += [f"  wire {name}_cell;" for name in model.outputs]
            inner = {name: f"{name}_cell" if name in model.outputs else name for name in model.ports}
        else:
            inner = {name: name for name in model.ports}
        connections = ", ".join(f".{name}({inner[name]})" for name in model.ports)
        lines.append(f"  {base} u_cell ({connections});")
        if model.sequential:
            lines += [f"  assign #0.001 {name} = {name}_cell;" for name in model.outputs]
        lines += ["endmodule", ""]
    with open(path, "w") as shim:
        shim.write("\n".join(lines))


def simulate(template, files, top, log_path, extra=()):
    """Run the simulator, whose command line make gives as a template with {files} and {top}."""
    list_path = os.path.splitext(log_path)[0] + ".f"
    with open(list_path, "w") as listing:
        listing.write("\n".join(list(extra) + list(files)) + "\n")
    command = template.format(files=list_path, top=top)
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()
