#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : trace scan chains and write the shift testbench
# =============================================================================

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(__file__))
from asap7_netlist import Connectivity, NetlistError, kit_liberty_files, read_cell_pins, read_netlist

CHAINS = 16
PATTERN_BITS = 96

# Scan inputs change and scan outputs are compared in the middle of the low
# phase. A bit shifted in ahead of edge k reaches scan_out after edge
# k + length - 1, so it is compared ahead of edge k + length.
TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

{declarations}

  reg [{bits}-1:0] pattern [0:{chains}-1];
  integer length [0:{chains}-1];
  reg inverting [0:{chains}-1];
  integer mismatches [0:{chains}-1];
  integer checked [0:{chains}-1];
  integer cycle;
  integer chain;
  integer position;
  reg expected;

  {top} dut (
{connections}
  );

  initial begin
{unknown}
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
{setup}
    for (chain = 0; chain < {chains}; chain = chain + 1) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // Outputs are read and inputs change in the middle of the low phase, half
    // a phase from either clock edge. Changed at the rising edge, as before,
    // scan_in raced the clock: in this zero-delay netlist a chain whose first
    // scan input sits behind more hold buffers than the clock tree has levels
    // took the old value and read one cycle late.
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{quarter};
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        position = cycle - length[chain];
        if (length[chain] > 0 && position >= 0 && position < {bits}) begin
          expected = pattern[chain][position] ^ inverting[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit %0d reads %b, expected %b", chain, position, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        scan_in[chain] = cycle < {bits} ? pattern[chain][cycle] : 1'b0;
      end
      #{quarter};
      clk = 1'b1;
      #{half};
      clk = 1'b0;
    end

    for (chain = 0; chain < {chains}; chain = chain + 1)
      $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain],
               mismatches[chain]);
    $finish;
  end

endmodule
"""


def classify(cell_pins, sequential):
    """Return the buffers and inverters, the scan flip-flops and the lockup latches."""
    passing = {}
    scan = {}
    latches = {}
    for cell, pins in cell_pins.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if cell in sequential:
            if "SI" in pins and "SE" in pins and len(outputs) == 1:
                scan[cell] = (outputs[0][0], outputs[0][0].endswith("N"))
            elif cell.startswith(("DLL", "DHL")) and len(outputs) == 1:
                latches[cell] = ("D", outputs[0][0])
            continue
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", outputs[0][1])
            if function == inputs[0]:
                passing[cell] = (inputs[0], outputs[0][0], False)
            elif function == "!" + inputs[0]:
                passing[cell] = (inputs[0], outputs[0][0], True)
    return passing, scan, latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lhotse_sbuf")
    parser.add_argument("--report", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    arguments = parser.parse_args()

    # Netlist and cells
    cell_pins, sequential = read_cell_pins(kit_liberty_files())
    module = read_netlist(arguments.netlist, arguments.top)
    nets = Connectivity(module, cell_pins)
    passing, scan, latches = classify(cell_pins, sequential)
    ports = {name: (direction, msb, lsb) for name, direction, msb, lsb in module.ports}
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise NetlistError(f"port {port} is missing from {module.name}")
    if ports["scan_in"][1:] != (CHAINS - 1, 0) or ports["scan_out"][1:] != (CHAINS - 1, 0):
        raise NetlistError(f"scan_in and scan_out must be [{CHAINS - 1}:0]")
    port_nets = {}
    for index in range(CHAINS):
        port_nets.setdefault(nets.find(f"scan_out[{index}]"), []).append(index)

    # Chain trace
    def successors(net, inverted):
        """Scan inputs and chain outputs reached from a net through buffers, inverters and latches."""
        found = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in port_nets.get(net, []):
                found.append(("port", index, inverted))
            for instance, pin, _ in nets.loads.get(net, []):
                cell = nets.cells[instance]
                if cell in passing and pin == passing[cell][0]:
                    output = nets.net(instance, passing[cell][1])
                    if output is not None:
                        queue.append((output, inverted ^ passing[cell][2]))
                elif cell in latches and pin == latches[cell][0]:
                    output = nets.net(instance, latches[cell][1])
                    if output is not None:
                        queue.append((output, inverted))
                elif cell in scan and pin == "SI":
                    found.append(("flop", instance, inverted))
        return found

    chains = []
    errors = []
    on_chain = {}
    for index in range(CHAINS):
        flops = []
        inverted = False
        net = nets.find(f"scan_in[{index}]")
        last = f"scan_in[{index}]"
        while True:
            found = successors(net, inverted)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(str(item[1]) for item in found)
                errors.append(f"chain {index}: {last} reaches {what}")
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != index:
                    errors.append(f"chain {index}: ends at scan_out[{target}]")
                chains.append((index, flops, inverted))
                break
            if target in on_chain:
                errors.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            output, inverting = scan[nets.cells[target]]
            inverted ^= inverting
            net = nets.net(target, output)
            last = target
            if net is None:
                errors.append(f"chain {index}: {target} output is unconnected")
                break

    # Registers left out
    registers = [name for name, cell in nets.cells.items() if cell in sequential and "_ASAP7_75t_" in cell
                 and not cell.startswith("ICG") and cell not in latches]
    unchained = [name for name in registers if name not in on_chain]
    for name in unchained[:10]:
        errors.append(f"register {name} ({nets.cells[name]}) is on no chain")

    # Report
    lengths = [len(flops) for _, flops, _ in chains]
    with open(arguments.report, "w") as handle:
        handle.write(f"{'chain':>5}  {'length':>6}  {'inverting':>9}  {'first':<40}  last\n")
        for index, flops, inverted in chains:
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            handle.write(f"{index:>5}  {len(flops):>6}  {str(inverted).lower():>9}  {first:<40}  {last}\n")
        for error in errors:
            handle.write(f"error: {error}\n")
    print(f"FIGURE scan_registers {len(registers)}")
    print(f"FIGURE scan_unchained_registers {len(unchained)}")
    if lengths:
        print(f"FIGURE scan_chain_length_min {min(lengths)}")
        print(f"FIGURE scan_chain_length_max {max(lengths)}")

    # Testbench
    # Each chain gets its own pseudo-random pattern. The fixed seed keeps reruns comparable.
    generator = random.Random(1)
    traced = {index: (len(flops), inverted) for index, flops, inverted in chains}
    declarations = []
    connections = []
    unknown = []
    for name, direction, msb, lsb in module.ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        declarations.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            unknown.append(f"    {name} = 'x;")
    setup = []
    for index in range(CHAINS):
        length, inverted = traced.get(index, (-1, False))
        pattern = "".join(generator.choice("01") for _ in range(PATTERN_BITS))
        setup += [f"    pattern[{index}] = {PATTERN_BITS}'b{pattern};",
                  f"    length[{index}] = {length};",
                  f"    inverting[{index}] = 1'b{int(inverted)};"]
    cycles = max(lengths, default=0) + PATTERN_BITS + 2
    text = TESTBENCH.format(top=module.name, chains=CHAINS, bits=PATTERN_BITS, cycles=cycles,
                            half=arguments.period_ns / 2, quarter=arguments.period_ns / 4, declarations="\n".join(declarations),
                            connections=",\n".join(connections), unknown="\n".join(unknown),
                            setup="\n".join(setup))
    with open(arguments.testbench, "w") as handle:
        handle.write(text)

    for error in errors:
        print(f"error: {error}")
    return 1 if errors or len(chains) != CHAINS else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        sys.exit(2)
