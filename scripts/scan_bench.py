#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Scan shift testbench for a stitched netlist
# ============================================================================
"""Usage: scan_bench.py NETLIST CHAIN_REPORT TESTBENCH"""

import re
import sys

# Both clocks shift at 20 ns. The fabric clock is offset by 5 ns, so
# the two domains never share an edge.
PERIOD_NS = 20
AHB_OFFSET_NS = 5
EXTRA_CYCLES = 100


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains.append((int(fields[0]), fields[1], int(fields[2])))
    if [chain for chain, _, _ in chains] != list(range(len(chains))) or not chains:
        sys.exit(f"{path}: no numbered chain table")
    return chains


def read_ports(path, top="zsc"):
    text = open(path).read()
    head = re.search(r"^module\s+" + top + r"\s*\(", text, re.M)
    if head is None:
        sys.exit(f"{path}: module {top} not found")
    end = text.index("endmodule", head.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;",
                             text[head.end():end], re.M):
        ports.append((match.group(1), match.group(3)))
    return ports


def testbench(chains, ports):
    count = len(chains)
    longest = max(length for _, _, length in chains)
    cycles = longest + EXTRA_CYCLES
    lengths = ", ".join(str(length) for _, _, length in chains)
    on_ahb = "".join("1" if clock == "clk_ahb" else "0" for _, clock, _ in reversed(chains))

    driven = {"clk_pix", "clk_ahb", "rst_pix_n", "rst_ahb_n", "scan_en", "scan_in", "scan_out"}
    connections = [f"    .{name}({name})" for _, name in ports if name in driven]
    connections += [f"    .{name}('0)" for direction, name in ports
                    if direction == "input" and name not in driven]
    connections += [f"    .{name}()" for direction, name in ports
                    if direction == "output" and name not in driven]
    missing = driven - {name for _, name in ports}
    if missing:
        sys.exit("netlist lacks ports: " + " ".join(sorted(missing)))

    return f"""// ============================================================================
// zsc_scan_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module zsc_scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] ON_AHB = {count}'b{on_ahb};

  logic clk_pix   = 1'b0;
  logic clk_ahb   = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int errors  [CHAINS];
  int checked [CHAINS];
  logic started = 1'b0;

  zsc dut (
{(","+chr(10)).join(connections)}
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  always #{PERIOD_NS // 2} clk_pix = ~clk_pix;

  initial begin
    #{AHB_OFFSET_NS};
    forever #{PERIOD_NS // 2} clk_ahb = ~clk_ahb;
  end

  initial begin
    repeat (4) @(negedge clk_pix);
    rst_pix_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
  end

  initial begin
    wait (rst_pix_n && rst_ahb_n);
    repeat (2) @(negedge clk_ahb);
    started = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The bit driven before rising edge n leaves scan_out after edge
  // n + LENGTH - 1, and is read at the falling edge that follows.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire clock = ON_AHB[k] ? clk_ahb : clk_pix;
    logic pattern [CYCLES];

    initial begin
      logic [31:0] state;
      logic        expected;

      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (k + 1));
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[bit_index] = state[0];
      end

      wait (started);
      @(negedge clock);
      scan_in[k] = pattern[0];
      for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
        @(negedge clock);
        if (edge_count >= LENGTH[k]) begin
          expected = pattern[edge_count - LENGTH[k]];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4)
              $display("chain %0d: edge %0d, scan_out %b, expected %b", k, edge_count,
                       scan_out[k], expected);
            errors[k]++;
          end
        end
        if (edge_count < CYCLES) scan_in[k] = pattern[edge_count];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    int failed;

    wait (started);
    repeat (CYCLES + 4) @(negedge clk_pix);
    repeat (4) @(negedge clk_ahb);
    failed = 0;
    $display("%5s %8s %7s %8s %7s", "chain", "clock", "length", "checked", "errors");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d %8s %7d %8d %7d", k, ON_AHB[k] ? "clk_ahb" : "clk_pix", LENGTH[k],
               checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != CYCLES - LENGTH[k] + 1) failed++;
    end
    if (failed != 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
"""


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, report, target = sys.argv[1:]
    with open(target, "w") as handle:
        handle.write(testbench(read_chains(report), read_ports(netlist)))


if __name__ == "__main__":
    main()
