#!/usr/bin/env python3
# Netlists and parasitics of the small flat timing case

import os
import sys

BANKS = 8

BANK = """// Small stand-in for the bank netlist, two registers and an inverter
// Written by tests/cases/checks/flat_timing/write_case.py

module tapir_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire first;
  wire inverted;

  DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk), .D(d), .QN(first));
  INVx1_ASAP7_75t_L inverter (.A(first), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clk), .D(inverted), .QN(q));
endmodule
"""

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "Tapir-ROB"
*PROGRAM "tests/cases/checks/flat_timing/write_case.py"
*VERSION "1.0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def spef_net(name, driver, loads, cap=0.5, resistance=0.05):
    """One net as a star from its driver: the driver's node and each load get cap fF."""
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {cap * len(nodes):.3f}", "*CONN"]
    lines += [f"*P {node} {direction}" if ":" not in node else f"*I {node} {direction}"
              for node, direction in [(driver, "I" if ":" not in driver else "O")] +
              [(load, "O" if ":" not in load else "I") for load in loads]]
    lines.append("*CAP")
    lines += [f"{index + 1} {node} {cap:.3f}" for index, node in enumerate(nodes)]
    lines.append("*RES")
    lines += [f"{index + 1} {driver} {load} {resistance:.3f}" for index, load in enumerate(loads)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tapir_bank.v"), "w") as handle:
        handle.write(BANK)

    # Top netlist
    lines = ["// Small stand-in for the top netlist: eight bank copies in a row",
             "// Written by tests/cases/checks/flat_timing/write_case.py", "",
             "module tapir_rob (clk, data_in, data_out);", "  input clk;", "  input data_in;", "  output data_out;"]
    lines += [f"  wire link{index};" for index in range(BANKS + 1)]
    lines += ["  wire last;", "", "  DFFHQNx1_ASAP7_75t_L input_reg (.CLK(clk), .D(data_in), .QN(link0));"]
    lines += [f"  tapir_bank u_bank{index} (.clk(clk), .d(link{index}), .q(link{index + 1}));" for index in range(BANKS)]
    lines += [f"  DFFHQNx1_ASAP7_75t_L output_reg (.CLK(clk), .D(link{BANKS}), .QN(last));",
              "  BUFx2_ASAP7_75t_L output_buffer (.A(last), .Y(data_out));", "endmodule", ""]
    with open(os.path.join(folder, "tapir_rob.v"), "w") as handle:
        handle.write("\n".join(lines))

    # Bank parasitics
    text = HEADER.format(design="tapir_bank", ports="clk I\nd I\nq O")
    text += "\n" + spef_net("clk", "clk", ["first_reg:CLK", "second_reg:CLK"])
    text += "\n" + spef_net("d", "d", ["first_reg:D"])
    text += "\n" + spef_net("first", "first_reg:QN", ["inverter:A"])
    text += "\n" + spef_net("inverted", "inverter:Y", ["second_reg:D"])
    text += "\n" + spef_net("q", "second_reg:QN", ["q"])
    with open(os.path.join(folder, "tapir_bank.spef"), "w") as handle:
        handle.write(text)

    # Top parasitics, up to the bank pins
    text = HEADER.format(design="tapir_rob", ports="clk I\ndata_in I\ndata_out O")
    text += "\n" + spef_net("clk", "clk", ["input_reg:CLK", "output_reg:CLK"] +
                            [f"u_bank{index}:clk" for index in range(BANKS)])
    text += "\n" + spef_net("data_in", "data_in", ["input_reg:D"])
    text += "\n" + spef_net("link0", "input_reg:QN", ["u_bank0:d"])
    for index in range(1, BANKS):
        text += "\n" + spef_net(f"link{index}", f"u_bank{index - 1}:q", [f"u_bank{index}:d"])
    text += "\n" + spef_net(f"link{BANKS}", f"u_bank{BANKS - 1}:q", ["output_reg:D"])
    text += "\n" + spef_net("last", "output_reg:QN", ["output_buffer:A"])
    text += "\n" + spef_net("data_out", "output_buffer:Y", ["data_out"])
    with open(os.path.join(folder, "tapir_rob.spef"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
