// Request ingress

module dsch_ingress #(
  parameter QUEUE_DEPTH = 128
) (
  input  wire         clk,
  input  wire         rst,

  // request port
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [127:0] req_data,

  // queue entries returned to the free list
  input  wire         credit_return,

  // master configuration
  output reg  [191:0] cfg_budget,
  output reg  [63:0]  cfg_weight,

  // header cache, S0
  output wire [23:0]  probe_address,
  input  wire         probe_pending,
  input  wire         clearing,
  input  wire         fill_request,
  output wire         fill_grant,
  output wire         lookup_valid,
  output wire [7:0]   lookup_set,
  output reg          flush,

  // header cache, S1
  output reg          compare_valid,
  output wire [15:0]  compare_tag,

  // size predictor, S1
  output reg          stage1_valid,
  output reg  [127:0] stage1_data
);

  localparam [2:0] OPCODE_CONFIG = 3'd4;
  localparam [2:0] OPCODE_FLUSH = 3'd5;
  localparam [7:0] CREDITS_FULL = QUEUE_DEPTH;

  reg         ready;
  reg [7:0]   credits;
  reg         port_valid;
  reg [127:0] port_data;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg         skid_pending;

  // Register the request port
  // The data register loads on every offered packet, because the port
  // register empties at every edge and only port_valid qualifies it.
  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= req_valid & ready;
  end

  always @(posedge clk) begin
    if (req_valid)
      port_data <= req_data;
  end

  assign req_ready = ready & ~rst;
  assign probe_address = port_data[89:66];

  // Select the head of S0
  // The skid register holds a request that waited, and it always leaves
  // in its next cycle, so it goes ahead of the port register.
  wire [127:0] head_data = skid_valid ? skid_data : port_data;
  wire         head_valid = skid_valid | port_valid;
  wire         head_pending = skid_valid ? skid_pending : probe_pending;
  wire [2:0]   head_opcode = head_data[127:125];
  wire         head_tile = ~head_opcode[2] & head_opcode[1];

  // Share the header macros with fills
  // A fill takes every cycle in which the head needs no lookup, and takes
  // a lookup's cycle only from a request that has not waited yet, which
  // then waits in the skid register. A request that matches a pending
  // fill still reads the macros and is made a miss at S1, which keeps the
  // address compare off the macro enable path.
  wire head_lookup = head_valid & head_tile & ~clearing & ~flush;
  wire steal = fill_request & head_lookup & ~skid_valid;
  wire issue = head_valid & ~steal;
  wire skid_load = port_valid & (skid_valid | steal);

  assign fill_grant = fill_request & ~(head_lookup & skid_valid);
  assign lookup_valid = issue & head_lookup;
  assign lookup_set = head_data[73:66];

  // Hold a request that gave its cycle to a fill
  always @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_load;
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_data <= port_data;
      skid_pending <= probe_pending;
    end
  end

  // Count queue credits
  // A request takes its credit at the edge after acceptance. The ready
  // register therefore also reserves a credit for a packet that may be
  // accepted at the coming edge.
  wire       port_request = port_valid & ~port_data[127];
  wire [7:0] credits_next = credits - {7'd0, port_request} + {7'd0, credit_return};

  always @(posedge clk) begin
    if (rst)
      credits <= CREDITS_FULL;
    else
      credits <= credits_next;
  end

  // Hold req_ready low while a request waits
  always @(posedge clk) begin
    if (rst)
      ready <= 1'b1;
    else
      ready <= ~skid_load & (credits_next > {7'd0, ready});
  end

  // Load the S1 register
  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~head_opcode[2];
      compare_valid <= lookup_valid & ~head_pending;
    end
  end

  always @(posedge clk) begin
    if (issue)
      stage1_data <= head_data;
  end

  assign compare_tag = stage1_data[89:74];

  // Decode configuration and flush packets
  wire        config_write = issue & (head_opcode == OPCODE_CONFIG);
  wire [15:0] config_select = 16'd1 << head_data[124:121];
  wire        budget_write = config_write & head_data[120];
  wire        weight_write = config_write & head_data[119];

  // Register the flush
  // The flush clears every victim bit and pending fill, so it comes from a
  // register. Lookups are held off in the flush cycle, in which the sweep
  // writes set 0.
  always @(posedge clk) begin
    if (rst)
      flush <= 1'b0;
    else
      flush <= issue & (head_opcode == OPCODE_FLUSH);
  end

  // Write the configuration registers
  integer master;

  always @(posedge clk) begin
    for (master = 0; master < 16; master = master + 1) begin
      if (rst)
        cfg_budget[12*master +: 12] <= 12'd4095;
      else if (budget_write && config_select[master])
        cfg_budget[12*master +: 12] <= head_data[118:107];
    end
  end

  always @(posedge clk) begin
    for (master = 0; master < 16; master = master + 1) begin
      if (rst)
        cfg_weight[4*master +: 4] <= 4'd1;
      else if (weight_write && config_select[master])
        cfg_weight[4*master +: 4] <= head_data[106:103];
    end
  end

  // Check the request rules
  wire [5:0] port_end = {1'b0, port_data[98:94]} + {2'b00, port_data[93:90]} + 6'd1;

  always @(posedge clk) begin
    if (!rst) begin
      if (port_request)
        assert (port_end <= 6'd32)
          else $error("request column plus length exceeds 32");
      // A request either leaves the port register or moves to the skid
      // register, and a request in the skid register always leaves in its
      // next cycle, so no request waits more than one cycle.
      if (port_valid && !(issue && !skid_valid))
        assert (skid_load)
          else $error("request dropped from the port register");
      if (skid_valid)
        assert (issue)
          else $error("request waited more than one cycle in the skid register");
      if (port_request && credits == 8'd0)
        assert (credit_return)
          else $error("request accepted without a queue credit");
      if (credit_return && credits == CREDITS_FULL)
        assert (port_request)
          else $error("credit returned to a full count");
    end
  end

endmodule
