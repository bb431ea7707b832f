#!/usr/bin/env python3
import argparse
import os
import re
import sys

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

# Verilator reads no UDP tables, so its models replace the few the cells use by plain modules.
VERILATOR_PRIMITIVES = """
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""


def fail(message):
    sys.exit(f"cell_models: {message}")


def read_blocks(path):
    text = open(path).read()
    modules = {}
    for body in re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
        modules[re.match(r"module\s+(\w+)", body).group(1)] = body
    primitives = {}
    for body in re.findall(r"^primitive\s+\w+.*?^endprimitive", text, re.S | re.M):
        primitives[re.match(r"primitive\s+(\w+)", body).group(1)] = body
    if len(modules) != len(re.findall(r"^module\s", text, re.M)):
        fail(f"{path}: module blocks could not be separated")
    return modules, primitives


def rework(body, verilator):
    # Timing checks go, and the delayed copies of the inputs become plain aliases, so that the
    # function does not rest on a simulator's handling of $setuphold.
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.S | re.M)
    inputs = set()
    for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M):
        inputs.update(name.strip() for name in line.split(","))
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)) & inputs)
    aliases = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    body = re.sub(r"^endmodule", aliases + "endmodule", body, flags=re.M)
    if verilator:
        if re.search(r"^\s*altos_(dff_sr|dff_r|dff_s|latch_)", body, re.M):
            return None
        body = re.sub(r"^\s*altos_dff_err\s*\(.*?\);\s*$", "", body, flags=re.M)
        counter = iter(range(1000))
        body = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda m: f"{m.group(1)}{m.group(2)} u_{m.group(2)}_{next(counter)} (",
                      body, flags=re.M)
        body = body.replace("reg notifier;", "wire notifier = 1'b0;")
        body = re.sub(r"(\bwire\s+[^;]*\bxcr_0\b[^;]*;)", r"\1\n\tassign xcr_0 = 1'b0;", body)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--cells", nargs="*", help="write only these cells (full names)")
    parser.add_argument("--verilator", action="store_true")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    modules = {}
    primitives = {}
    for source in SOURCES:
        path = os.path.join(model_dir, source)
        if not os.path.isfile(path):
            fail(f"missing platform model {path}")
        found, udps = read_blocks(path)
        if not found:
            fail(f"no module in {path}")
        modules.update(found)
        for name, body in udps.items():
            primitives.setdefault(name, body)

    wanted = set(args.cells) if args.cells else None
    out = ["`timescale 1ns/10ps", ""]
    out.append(VERILATOR_PRIMITIVES if args.verilator else "\n\n".join(primitives.values()))
    written = set()
    for name, body in modules.items():
        match = re.fullmatch(r"(\w+)_ASAP7_75t_R", name)
        if not match:
            fail(f"unexpected model name {name}")
        for flavour in args.flavours:
            cell = f"{match.group(1)}_ASAP7_75t_{flavour}"
            if wanted is not None and cell not in wanted:
                continue
            reworked = rework(body, args.verilator)
            if reworked is None:
                continue
            out.append("`celldefine")
            out.append(re.sub(rf"\b{name}\b", cell, reworked, count=1))
            out.append("`endcelldefine\n")
            written.add(cell)
    if wanted is not None and wanted - written:
        fail("no platform model for " + ", ".join(sorted(wanted - written)))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"cell_models: {len(written)} cells in {args.out}")


if __name__ == "__main__":
    main()
