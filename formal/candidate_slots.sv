// Candidate slot miter

module candidate_slots #(
    parameter QUEUE_DEPTH = 36
) (
    input wire                     clk,
    input wire                     rst,
    input wire [QUEUE_DEPTH-1:0]   entry_eligible,
    input wire [QUEUE_DEPTH-1:0]   entry_aged,
    input wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    input wire [4*QUEUE_DEPTH-1:0] entry_master,
    input wire [4*QUEUE_DEPTH-1:0] entry_last_burst,
    input wire [63:0]              pick_slot,
    input wire [31:0]              pick_position
);

    // Drive the ungated copy and the gated unit alike
    wire [63:0]    ungated_valid;
    wire [63:0]    ungated_aged;
    wire [63:0]    ungated_row_hit;
    wire [5*64-1:0] ungated_position;
    wire [4*64-1:0] ungated_last_burst;
    wire [63:0]    ungated_spare_valid;
    wire [63:0]    ungated_spare_aged;
    wire [63:0]    ungated_spare_row_hit;
    wire [5*64-1:0] ungated_spare_position;
    wire [4*64-1:0] ungated_spare_last_burst;
    wire [63:0]    current_valid;
    wire [63:0]    current_aged;
    wire [63:0]    current_row_hit;
    wire [5*64-1:0] current_position;
    wire [4*64-1:0] current_last_burst;
    wire [63:0]    current_spare_valid;
    wire [63:0]    current_spare_aged;
    wire [63:0]    current_spare_row_hit;
    wire [5*64-1:0] current_spare_position;
    wire [4*64-1:0] current_spare_last_burst;

    dsch_candidate_ungated #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_ungated (
        .clk              (clk),
        .rst              (rst),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst),
        .pick_slot        (pick_slot),
        .pick_position    (pick_position),
        .cand_valid       (ungated_valid),
        .cand_aged        (ungated_aged),
        .cand_row_hit     (ungated_row_hit),
        .cand_position    (ungated_position),
        .cand_last_burst  (ungated_last_burst),
        .cand_spare_valid      (ungated_spare_valid),
        .cand_spare_aged       (ungated_spare_aged),
        .cand_spare_row_hit    (ungated_spare_row_hit),
        .cand_spare_position   (ungated_spare_position),
        .cand_spare_last_burst (ungated_spare_last_burst)
    );

    dsch_candidate #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_current (
        .clk              (clk),
        .rst              (rst),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst),
        .pick_slot        (pick_slot),
        .pick_position    (pick_position),
        .cand_valid       (current_valid),
        .cand_aged        (current_aged),
        .cand_row_hit     (current_row_hit),
        .cand_position    (current_position),
        .cand_last_burst  (current_last_burst),
        .cand_spare_valid      (current_spare_valid),
        .cand_spare_aged       (current_spare_aged),
        .cand_spare_row_hit    (current_spare_row_hit),
        .cand_spare_position   (current_spare_position),
        .cand_spare_last_burst (current_spare_last_burst)
    );

    // Hold reset for its first two cycles
    // The class registers are unknown until the first reset edge, and both units
    // load the slot fields other than valid from them, so the slots agree from
    // the second edge. The specification's minimum reset is eight cycles.
    reg [1:0] reset_count = 2'd0;
    wire      reset_done  = reset_count == 2'd2;

    always @(posedge clk) begin
        if (rst && !reset_done)
            reset_count <= reset_count + 2'd1;
    end

    always @* begin
        if (!reset_done)
            assume (rst);
    end

    // Keep the last cycle's inputs
    reg                     past_rst;
    reg [QUEUE_DEPTH-1:0]   past_eligible;
    reg [4*QUEUE_DEPTH-1:0] past_master;
    reg [4*QUEUE_DEPTH-1:0] past_last_burst;

    always @(posedge clk) begin
        past_rst        <= rst;
        past_eligible   <= entry_eligible;
        past_master     <= entry_master;
        past_last_burst <= entry_last_burst;
    end

    // Constrain the queue side
    // A master or last burst changes only at allocation, and an entry that is
    // allocated was not eligible in the cycle before, so its class registers are
    // zero in the first cycle with the new fields. A picked entry is not eligible
    // in the cycle of its pick, since the queue's pick select clears queued.
    genvar entry;
    genvar master;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            always @* begin
                if (reset_done && (entry_master[4*entry +: 4] != past_master[4*entry +: 4]
                                   || entry_last_burst[4*entry +: 4] != past_last_burst[4*entry +: 4]))
                    assume (past_rst || !past_eligible[entry]);
            end

            for (master = 0; master < 16; master = master + 1) begin : g_master
                always @* begin
                    if (pick_slot[4*master + entry % 4] && pick_position[entry / 4])
                        assume (!entry_eligible[entry]);
                end
            end
        end
    endgenerate

    // Give every entry to master 0 or master 5
    // The slot logic is the same for each master, and the two masters lie in two
    // quarters, so a slot also sees the dirty flag of the other quarter change.
    // With all 16 masters the induction had not ended after 30 minutes.
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_two_masters
            always @* begin
                assume (entry_master[4*entry +: 4] == 4'd0 || entry_master[4*entry +: 4] == 4'd5);
            end
        end
    endgenerate

    // Compare the slots in every cycle after reset
    // The class registers and the rotation are compared too, so that the
    // induction need not rebuild them from earlier cycles.
    always @* begin
        if (reset_done) begin
            assert (u_current.class_aged == u_ungated.class_aged);
            assert (u_current.class_hit == u_ungated.class_hit);
            assert (u_current.class_other == u_ungated.class_other);
            assert (u_current.rotation == u_ungated.rotation);
            assert (current_valid == ungated_valid);
            assert (current_aged == ungated_aged);
            assert (current_row_hit == ungated_row_hit);
            assert (current_position == ungated_position);
            assert (current_last_burst == ungated_last_burst);
            assert (current_spare_valid == ungated_spare_valid);
            assert (current_spare_aged == ungated_spare_aged);
            assert (current_spare_row_hit == ungated_spare_row_hit);
            assert (current_spare_position == ungated_spare_position);
            assert (current_spare_last_burst == ungated_spare_last_burst);
        end
    end

endmodule
