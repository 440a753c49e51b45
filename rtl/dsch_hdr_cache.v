// Header cache

module dsch_hdr_cache (
  input  wire         clk,
  input  wire         rst,

  // header fill port
  input  wire         hfl_valid,
  input  wire [23:0]  hfl_addr,
  input  wire [127:0] hfl_data,

  // ingress, S0
  input  wire [23:0]  probe_address,
  output wire         probe_pending,
  output reg          clearing,
  output wire         fill_request,
  input  wire         fill_grant,
  input  wire         lookup_valid,
  input  wire [7:0]   lookup_set,
  input  wire         flush,

  // ingress, S1
  input  wire         compare_valid,
  input  wire [15:0]  compare_tag,

  // size predictor, S2
  output reg          header_hit,
  output reg  [127:0] header_data,

  // tag macro
  output wire         tag_enable,
  output wire         tag_write,
  output wire [7:0]   tag_address,
  output wire [33:0]  tag_write_data,
  input  wire [33:0]  tag_read_data,

  // way 0 bits 63:0
  output wire         hd0_enable,
  output wire         hd0_write,
  output wire [7:0]   hd0_address,
  output wire [63:0]  hd0_write_data,
  input  wire [63:0]  hd0_read_data,

  // way 1 bits 63:0
  output wire         hd1_enable,
  output wire         hd1_write,
  output wire [7:0]   hd1_address,
  output wire [63:0]  hd1_write_data,
  input  wire [63:0]  hd1_read_data,

  // way 0 bits 127:64
  output wire         hd2_enable,
  output wire         hd2_write,
  output wire [7:0]   hd2_address,
  output wire [63:0]  hd2_write_data,
  input  wire [63:0]  hd2_read_data,

  // way 1 bits 127:64
  output wire         hd3_enable,
  output wire         hd3_write,
  output wire [7:0]   hd3_address,
  output wire [63:0]  hd3_write_data,
  input  wire [63:0]  hd3_read_data
);

  localparam [1:0] PHASE_READ = 2'd0;
  localparam [1:0] PHASE_MERGE = 2'd1;
  localparam [1:0] PHASE_WRITE = 2'd2;

  reg         waiting_valid;
  reg [23:0]  waiting_address;
  reg [127:0] waiting_data;
  reg         active_valid;
  reg [1:0]   active_phase;
  reg [23:0]  active_address;
  reg [127:0] active_data;
  reg [33:0]  active_word;
  reg         active_way;
  reg [255:0] victim;
  reg         victim_way;
  reg [7:0]   sweep_set;

  wire [7:0]  active_set = active_address[7:0];
  wire [15:0] active_tag = active_address[23:8];
  wire        merging = active_phase == PHASE_MERGE;
  wire        fill_read = fill_grant & (active_phase == PHASE_READ);
  wire        fill_write = fill_grant & (active_phase != PHASE_READ);
  wire        fill_move = waiting_valid & (~active_valid | fill_write);

  // Register the fill port
  // Drop fills sampled during a clear, except at the edge of the last sweep
  // write, which the fill's own macro cycles can only follow.
  wire sweep_last = sweep_set == 8'd255;

  always @(posedge clk) begin
    if (rst || flush || (clearing && !sweep_last))
      waiting_valid <= 1'b0;
    else if (hfl_valid)
      waiting_valid <= 1'b1;
    else if (fill_move)
      waiting_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (hfl_valid) begin
      waiting_address <= hfl_addr;
      waiting_data <= hfl_data;
    end
  end

  // Step the active fill
  // A fill reads its set's tag word, then writes the merged tag word and
  // the two data macros of the chosen way. The write can take the cycle
  // right after the read, with the word merged from the macro output, or
  // any later cycle, with the word registered in that cycle.
  always @(posedge clk) begin
    if (rst || flush)
      active_valid <= 1'b0;
    else if (fill_move)
      active_valid <= 1'b1;
    else if (fill_write)
      active_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst || fill_move)
      active_phase <= PHASE_READ;
    else if (fill_read)
      active_phase <= PHASE_MERGE;
    else if (merging)
      active_phase <= PHASE_WRITE;
  end

  always @(posedge clk) begin
    if (fill_move) begin
      active_address <= waiting_address;
      active_data <= waiting_data;
    end
  end

  assign fill_request = active_valid & ~flush;

  // Choose the fill way
  // The matching way comes first, then an invalid way, then the victim.
  wire        way0_valid = tag_read_data[16];
  wire [15:0] way0_tag = tag_read_data[15:0];
  wire        way1_valid = tag_read_data[33];
  wire [15:0] way1_tag = tag_read_data[32:17];
  wire        fill_match0 = way0_valid & (way0_tag == active_tag);
  wire        fill_match1 = way1_valid & (way1_tag == active_tag);
  wire        merged_way = fill_match0 ? 1'b0 :
                           fill_match1 ? 1'b1 :
                           ~way0_valid ? 1'b0 :
                           ~way1_valid ? 1'b1 :
                           victim_way;
  wire [33:0] merged_word = merged_way ? {1'b1, active_tag, tag_read_data[16:0]} :
                                         {tag_read_data[33:17], 1'b1, active_tag};

  always @(posedge clk) begin
    if (merging) begin
      active_way <= merged_way;
      active_word <= merged_word;
    end
  end

  wire        fill_way = merging ? merged_way : active_way;
  wire [33:0] fill_word = merging ? merged_word : active_word;

  // Update the victim bits
  // Write the victim bit one edge after the fill's write, so that the 256
  // victim flops load from registers and not from the way decision. The
  // next fill reads the bit no earlier than that edge.
  reg       victim_update;
  reg [7:0] victim_set;
  reg       victim_way_next;

  always @(posedge clk) begin
    if (rst)
      victim_update <= 1'b0;
    else
      victim_update <= fill_write;
  end

  always @(posedge clk) begin
    if (fill_write) begin
      victim_set <= active_set;
      victim_way_next <= ~fill_way;
    end
  end

  // The victim bits load in groups of eight sets, so that one clock gate serves
  // each group: a group loads at reset, at a flush and when the update's set
  // lies in it, and its other seven bits then load the values that they hold.
  // The bit select is written as logic, not as a select of the held value,
  // because synthesis would turn such a select into one enable for each bit.
  wire victim_clear = rst || flush;

  genvar victim_group;
  generate
    for (victim_group = 0; victim_group < 32; victim_group = victim_group + 1) begin : g_victim
      wire       group_load = victim_clear || (victim_update && victim_set[7:3] == victim_group);
      wire [7:0] written    = victim_update ? 8'd1 << victim_set[2:0] : 8'd0;

      always @(posedge clk) begin
        if (group_load)
          victim[8*victim_group +: 8] <= {8{!victim_clear}}
                                       & ((victim[8*victim_group +: 8] & ~written)
                                          | ({8{victim_way_next}} & written));
      end

      // Check that the group never misses an update
      always @(posedge clk) begin
        if (!group_load)
          assert (!(victim_update && victim_set[7:3] == victim_group)) else
            $error("dsch_hdr_cache: victim group %0d missed an update", victim_group);
      end
    end
  endgenerate

  // Register the active set's victim bit ahead of the merge
  // The register is loaded in every cycle and bypasses an update landing at
  // the same edge, so it holds the set's bit in the merge cycle.
  always @(posedge clk) begin
    if (victim_update && victim_set == active_set)
      victim_way <= victim_way_next;
    else
      victim_way <= victim[active_set];
  end

  // Sweep the tag words
  // A flush writes set 0 in its own cycle, in which no fill or lookup takes
  // the macros, so the clear ends 256 cycles after the flush packet.
  wire       sweeping = clearing | flush;
  wire [7:0] sweep_address = flush ? 8'd0 : sweep_set;

  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      sweep_set <= 8'd0;
    end else if (flush) begin
      clearing <= 1'b1;
      sweep_set <= 8'd1;
    end else if (clearing) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_last)
        clearing <= 1'b0;
    end
  end

  // Find fills that are sampled and not yet written
  assign probe_pending = (waiting_valid & (waiting_address == probe_address)) |
                         (active_valid & (active_address == probe_address));

  // Drive the macros
  wire [7:0] access_set = fill_grant ? active_set : lookup_set;
  wire       data_write0 = fill_write & ~fill_way;
  wire       data_write1 = fill_write & fill_way;

  assign tag_enable = sweeping | fill_grant | lookup_valid;
  assign tag_write = sweeping | fill_write;
  assign tag_address = sweeping ? sweep_address : access_set;
  assign tag_write_data = sweeping ? 34'd0 : fill_word;

  assign hd0_enable = lookup_valid | data_write0;
  assign hd0_write = fill_write;
  assign hd0_address = access_set;
  assign hd0_write_data = active_data[63:0];

  assign hd1_enable = lookup_valid | data_write1;
  assign hd1_write = fill_write;
  assign hd1_address = access_set;
  assign hd1_write_data = active_data[63:0];

  assign hd2_enable = lookup_valid | data_write0;
  assign hd2_write = fill_write;
  assign hd2_address = access_set;
  assign hd2_write_data = active_data[127:64];

  assign hd3_enable = lookup_valid | data_write1;
  assign hd3_write = fill_write;
  assign hd3_address = access_set;
  assign hd3_write_data = active_data[127:64];

  // Compare both ways and select the header
  // Each way's match gates only that way's data, which halves the fanout
  // of the select. A miss loads zeros, and both ways never match.
  wire look_match0 = tag_read_data[16] & (tag_read_data[15:0] == compare_tag);
  wire look_match1 = tag_read_data[33] & (tag_read_data[32:17] == compare_tag);

  always @(posedge clk) begin
    if (rst)
      header_hit <= 1'b0;
    else
      header_hit <= compare_valid & (look_match0 | look_match1);
  end

  always @(posedge clk) begin
    if (compare_valid)
      header_data <= ({128{look_match0}} & {hd2_read_data, hd0_read_data}) |
                     ({128{look_match1}} & {hd3_read_data, hd1_read_data});
  end

  // Check the fill rules
  reg [2:0] fill_history;
  reg [3:0] waiting_age;
  reg [3:0] active_age;

  always @(posedge clk) begin
    if (rst)
      fill_history <= 3'd0;
    else
      fill_history <= {fill_history[1:0], hfl_valid};
  end

  always @(posedge clk) begin
    if (hfl_valid)
      waiting_age <= 4'd0;
    else if (waiting_age != 4'd15)
      waiting_age <= waiting_age + 4'd1;
  end

  always @(posedge clk) begin
    if (fill_move)
      active_age <= waiting_age + 4'd1;
    else if (active_age != 4'd15)
      active_age <= active_age + 4'd1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (hfl_valid)
        assert (fill_history == 3'd0)
          else $error("header fills less than four cycles apart");
      if (hfl_valid && waiting_valid && !flush)
        assert (fill_move)
          else $error("header fill buffer overrun");
      // Ages count the edges since the fill was sampled, so a fill that is
      // still waiting at age 12 is written later than the bound.
      if (waiting_valid)
        assert (waiting_age < 4'd12)
          else $error("header fill not written within 12 cycles");
      if (active_valid)
        assert (active_age < 4'd12)
          else $error("header fill not written within 12 cycles");
      assert (!(fill_grant && lookup_valid) && !(sweeping && (fill_grant || lookup_valid)))
        else $error("two users of the header macros in one cycle");
      if (compare_valid)
        assert (!(look_match0 && look_match1))
          else $error("header tag cached in both ways");
    end
  end

endmodule
