// Burst count predictor

module dsch_size_pred (
  input  wire         clk,
  input  wire         rst,

  // ingress, S1
  input  wire         stage1_valid,
  input  wire [127:0] stage1_data,

  // header cache, S2
  input  wire         header_hit,
  input  wire [127:0] header_data,

  // queue, S3
  output reg          early_valid,
  output wire         early_write,
  output wire [3:0]   early_master,
  output wire [3:0]   early_bank,
  output wire [17:0]  early_row,
  output wire [4:0]   early_column,
  output wire [4:0]   early_span,

  // queue, S4
  output reg          alloc_valid,
  output wire         alloc_write,
  output wire         alloc_tile,
  output wire [3:0]   alloc_master,
  output wire [3:0]   alloc_bank,
  output wire [17:0]  alloc_row,
  output wire [4:0]   alloc_column,
  output wire [4:0]   alloc_span,
  output reg  [4:0]   alloc_length,
  output wire [127:0] alloc_payload
);

  reg         stage2_valid;
  reg [127:0] stage2_data;
  reg [4:0]   stage2_span;
  reg [127:0] stage3_data;
  reg [4:0]   stage3_span;
  reg         stage3_hit;
  reg [11:0]  stage3_sum;
  reg [127:0] stage4_data;
  reg [4:0]   stage4_span;

  // Advance the valid bits
  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      early_valid <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      early_valid <= stage2_valid;
      alloc_valid <= early_valid;
    end
  end

  // Load the S2 register
  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_data <= stage1_data;
      stage2_span <= {1'b0, stage1_data[93:90]} + 5'd1;
    end
  end

  // Add the sub-block sizes
  wire [11:0] header_sum = {4'd0, header_data[7:0]} + {4'd0, header_data[15:8]} +
                           {4'd0, header_data[23:16]} + {4'd0, header_data[31:24]} +
                           {4'd0, header_data[39:32]} + {4'd0, header_data[47:40]} +
                           {4'd0, header_data[55:48]} + {4'd0, header_data[63:56]} +
                           {4'd0, header_data[71:64]} + {4'd0, header_data[79:72]} +
                           {4'd0, header_data[87:80]} + {4'd0, header_data[95:88]} +
                           {4'd0, header_data[103:96]} + {4'd0, header_data[111:104]} +
                           {4'd0, header_data[119:112]} + {4'd0, header_data[127:120]};

  // Load the S3 register
  always @(posedge clk) begin
    if (stage2_valid) begin
      stage3_data <= stage2_data;
      stage3_span <= stage2_span;
      stage3_hit <= header_hit;
      stage3_sum <= header_sum;
    end
  end

  assign early_write = stage3_data[125];
  assign early_master = stage3_data[124:121];
  assign early_bank = stage3_data[120:117];
  assign early_row = stage3_data[116:99];
  assign early_column = stage3_data[98:94];
  assign early_span = stage3_span;

  // Round the sum up to bursts of 64 bytes, at least 1, at most the span
  wire [6:0] sum_bursts = {1'b0, stage3_sum[11:6]} + {6'd0, |stage3_sum[5:0]};
  wire [6:0] hit_bursts = (sum_bursts == 7'd0) ? 7'd1 : sum_bursts;
  wire [4:0] hit_length = (hit_bursts > {2'b00, stage3_span}) ? stage3_span : hit_bursts[4:0];

  // Load the S4 register
  always @(posedge clk) begin
    if (early_valid) begin
      stage4_data <= stage3_data;
      stage4_span <= stage3_span;
      alloc_length <= stage3_hit ? hit_length : stage3_span;
    end
  end

  assign alloc_write = stage4_data[125];
  assign alloc_tile = stage4_data[126];
  assign alloc_master = stage4_data[124:121];
  assign alloc_bank = stage4_data[120:117];
  assign alloc_row = stage4_data[116:99];
  assign alloc_column = stage4_data[98:94];
  assign alloc_span = stage4_span;
  assign alloc_payload = stage4_data;

  // Check the burst count
  always @(posedge clk) begin
    if (!rst && alloc_valid)
      assert (alloc_length != 5'd0 && alloc_length <= alloc_span)
        else $error("burst count outside 1 to the uncompressed length");
  end

endmodule
