`timescale 1ns / 1ps

module scan_shift_tb;

  // the included files are generated from the netlist and the chain orders;
  // scan_shift_dut.svh drives the design from shift_clock and scan_in and
  // defines describe_chains and check_flops
  `include "scan_shift_sizes.svh"

  localparam int CYCLES = 2 * MAX_LENGTH + 16;
  localparam int SNAPSHOTS = 8;

  logic shift_clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  int chain_port [];
  int chain_length [];
  bit history [CHAINS][CYCLES];
  int cycle;
  int seed = 32'h5ca9_0e1d;
  int errors = 0;
  int checked_flops = 0;

  // a flop k places behind scan_in holds the bit shifted k cycles ago,
  // inverted when k is odd, because the kit's scan flops have only QN
  function automatic bit expected(int chain, int position, int now);
    return history[chain][now - position + 1] ^ position[0];
  endfunction

  `include "scan_shift_dut.svh"

  task automatic check_flop(int chain, int position, logic value, string name);
    checked_flops++;
    if (value !== expected(chain, position, cycle)) begin
      errors++;
      if (errors <= 10)
        $display("scan_shift: chain %0d flop %0d (%s) holds %b after cycle %0d, expected %b", chain_port[chain],
                 position, name, value, cycle, expected(chain, position, cycle));
    end
  endtask

  initial begin
    describe_chains();
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = $random(seed);
        scan_in[chain_port[chain]] = history[chain][cycle];
      end
      #5 shift_clock = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] - 1 && scan_out[chain_port[chain]] !== expected(chain, chain_length[chain], cycle)) begin
          errors++;
          if (errors <= 10)
            $display("scan_shift: scan_out[%0d] is %b after cycle %0d, expected %b from a chain of %0d", chain_port[chain],
                     scan_out[chain_port[chain]], cycle, expected(chain, chain_length[chain], cycle), chain_length[chain]);
        end
      end
      if (cycle >= CYCLES - SNAPSHOTS)
        check_flops();
      #4 shift_clock = 1'b0;
    end
    if (errors == 0 && checked_flops > 0)
      $display("scan_shift: PASS %0d chains, %0d flops checked over %0d cycles", CHAINS, checked_flops / SNAPSHOTS, CYCLES);
    else
      $display("scan_shift: FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
