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
  output wire         flush,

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

  // Port register
  // The data register loads on every offered packet, because the port
  // register is emptied at every edge and only port_valid qualifies it.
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

  // Head of S0
  // The skid register holds a request that waited, and it always leaves
  // in its next cycle, so it goes ahead of the port register.
  wire [127:0] head_data = skid_valid ? skid_data : port_data;
  wire         head_valid = skid_valid | port_valid;
  wire         head_pending = skid_valid ? skid_pending : probe_pending;
  wire [2:0]   head_opcode = head_data[127:125];
  wire         head_tile = ~head_opcode[2] & head_opcode[1];

  // Share the header macros with fills
  // A lookup is needed only by a tile request that can hit. A fill takes
  // every other cycle, and takes a lookup's cycle only from a request
  // that has not waited yet, which then waits in the skid register.
  wire head_lookup = head_valid & head_tile & ~head_pending & ~clearing;
  wire steal = fill_request & head_lookup & ~skid_valid;
  wire issue = head_valid & ~steal;
  wire skid_load = port_valid & (skid_valid | steal);

  assign fill_grant = fill_request & ~(head_lookup & skid_valid);
  assign lookup_valid = issue & head_lookup;
  assign lookup_set = head_data[73:66];

  // Skid register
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

  // S1 register
  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~head_opcode[2];
      compare_valid <= lookup_valid;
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

  assign flush = issue & (head_opcode == OPCODE_FLUSH);

  // Configuration registers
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

  // Assertions
  wire [5:0] port_end = {1'b0, port_data[98:94]} + {2'b00, port_data[93:90]} + 6'd1;

  always @(posedge clk) begin
    if (!rst) begin
      if (port_request)
        assert (port_end <= 6'd32)
          else $error("request column plus length exceeds 32");
      // A waiting request always leaves in its next cycle, and the port
      // register empties at every edge, so no request waits twice.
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
