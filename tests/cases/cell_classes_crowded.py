#!/usr/bin/env python3
# Top crowded with wire buffers

import os
import sys

# The top's limit is 45,000 cells without taps and end caps. This layout
# holds 3 synthesized cells, 2 taps and 45,000 wire buffers that the routing
# stage added, so it misses the limit by 3 and passes every other rule.
WIRES = 45_000
STAGES = ("1_floorplan", "2_grid", "3_scan", "4_place", "5_cts", "6_route", "7_eco", "final")

NETLIST = """module urt_quad(core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire _1_;
  wire _2_;
  INVx1_ASAP7_75t_R _3_ (
    .A(a),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \\u_unit.held$_DFF_P_  (
    .CLK(core_clk),
    .D(_1_),
    .QN(_2_)
  );
  BUFx2_ASAP7_75t_R _4_ (
    .A(_2_),
    .Y(y)
  );
endmodule
"""


def reached(stage, first):
    return STAGES.index(stage) >= STAGES.index(first)


def components(stage):
    cells = [
        ("_3_", "INVx1_ASAP7_75t_R"),
        ("u_unit.held\\$_DFF_P_", "SDFHx1_ASAP7_75t_R" if reached(stage, "3_scan") else "DFFHQNx1_ASAP7_75t_R"),
        ("_4_", "BUFx2_ASAP7_75t_R"),
    ]
    if reached(stage, "2_grid"):
        cells += [("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R"), ("PHY_EDGE_ROW_0_Left_2", "TAPCELL_ASAP7_75t_R")]
    if reached(stage, "6_route"):
        cells += [(f"wire{number}", "BUFx2_ASAP7_75t_R") for number in range(1, WIRES + 1)]
    return cells


def write_def(path, stage):
    cells = components(stage)
    with open(path, "w") as stream:
        stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN urt_quad ;\n')
        stream.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 811944 369090 ) ;\n")
        stream.write(f"COMPONENTS {len(cells)} ;\n")
        for index, (name, master) in enumerate(cells):
            x = 2160 + 54 * 4 * (index % 3000)
            y = 2160 + 270 * (index // 3000)
            stream.write(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        stream.write("END COMPONENTS\nEND DESIGN\n")


def main():
    if len(sys.argv) != 2:
        print("usage: cell_classes_crowded.py FOLDER (writes FOLDER/urt_quad)")
        return 1
    level_dir = os.path.join(sys.argv[1], "urt_quad")
    os.makedirs(level_dir, exist_ok=True)
    print(f"writing the crowded top to {level_dir} ...", flush=True)
    with open(os.path.join(level_dir, "synth.v"), "w") as stream:
        stream.write(NETLIST)
    for stage in STAGES:
        write_def(os.path.join(level_dir, f"{stage}.def"), stage)
    return 0


if __name__ == "__main__":
    sys.exit(main())
