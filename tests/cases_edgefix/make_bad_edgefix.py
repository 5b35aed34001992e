#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_edgefix.py   Functional ECO layout with a change off its list
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases"))
from make_bad_eco import SITE, base_layout, write_def, write_verilog  # noqa: E402


# ----------------------------------------------------------------------------
# Layout with a listed cone and one change outside it
# ----------------------------------------------------------------------------

def edgefix_layout(base):
    layout = copy.deepcopy(base)
    cells, nets = layout["cells"], layout["nets"]

    def remove(name):
        for pin, net in cells[name]["pins"].items():
            nets[net].remove((name, pin))
        del cells[name]

    # Listed: the buffer before flop 3 gives way to a NAND gate of the cone
    old = cells["u_logic_3_c"]
    remove("u_logic_3_c")
    cells["edgefix_1"] = {"master": "NAND2x1_ASAP7_75t_R", "x": old["x"] + SITE, "y": old["y"],
                          "orient": old["orient"], "pins": {"A": "n3_b", "B": "enable", "Y": "d3"}}
    for pin, net in cells["edgefix_1"]["pins"].items():
        nets[net].append(("edgefix_1", pin))

    # Fault: a cell of stage 6 is removed, and the list does not name it
    remove("u_logic_6_c")
    nets["n6_b"].append(("u_stage.data[6]", "D"))
    nets["d6"].remove(("u_stage.data[6]", "D"))
    cells["u_stage.data[6]"]["pins"]["D"] = "n6_b"
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    layout = edgefix_layout(base_layout())
    write_def(os.path.join(args.out, "bad_edgefix.def"), layout,
              "Functional ECO layout with a change outside its allowed list",
              "u_logic_6_c removed, which the list does not name")
    write_verilog(os.path.join(args.out, "bad_edgefix.v"), layout)

    # The shared writers name their own generator; these files are this one's
    for name in ("bad_edgefix.def", "bad_edgefix.v"):
        path = os.path.join(args.out, name)
        text = open(path).read().replace("tests/cases/make_bad_eco.py", "tests/cases_edgefix/make_bad_edgefix.py")
        open(path, "w").write(text.replace("Cells of the bad ECO layout", "Cells of the bad edge-fix layout"))
    with open(os.path.join(args.out, "bad_edgefix_allowed.tsv"), "w") as handle:
        handle.write("# Allowed changes of the bad functional ECO case; written by make_bad_edgefix.py.\n")
        handle.write("added\tedgefix_1\tNAND2x1_ASAP7_75t_R\n")
        handle.write("removed\tu_logic_3_c\tBUFx2_ASAP7_75t_R\n")


if __name__ == "__main__":
    main()
