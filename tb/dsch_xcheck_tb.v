// Cochineal-DSCH four-state reset check
`timescale 1ns/1ps

module dsch_xcheck_tb;

  reg          clk_sch;
  reg          clk_dp;
  reg          rst_sch_n;
  reg          rst_dp_n;
  reg          req_valid;
  wire         req_ready;
  reg  [127:0] req_data;
  reg          hfl_valid;
  reg  [23:0]  hfl_addr;
  reg  [127:0] hfl_data;
  wire         cmd_valid;
  reg          cmd_ready;
  wire [95:0]  cmd_data;
  reg          bst_valid;
  reg  [47:0]  bst_data;
  reg          slk_valid;
  reg  [191:0] slk_data;
  reg          rbi_valid;
  reg  [271:0] rbi_data;
  wire         rbo_valid;
  wire [271:0] rbo_data;
  wire [63:0]  scan_out;

  dsch dut (
    .clk_sch(clk_sch),
    .clk_dp(clk_dp),
    .rst_sch_n(rst_sch_n),
    .rst_dp_n(rst_dp_n),
    .scan_en(1'b0),
    .scan_in({64{1'b0}}),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .hfl_valid(hfl_valid),
    .hfl_addr(hfl_addr),
    .hfl_data(hfl_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .bst_valid(bst_valid),
    .bst_data(bst_data),
    .slk_valid(slk_valid),
    .slk_data(slk_data),
    .rbi_valid(rbi_valid),
    .rbi_data(rbi_data),
    .rbo_valid(rbo_valid),
    .rbo_data(rbo_data)
  );

  integer errors;
  integer sch_cycle;
  integer dp_cycle;
  integer sch_low;
  integer dp_low;
  reg sch_acted;
  reg dp_acted;
  integer accepted;
  integer taken;
  integer words;
  integer tag;

  // Clocks, clk_dp at its own phase
  initial begin
    clk_sch = 0;
    forever begin
      #0.555 clk_sch = 1;
      #0.556 clk_sch = 0;
    end
  end

  initial begin
    clk_dp = 0;
    #0.37;
    forever begin
      #0.625 clk_dp = 1;
      #0.625 clk_dp = 0;
    end
  end

  task report(input [8*80-1:0] text);
    begin
      errors = errors + 1;
      $display("xcheck: ERROR at %0.3f ns: %0s", $realtime, text);
      if (errors == 10) begin
        $display("XCHECK FAIL: stopped after %0d checks found X or Z on a control output", errors);
        $finish;
      end
    end
  endtask

  // clk_sch outputs once its reset has acted
  always @(posedge clk_sch) begin
    sch_cycle = sch_cycle + 1;
    if (!rst_sch_n)
      sch_low = sch_low + 1;
    // The synchronizer passes the reset after two edges
    if (sch_low >= 3)
      sch_acted = 1;
    if (sch_acted) begin
      if (^req_ready === 1'bx)
        report("req_ready is X or Z");
      if (^cmd_valid === 1'bx)
        report("cmd_valid is X or Z");
      if (^scan_out === 1'bx)
        report("scan_out is X or Z");
      if (cmd_valid === 1'b1 && ^cmd_data === 1'bx)
        report("cmd_data has X or Z bits while cmd_valid is high");
    end
    if (req_valid === 1'b1 && req_ready === 1'b1)
      accepted = accepted + 1;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
      taken = taken + 1;
  end

  // clk_dp outputs once its reset has acted
  always @(posedge clk_dp) begin
    dp_cycle = dp_cycle + 1;
    if (!rst_dp_n)
      dp_low = dp_low + 1;
    if (dp_low >= 3)
      dp_acted = 1;
    if (dp_acted) begin
      if (^rbo_valid === 1'bx)
        report("rbo_valid is X or Z");
      if (rbo_valid === 1'b1 && ^rbo_data === 1'bx)
        report("rbo_data has X or Z bits while rbo_valid is high");
    end
    if (rbo_valid === 1'b1)
      words = words + 1;
  end

  // Request packet of the specification's layout
  function [127:0] request;
    input [2:0] opcode;
    input [3:0] master;
    input [3:0] bank;
    input [4:0] column;
    input [3:0] length;
    input [23:0] address;
    input [15:0] number;
    begin
      request = 128'd0;
      request[127:125] = opcode;
      request[124:121] = master;
      request[120:117] = bank;
      request[116:99] = {2'd0, number};
      request[98:94] = column;
      request[93:90] = length;
      request[89:66] = address;
      request[65:50] = number;
      request[40:0] = {25'd0, number};
    end
  endfunction

  task send(input [127:0] packet);
    begin
      req_data <= packet;
      req_valid <= 1;
      @(posedge clk_sch);
      while (req_ready !== 1'b1)
        @(posedge clk_sch);
      req_valid <= 0;
    end
  endtask

  task traffic(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        tag = tag + 1;
        send(request(index % 4, index % 16, index % 8, index % 16, index % 8,
                     24'h001000 | (index % 6), tag));
        if (index % 5 == 0) begin
          hfl_valid <= 1;
          hfl_addr <= 24'h001000 | (index % 6);
          hfl_data <= {16{8'd40}};
          @(posedge clk_sch);
          hfl_valid <= 0;
          @(posedge clk_sch);
          @(posedge clk_sch);
          @(posedge clk_sch);
        end
      end
    end
  endtask

  task wait_sch(input integer cycles);
    integer index;
    begin
      for (index = 0; index < cycles; index = index + 1)
        @(posedge clk_sch);
    end
  endtask

  // Bus words in the background
  always @(posedge clk_dp) begin
    rbi_valid <= (dp_cycle % 3) != 0;
    rbi_data <= {dp_cycle[15:0], {8{dp_cycle}}};
  end

  // cmd_ready held high, toggled or low
  reg [1:0] ready_mode;
  always @(posedge clk_sch) begin
    case (ready_mode)
      2'd1: cmd_ready <= ~cmd_ready;
      2'd2: cmd_ready <= 1'b0;
      default: cmd_ready <= 1'b1;
    endcase
  end

  initial begin
    errors = 0;
    sch_cycle = 0;
    dp_cycle = 0;
    sch_low = 0;
    dp_low = 0;
    sch_acted = 0;
    dp_acted = 0;
    accepted = 0;
    taken = 0;
    words = 0;
    tag = 0;
    ready_mode = 0;
    rst_sch_n = 0;
    rst_dp_n = 0;
    req_valid = 0;
    req_data = 128'd0;
    hfl_valid = 0;
    hfl_addr = 24'd0;
    hfl_data = 128'd0;
    cmd_ready = 1;
    bst_valid = 0;
    bst_data = 48'd0;
    slk_valid = 0;
    slk_data = 192'd0;
    rbi_valid = 0;
    rbi_data = 272'd0;

    // Both resets from the start, each for 10 cycles of its clock
    $display("xcheck: both resets asserted");
    #(1.111 * 10 + 0.2);
    rst_sch_n = 1;
    #(1.25 * 2 + 0.1);
    rst_dp_n = 1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Traffic while the header cache is cleared and after
    wait_sch(4);
    traffic(40);
    wait_sch(300);
    @(posedge clk_sch);
    bst_valid <= 1;
    bst_data <= {4'd2, 1'b1, 18'd5, 16'hFFFF, 9'd0};
    slk_valid <= 1;
    slk_data <= {16{12'd900}};
    @(posedge clk_sch);
    bst_valid <= 0;
    slk_valid <= 0;
    traffic(30);
    ready_mode <= 1;
    traffic(40);
    ready_mode <= 2;
    traffic(20);
    $display("xcheck: cycle %0d, %0d packets taken, %0d commands, %0d bus words", sch_cycle, accepted,
             taken, words);

    // Each reset alone in mid-traffic, then both
    $display("xcheck: rst_sch_n alone");
    fork
      traffic(30);
      begin
        wait_sch(15);
        #0.3 rst_sch_n = 0;
        #(1.111 * 8) rst_sch_n = 1;
      end
    join
    ready_mode <= 0;
    wait_sch(40);
    $display("xcheck: rst_dp_n alone");
    #0.4 rst_dp_n = 0;
    #(1.25 * 8) rst_dp_n = 1;
    traffic(20);
    $display("xcheck: both resets");
    #0.2 rst_sch_n = 0;
    rst_dp_n = 0;
    #(1.25 * 8);
    rst_sch_n = 1;
    rst_dp_n = 1;
    traffic(40);
    wait_sch(150);
    $display("xcheck: cycle %0d, %0d packets taken, %0d commands, %0d bus words", sch_cycle, accepted,
             taken, words);

    if (taken == 0 || words == 0)
      report("no command or no bus word came out");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d checks found X or Z on a control output", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: the stimulus stalled, %0d packets taken and %0d commands by %0.3f ns",
             accepted, taken, $realtime);
    $finish;
  end

endmodule
