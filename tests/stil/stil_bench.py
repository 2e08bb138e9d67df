#!/usr/bin/env python3
"""Bench that applies a STIL program's cycles to a level's netlist and compares every strobe."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from read_stil import Program, StilError  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stil")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    program = Program(args.stil, with_patterns=False)
except (StilError, OSError) as error:
    sys.exit(f"FAIL stil bench: {error}")

inputs, outputs = program.inputs, program.outputs
if "clk" not in inputs:
    sys.exit("FAIL stil bench: no clk")


def ports(names):
    """Port names with the signal index of each bit, most significant first."""
    result = {}
    for index, name in enumerate(names):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        result.setdefault(base, []).append((bit, index))
    for base, bits in result.items():
        if len(bits) > 1 or bits[0][0] is not None:
            numbers = sorted(bit for bit, _ in bits)
            if numbers != list(range(len(bits))):
                sys.exit(f"FAIL stil bench: port {base} has no bits 0 to {len(bits) - 1}")
            bits.sort(reverse=True)
    return result


def connection(bits, vector):
    if len(bits) == 1 and bits[0][0] is None:
        return f"{vector}[{bits[0][1]}]"
    return "{" + ", ".join(f"{vector}[{index}]" for _, index in bits) + "}"


clock = inputs.index("clk")
scan_ins = [inputs.index(chain["ScanIn"]) for chain in program.chains]
scan_outs = [outputs.index(chain["ScanOut"]) for chain in program.chains]
connections = [f"    .clk(clock)"]
connections += [f"    .{base}({connection(bits, 'drive')})" for base, bits in ports(inputs).items() if base != "clk"]
connections += [f"    .{base}({connection(bits, 'sample')})" for base, bits in ports(outputs).items()]
names = "\n".join(f"      {index}: return \"{name}\";" for index, name in enumerate(outputs))

bench = f"""// Written by tests/stil/stil_bench.py from {os.path.basename(args.stil)}
`timescale 1ns / 1ps

module tcf_stil_tb;

  localparam int INPUTS = {len(inputs)};
  localparam int OUTPUTS = {len(outputs)};
  localparam int CHAINS = {len(program.chains)};
  localparam int CLOCK = {clock};
  localparam int SCAN_IN [CHAINS] = '{{{", ".join(map(str, scan_ins))}}};
  localparam int SCAN_OUT [CHAINS] = '{{{", ".join(map(str, scan_outs))}}};
  localparam int REPORTED = 20;

  logic [INPUTS-1:0] drive;
  logic clock;
  wire [OUTPUTS-1:0] sample;
  byte in_code [INPUTS];
  byte out_code [OUTPUTS];

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  function automatic string output_name(int index);
    case (index)
{names}
      default: return "?";
    endcase
  endfunction

  initial begin
    int file, errors, compared, cycles, loads;
    string kind, ins, outs, path;
    logic expected;

    if (!$value$plusargs("cycles=%s", path)) $fatal(1, "STIL SIM FAIL: no +cycles file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "STIL SIM FAIL: cannot open %s", path);
    errors = 0;
    compared = 0;
    cycles = 0;
    loads = 0;
    clock = 1'b0;
    drive = '0;

    while ($fscanf(file, "%s %s %s", kind, ins, outs) == 3) begin
      if (kind == "S") begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          in_code[SCAN_IN[chain]] = ins.getc(chain);
          out_code[SCAN_OUT[chain]] = outs.getc(chain);
        end
      end else begin
        for (int index = 0; index < INPUTS; index++) in_code[index] = ins.getc(index);
        for (int index = 0; index < OUTPUTS; index++) out_code[index] = outs.getc(index);
        if (kind == "C") begin
          loads++;
          continue;
        end
      end

      // Force, strobe, pulse
      for (int index = 0; index < INPUTS; index++) drive[index] = (in_code[index] == "1");
      clock = 1'b0;
      #24;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (out_code[index] == "L" || out_code[index] == "H") begin
          expected = (out_code[index] == "H");
          compared++;
          if (sample[index] !== expected) begin
            errors++;
            if (errors <= REPORTED)
              $display("STIL SIM MISMATCH cycle %0d (after load %0d, %s): %s is %b, expected %b",
                       cycles, loads, kind, output_name(index), sample[index], expected);
          end
        end
      end
      #4;
      if (in_code[CLOCK] == "P") clock = 1'b1;
      #10;
      clock = 1'b0;
      #2;
      cycles++;
    end
    $fclose(file);

    if (cycles == 0) $display("STIL SIM FAIL: no cycles read from %s", path);
    else if (errors == 0) $display("STIL SIM PASS %0d cycles, %0d strobes compared", cycles, compared);
    else $display("STIL SIM FAIL %0d of %0d strobes differ in %0d cycles", errors, compared, cycles);
    $finish;
  end

endmodule
"""

with open(args.out, "w") as handle:
    handle.write(bench)
print(f"stil bench: {args.out} for {args.top}, {len(inputs)} inputs, {len(outputs)} outputs, {len(program.chains)} chains")
