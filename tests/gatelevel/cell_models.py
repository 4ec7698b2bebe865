#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# read_liberty leaves out the integrated clock gates, whose behaviour is a statetable
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(corner):
    files = []
    for vt in VTS:
        for group, release in LIBERTY_GROUPS.items():
            files.append(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib.gz")
        files.append(PLATFORM / f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    return files


def supply_only_macros():
    names = []
    for tag in VTS.values():
        text = (PLATFORM / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef").read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S)
            if all(re.search(r"USE (POWER|GROUND)", pin_body) for _, pin_body in pins):
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()

    files = liberty_files(args.corner)
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        print(f"CELL MODELS FAIL: missing {' '.join(missing)}")
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    generated = output.with_suffix(".yosys.v")
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(map(str, files))
    script += f"; write_verilog -noattr {generated}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env={**os.environ, "TMPDIR": "/tmp"})
    if run.returncode != 0 or not generated.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("CELL MODELS FAIL: yosys read_liberty")
        return 1
    text = generated.read_text()
    modelled = set(re.findall(r"^module (\S+?)\s*\(", text, re.M))

    gates = set()
    for file in files:
        opener = "gzip -dc" if file.suffix == ".gz" else "cat"
        liberty = subprocess.run(f"{opener} {file}", shell=True, capture_output=True, text=True).stdout
        gates.update(re.findall(r"cell \((ICG\w+)\)", liberty))
    extra = [CLOCK_GATE.format(name=name) for name in sorted(gates - modelled)]
    fillers = [name for name in supply_only_macros() if name not in modelled]
    extra += [f"module {name} ();\nendmodule\n" for name in fillers]

    output.write_text(text + "\n" + "\n".join(extra))
    generated.unlink()
    print(f"cell models: {len(modelled)} from Liberty ({args.corner}), {len(gates - modelled)} clock gates, "
          f"{len(fillers)} supply-only cells, in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
