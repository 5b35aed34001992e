#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_eco.py   Base and faulty ECO layout for the target check
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import re

ROW = 270
SITE = 54


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

def base_layout():
    cells = {}
    nets = {}

    def place(name, master, column, row, connections):
        cells[name] = {"master": master, "x": 2160 + column * 20 * SITE, "y": 2160 + row * ROW,
                       "orient": "N" if row % 2 == 0 else "FS", "pins": connections}
        for pin, net in connections.items():
            nets.setdefault(net, []).append((name, pin))

    # Clock tree, memory clock and clock gate
    place("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_R", 0, 10, {"A": "clk_core", "Y": "clknet_0_clk_core"})
    for leaf in range(2):
        place("clkbuf_leaf_%d_clk_core" % leaf, "BUFx6f_ASAP7_75t_SL", 2, 4 + 12 * leaf,
              {"A": "clknet_0_clk_core", "Y": "clknet_leaf_%d_clk_core" % leaf})
    place("macro_clock_buffer0", "BUFx16f_ASAP7_75t_R", 12, 20, {"A": "clknet_0_clk_core", "Y": "macro_clock"})
    place("u_stage.u_gate.u_icg", "ICGx2_ASAP7_75t_R", 4, 16,
          {"CLK": "clknet_leaf_1_clk_core", "ENA": "enable", "SE": "scan_en", "GCLK": "gated_clock"})

    # Eight scan flops, each behind three cells of logic
    previous = "data_in"
    for stage in range(8):
        row = 2 * stage + 1
        place("u_logic_%d_a" % stage, "INVx1_ASAP7_75t_R", 6, row, {"A": previous, "Y": "n%d_a" % stage})
        place("u_logic_%d_b" % stage, "NAND2x1_ASAP7_75t_R", 7, row,
              {"A": "n%d_a" % stage, "B": "enable", "Y": "n%d_b" % stage})
        place("u_logic_%d_c" % stage, "BUFx2_ASAP7_75t_R", 8, row, {"A": "n%d_b" % stage, "Y": "d%d" % stage})
        place("u_stage.data[%d]" % stage, "SDFHx1_ASAP7_75t_R", 9, row,
              {"CLK": "clknet_leaf_0_clk_core" if stage < 4 else "gated_clock", "D": "d%d" % stage,
               "SE": "scan_en", "SI": previous, "QN": "q%d" % stage})
        previous = "q%d" % stage
    place("output1", "BUFx2_ASAP7_75t_R", 11, 0, {"A": previous, "Y": "data_out"})

    # One memory on its own clock buffer
    cells["u_bank.u_ram"] = {"master": "fakeram_256x128", "x": 30240, "y": 8100, "orient": "N",
                             "pins": {"clk": "macro_clock"}}
    nets["macro_clock"].append(("u_bank.u_ram", "clk"))

    ports = {"clk_core": ("INPUT", 3612), "scan_en": ("INPUT", 4572), "enable": ("INPUT", 5532),
             "data_in": ("INPUT", 6492), "data_out": ("OUTPUT", 7452)}
    for port in ports:
        nets.setdefault(port, []).insert(0, ("PIN", port))
    return {"cells": cells, "nets": nets, "ports": ports}


# ----------------------------------------------------------------------------
# ECO layout with its faults
# ----------------------------------------------------------------------------

