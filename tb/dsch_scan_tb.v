// Cochineal-DSCH scan shift testbench
`timescale 1ns/1ps

module dsch_scan_tb;

  `include "scan_sizes.vh"

  localparam MARGIN = 64;
  localparam CYCLES = LONGEST + MARGIN;
  localparam PERIOD = 10.0;

  reg               clk;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [FLOPS-1:0]  flop_qn;
  wire              cmd_valid;
  wire              req_ready;
  wire              rbo_valid;
  wire [95:0]       cmd_data;
  wire [271:0]      rbo_data;

  integer          chain_start  [0:CHAINS-1];
  integer          chain_length [0:CHAINS-1];
  reg              chain_parity [0:CHAINS-1];
  reg [8*8-1:0]    chain_domain [0:CHAINS-1];
  reg              flop_parity  [0:FLOPS-1];
  reg              pattern      [0:CHAINS*CYCLES-1];

  `include "scan_table.vh"

  // Shift mode with both clocks at the tester's period, resets released
  dsch dut (
    .clk_sch(clk),
    .clk_dp(clk),
    .rst_sch_n(1'b1),
    .rst_dp_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(128'b0),
    .hfl_valid(1'b0),
    .hfl_addr(24'b0),
    .hfl_data(128'b0),
    .cmd_valid(cmd_valid),
    .cmd_ready(1'b0),
    .cmd_data(cmd_data),
    .bst_valid(1'b0),
    .bst_data(48'b0),
    .slk_valid(1'b0),
    .slk_data(192'b0),
    .rbi_valid(1'b0),
    .rbi_data(272'b0),
    .rbo_valid(rbo_valid),
    .rbo_data(rbo_data)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Build each chain's pattern: alternating bits, a lone one in zeros, then
  // a pseudo-random sequence of its own. The lone one and the random part
  // catch a chain that is one flop short or long with its parity flipped,
  // which the alternating part alone would pass.
  reg [31:0] lfsr;
  integer    chain;
  integer    cycle;
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (cycle < 16)
          pattern[chain * CYCLES + cycle] = cycle % 2;
        else if (cycle < 48)
          pattern[chain * CYCLES + cycle] = (cycle == 24);
        else
          pattern[chain * CYCLES + cycle] = lfsr[0];
      end
    end
  end

  integer first_wrong_flop  [0:CHAINS-1];
  integer first_wrong_cycle [0:CHAINS-1];
  integer wrong_outputs     [0:CHAINS-1];
  integer checked_outputs   [0:CHAINS-1];
  integer flop;
  integer filled;
  integer broken;
  reg     expected;

  // Shift, then after every rising edge check each scan output and the
  // value that every flop must hold by then
  initial begin
    $display("scan: %0d chains, %0d flops, longest %0d, %0d shift cycles of %0.1f ns",
             CHAINS, FLOPS, LONGEST, CYCLES, PERIOD);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_wrong_flop[chain] = -1;
      first_wrong_cycle[chain] = -1;
      wrong_outputs[chain] = 0;
      checked_outputs[chain] = 0;
    end
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain * CYCLES + cycle];
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length[chain] - 1) begin
          expected = pattern[chain * CYCLES + cycle - chain_length[chain] + 1] ^ chain_parity[chain];
          checked_outputs[chain] = checked_outputs[chain] + 1;
          if (scan_out[chain] !== expected)
            wrong_outputs[chain] = wrong_outputs[chain] + 1;
        end
        filled = cycle < chain_length[chain] ? cycle + 1 : chain_length[chain];
        for (flop = 0; flop < filled; flop = flop + 1) begin
          expected = ~(pattern[chain * CYCLES + cycle - flop] ^ flop_parity[chain_start[chain] + flop]);
          if (flop_qn[chain_start[chain] + flop] !== expected
              && (first_wrong_flop[chain] < 0 || flop < first_wrong_flop[chain])) begin
            first_wrong_flop[chain] = flop;
            first_wrong_cycle[chain] = cycle;
          end
        end
      end
      if ((cycle + 1) % 100 == 0)
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    broken = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong_outputs[chain] == 0 && first_wrong_flop[chain] < 0) begin
        $display("scan: chain %0d %0s %0d flops, parity %0d, %0d outputs checked: pass",
                 chain, chain_domain[chain], chain_length[chain], chain_parity[chain],
                 checked_outputs[chain]);
      end else begin
        broken = broken + 1;
        if (first_wrong_flop[chain] >= 0)
          $display("scan: chain %0d broken at flop %0d (first wrong value in cycle %0d), scan_out wrong in %0d of %0d cycles",
                   chain, first_wrong_flop[chain], first_wrong_cycle[chain],
                   wrong_outputs[chain], checked_outputs[chain]);
        else
          $display("scan: chain %0d broken after its last flop, scan_out wrong in %0d of %0d cycles",
                   chain, wrong_outputs[chain], checked_outputs[chain]);
      end
    end
    if (broken == 0)
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, FLOPS);
    else
      $display("SCAN FAIL %0d of %0d chains broken", broken, CHAINS);
    $finish;
  end

endmodule
