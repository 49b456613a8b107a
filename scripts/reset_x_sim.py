#!/usr/bin/env python3
"""Four-state simulation of the final netlist: no control output is unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402

CORE_CONTROLS = [f"mem{channel}_valid" for channel in range(4)] + \
                [f"mem{channel}_refresh" for channel in range(4)] + ["cell_valid", "cell_error"]
REGISTER_CONTROLS = ["reg_ack"]

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
{declarations}

  {top} dut (
{connections}
  );

  // The clocks are unrelated, so reg_clk starts off the clk grid.
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #5 reg_clk = ~reg_clk;
  end

  int core_checks;
  int register_checks;
  int unknown;
  bit released;

  initial begin
    repeat ({reset_cycles}) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    released = 1;
    repeat ({check_cycles}) @(posedge clk);
    if (register_checks == 0 || core_checks == 0) $error("RESET X FAIL: nothing was checked");
    else if (unknown != 0) $error("RESET X FAIL: %0d unknown samples", unknown);
    else $display("RESET X PASS: %0d core and %0d register samples", core_checks, register_checks);
    $finish;
  end

  always @(negedge clk) if (rst_n) begin
    core_checks++;
{core_checks}
  end

  always @(negedge reg_clk) if (released) begin
    register_checks++;
{register_checks}
  end
endmodule
"""

CHECK = """    if ($isunknown({name})) begin
      unknown++;
      if (unknown <= 20) $display("UNKNOWN {name} at %0t", $time);
    end"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlist_sim.add_common_arguments(parser)
    parser.add_argument("--reset-cycles", type=int, default=64, help="clk cycles with both resets low")
    parser.add_argument("--check-cycles", type=int, default=400, help="clk cycles checked after the reset")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist, cells, macros, outputs, stub_text = netlist_sim.load(args)
    ports = netlist.top.directions
    missing = [name for name in CORE_CONTROLS + REGISTER_CONTROLS + ["rst_n", "reg_rst_n", "scan_en"]
               if name not in ports]
    if missing:
        fail(f"the netlist lacks {', '.join(missing)}")

    values = {"rst_n": 0, "reg_rst_n": 0, "scan_en": 0}
    declarations, connections = netlist_sim.port_declarations(netlist, values)
    (work / "reset_x_tb.sv").write_text(TESTBENCH.format(
        declarations=declarations, connections=connections, top=args.top,
        reset_cycles=args.reset_cycles, check_cycles=args.check_cycles,
        core_checks="\n".join(CHECK.format(name=name) for name in CORE_CONTROLS),
        register_checks="\n".join(CHECK.format(name=name) for name in REGISTER_CONTROLS)))
    files = netlist_sim.write_file_list(work, "reset_x_tb.sv", args.netlist, cells, macros, stub_text)

    code, log = netlist_sim.run(args.simulator, files, "reset_x_tb", work, "reset_x.log")
    for line in re.findall(r"UNKNOWN .*", log):
        print(line)
    if code != 0 or "RESET X PASS" not in log:
        print("\n".join(log.splitlines()[-10:]))
        fail(f"reset X simulation (exit {code}, log {work / 'reset_x.log'})")
    print(re.search(r"RESET X PASS.*", log).group())


if __name__ == "__main__":
    main()