def eco_layout(base):
    layout = copy.deepcopy(base)
    cells, nets = layout["cells"], layout["nets"]

    def reconnect(name, pin, net):
        old = cells[name]["pins"][pin]
        nets[old].remove((name, pin))
        nets.setdefault(net, []).append((name, pin))
        cells[name]["pins"][pin] = net

    # Allowed: two hold buffers, a resize and a Vt swap
    for number, stage in ((1, 2), (2, 5)):
        driver = "u_logic_%d_c" % stage
        reconnect(driver, "Y", "hold_net%d" % number)
        cells["hold%d" % number] = {"master": "BUFx2_ASAP7_75t_R", "x": cells[driver]["x"] + 10 * SITE,
                                    "y": cells[driver]["y"], "orient": cells[driver]["orient"],
                                    "pins": {"A": "hold_net%d" % number, "Y": "d%d" % stage}}
        nets["hold_net%d" % number].append(("hold%d" % number, "A"))
        nets["d%d" % stage].append(("hold%d" % number, "Y"))
    cells["u_logic_1_a"]["master"] = "INVx2_ASAP7_75t_R"
    cells["u_logic_3_b"]["master"] = "NAND2x1_ASAP7_75t_L"

    # Faults: a flop and two cells moved (3 of 39), a clock buffer resized
    for name in ("u_stage.data[2]", "u_logic_4_a", "u_logic_6_c"):
        cells[name]["x"] += 5 * SITE
    cells["clkbuf_leaf_0_clk_core"]["master"] = "BUFx8_ASAP7_75t_SL"
    return layout


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def write_def(path, layout, description, faults=None):
    physical = [("TAP_TAPCELL_ROW_0_0", "TAPCELL_ASAP7_75t_R", "FIXED", 1080, 2160),
                ("FILLER_0_1", "FILLER_ASAP7_75t_R", "PLACED", 2052, 2160)]
    with open(path, "w") as handle:
        handle.write("# %s   %s\n" % (os.path.basename(path), description))
        if faults:
            handle.write("# Faults: %s.\n" % faults)
        handle.write("# Written by tests/cases/make_bad_eco.py, which is the file to edit.\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN gummite_dde ;\n")
        handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 60480 99900 ) ;\n")
        handle.write("COMPONENTS %d ;\n" % (len(layout["cells"]) + len(physical)))
        for name, cell in layout["cells"].items():
            status = "FIXED" if cell["master"].startswith("fakeram") else "PLACED"
            handle.write("    - %s %s + %s ( %d %d ) %s ;\n"
                         % (escaped(name), cell["master"], status, cell["x"], cell["y"], cell["orient"]))
        for name, master, status, x, y in physical:
            handle.write("    - %s %s + %s ( %d %d ) N ;\n" % (name, master, status, x, y))
        handle.write("END COMPONENTS\nPINS %d ;\n" % len(layout["ports"]))
        for port, (direction, y) in layout["ports"].items():
            handle.write("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n" % (port, port, direction))
            handle.write("      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 %d ) N ;\n" % y)
        handle.write("END PINS\nNETS %d ;\n" % len(layout["nets"]))
        for net, connections in layout["nets"].items():
            use = " + USE CLOCK" if net.startswith(("clk", "macro_clock", "gated")) else ""
            handle.write("    - %s %s%s ;\n" % (net, " ".join("( %s %s )" % (escaped(instance), pin)
                                                            for instance, pin in connections), use))
        handle.write("END NETS\nEND DESIGN\n")


def write_verilog(path, layout):
    ports = layout["ports"]
    wires = sorted(net for net in layout["nets"] if net not in ports)
    with open(path, "w") as handle:
        handle.write("// " + "-" * 76 + "\n")
        handle.write("// %s   Cells of the bad ECO layout\n" % os.path.basename(path))
        handle.write("// " + "-" * 76 + "\n")
        handle.write("// Written by tests/cases/make_bad_eco.py, which is the file to edit.\n\n")
        handle.write("module gummite_dde (%s);\n" % ", ".join(ports))
        for port, (direction, _) in ports.items():
            handle.write(" %s %s;\n" % (direction.lower(), port))
        handle.write("\n" + "".join(" wire %s;\n" % net for net in wires) + "\n")
        for name, cell in layout["cells"].items():
            label = name if re.match(r"^[A-Za-z_]\w*$", name) else "\\%s " % name
            pins = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in cell["pins"].items())
            handle.write(" %s %s (%s);\n" % (cell["master"], label, pins))
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    base = base_layout()
    eco = eco_layout(base)
    write_def(os.path.join(args.out, "bad_eco_base.def"), base, "Base layout of the bad ECO case")
    write_def(os.path.join(args.out, "bad_eco.def"), eco, "ECO layout with deliberate frozen-cell faults",
              "a flop and two other cells moved (3 of 39 base instances), a clock buffer resized")
    write_verilog(os.path.join(args.out, "bad_eco.v"), eco)


if __name__ == "__main__":
    main()
