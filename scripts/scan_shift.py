#!/usr/bin/env python3
"""Scan shift simulation of the final netlist through every chain."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
# cells that pass a chain bit through: buffers, hold delay cells, inverters and
# lockup latches (a latch adds no shift stage)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|DLL)\w*_ASAP7_75t_")


def connections(netlist, outputs):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.top.instances.items():
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()) or len(bits) != 1:
                continue
            loads[netlist.net(bits[0])].append((name, cell, pin))
    return loads


def output_net(netlist, pins, pin):
    bits = pins.get(pin) or []
    return netlist.net(bits[0]) if len(bits) == 1 else None


def trace_chain(netlist, loads, index, port_of_net):
    """Flops of chain `index` from scan_in to scan_out, and the inversions on the way."""
    net = netlist.net(f"scan_in[{index}]")
    order = []
    inversions = 0
    seen = set()
    while True:
        ends = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, parity = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in port_of_net.get(current, ()):
                ends.append(("port", port, parity))
            for name, cell, pin in loads.get(current, ()):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", name, parity))
                elif PASS_THROUGH.match(cell) and pin in ("A", "D"):
                    out_pin = "Q" if cell.startswith("DLL") else "Y"
                    following = output_net(netlist, netlist.top.instances[name][1], out_pin)
                    if following is not None:
                        stack.append((following, parity ^ cell.startswith(("INV", "CKINV"))))
        if len(ends) != 1:
            where = order[-1] if order else f"scan_in[{index}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            return order, inversions, f"after {where} the chain reaches {found}"
        kind, name, parity = ends[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{index}]":
                return order, inversions, f"ends on {name}, not scan_out[{index}]"
            return order, inversions, None
        if name in seen:
            return order, inversions, f"loops back to {name}"
        seen.add(name)
        order.append(name)
        inversions += 1
        net = output_net(netlist, netlist.top.instances[name][1], "QN")
        if net is None:
            return order, inversions, f"{name} has no QN net"


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam logic [63:0] SEED [CHAINS] = '{{{seeds}}};

  {top} dut (
{connections}
  );

  // both clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failures;
  logic [63:0] lfsr;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = SEED[c];
      for (int k = 0; k < CYCLES; k++) begin
        lfsr = {{lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]}};
        stream[c][k] = lfsr[0];
      end
    end
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][0];
    for (int k = 1; k < CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) unknown[c]++;
          else if (scan_out[c] !== (stream[c][k - LENGTH[c]] ^ INVERTS[c])) wrong[c]++;
        end
        scan_in[c] = stream[c][k];
      end
    end
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d inverts %0d checked %0d wrong %0d unknown %0d",
               c, LENGTH[c], INVERTS[c], checked[c], wrong[c], unknown[c]);
      if (checked[c] == 0 || wrong[c] != 0 || unknown[c] != 0) failures++;
    end
    if (failures != 0) $error("SCAN SHIFT FAIL in %0d chains", failures);
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlist_sim.add_common_arguments(parser)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bits", type=int, default=200, help="pattern bits checked past the longest chain")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist, cells, macros, outputs, stub_text = netlist_sim.load(args)
    for port in ("scan_en", "scan_in", "scan_out", "clk", "reg_clk"):
        if port not in netlist.top.directions:
            fail(f"the netlist has no port {port}")
    loads = connections(netlist, outputs)
    port_of_net = defaultdict(list)
    for bit in netlist.port_bits("scan_out"):
        port_of_net[netlist.net(bit)].append(bit)
    flops = {name for name, (cell, _) in netlist.top.instances.items() if SCAN_FLOP.match(cell)}
    plain = [name for name, (cell, _) in netlist.top.instances.items()
             if re.match(r"^DFF\w*_ASAP7_75t_", cell)]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flops, {plain[0]} among them")

    lengths, inverts = [], []
    in_chain = set()
    broken = 0
    for index in range(args.chains):
        order, inversions, problem = trace_chain(netlist, loads, index, port_of_net)
        if problem:
            print(f"chain {index}: {problem}")
            broken += 1
        in_chain.update(order)
        lengths.append(len(order))
        inverts.append(inversions % 2)
        print(f"chain {index}: {len(order)} flops, {inversions} inversions")
    if broken:
        fail(f"{broken} of {args.chains} chains do not run from scan_in to scan_out")
    if in_chain != flops:
        fail(f"{len(flops - in_chain)} of {len(flops)} scan flops are in no chain")

    rng = random.Random(1)
    values = {"scan_en": 1}
    declarations, port_connections = netlist_sim.port_declarations(netlist, values)
    (work / "scan_shift_tb.sv").write_text(TESTBENCH.format(
        declarations=declarations, connections=port_connections, top=args.top,
        chains=args.chains, cycles=max(lengths) + args.bits,
        lengths=", ".join(map(str, lengths)), inverts=", ".join(map(str, inverts)),
        seeds=", ".join(f"64'h{rng.getrandbits(64) | 1:016x}" for _ in range(args.chains))))
    files = netlist_sim.write_file_list(work, "scan_shift_tb.sv", args.netlist, cells, macros, stub_text)

    code, log = netlist_sim.run(args.simulator, files, "scan_shift_tb", work, "scan_shift.log")
    reports = re.findall(r"SCAN chain (\d+) length (\d+) inverts (\d+) checked (\d+) wrong (\d+) unknown (\d+)", log)
    for line in reports:
        print("chain {} shifted: length {}, {} bits checked, {} wrong, {} unknown".format(
            line[0], line[1], line[3], line[4], line[5]))
    if code != 0 or "SCAN SHIFT PASS" not in log or len(reports) != args.chains:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"scan shift simulation (exit {code}, log {work / 'scan_shift.log'})")
    print(f"PASS scan shift: {args.chains} chains, {len(flops)} flops")


if __name__ == "__main__":
    main()
