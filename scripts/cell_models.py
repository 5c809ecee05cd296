#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.02


# The kit models only its RVT cells, and LVT and SLVT cells behave the same, so each
# module is written once a flavour. Without specify blocks every cell has zero delay, and a
# flop behind a deeper clock tree would take its neighbour's new output in the same edge, so
# flop outputs get a small delay.
def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models for every threshold voltage")
    parser.add_argument("models", help="the kit's verilog/stdcell folder")
    parser.add_argument("output")
    arguments = parser.parse_args()

    files = sorted(Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise SystemExit(f"FAIL cell models: none in {arguments.models}")
    parts = []
    for path in files:
        text = path.read_text()
        for found in re.finditer(r"`ifdef\s+_udp_def_\w+.*?`endif", text, re.S):
            parts.append(found[0])
        for found in re.finditer(r"`celldefine\s*\n(module\s+(\w+)_ASAP7_75t_R\b.*?endmodule)\s*\n`endcelldefine", text, re.S):
            body, name = found[1], found[2]
            if name.startswith(("DFF", "SDF")):
                body = re.sub(r"\bbuf\s*\((QN?),", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1,", body)
            for flavour in FLAVOURS:
                parts.append("`celldefine\n" + body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1) + "\n`endcelldefine")
    Path(arguments.output).write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(parts) + "\n")
    print(f"{arguments.output}: {sum(part.startswith('`celldefine') for part in parts)} cell models")


if __name__ == "__main__":
    main()
