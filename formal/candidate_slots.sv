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
    input wire [31:0]              pick_position,
    input wire [15:0]              pick_master,
    input wire [1:0]               pick_subset
);

    // Drive the ungated copy and the gated unit alike
    wire [63:0]    ungated_valid;
    wire [63:0]    ungated_aged;
    wire [63:0]    ungated_row_hit;
    wire [5*64-1:0] ungated_position;
    wire [4*64-1:0] ungated_last_burst;
    wire [15:0]    ungated_spare_valid;
    wire [15:0]    ungated_spare_aged;
    wire [15:0]    ungated_spare_row_hit;
    wire [5*16-1:0] ungated_spare_position;
    wire [3:0]     ungated_spare_last_burst;
    wire [63:0]    current_valid;
    wire [63:0]    current_aged;
    wire [63:0]    current_row_hit;
    wire [5*64-1:0] current_position;
    wire [4*64-1:0] current_last_burst;
    wire [15:0]    current_spare_valid;
    wire [15:0]    current_spare_aged;
    wire [15:0]    current_spare_row_hit;
    wire [5*16-1:0] current_spare_position;
    wire [3:0]     current_spare_last_burst;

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
        .pick_master      (pick_master),
        .pick_subset      (pick_subset),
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
        .pick_master      (pick_master),
        .pick_subset      (pick_subset),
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

    // Hold every later reset for two cycles at least
    // A spare that loads at a reset edge takes its aged, row-hit and position
    // fields from the state before the reset, with valid low. The gated spare
    // keeps them until its master has a candidate, while the ungated copy
    // clears them at the next edge, so after a one-cycle reset the two differ
    // in fields that no reader takes without valid. The second reset edge
    // clears them in both.
    reg before_rst;

    always @(posedge clk) begin
        before_rst <= past_rst;
    end

    always @* begin
        if (reset_done && past_rst && !before_rst)
            assume (rst);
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
            assert (u_current.master_rotation == u_ungated.master_rotation);
            assert (u_current.class_last_burst == u_ungated.class_last_burst);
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

// Candidate spare reference

module candidate_spare #(
    parameter QUEUE_DEPTH = 96,
    parameter MASTER = 0
) (
    input wire                     clk,
    input wire                     rst,
    input wire [QUEUE_DEPTH-1:0]   entry_eligible,
    input wire [QUEUE_DEPTH-1:0]   entry_aged,
    input wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    input wire [4*QUEUE_DEPTH-1:0] entry_master,
    input wire [4*QUEUE_DEPTH-1:0] entry_last_burst,
    input wire [63:0]              pick_slot,
    input wire [31:0]              pick_position,
    input wire [15:0]              pick_master,
    input wire [1:0]               pick_subset
);

    // Drive the ungated copy
    wire [63:0]     cand_valid;
    wire [63:0]     cand_aged;
    wire [63:0]     cand_row_hit;
    wire [5*64-1:0] cand_position;
    wire [4*64-1:0] cand_last_burst;
    wire [15:0]     spare_valid;
    wire [15:0]     spare_aged;
    wire [15:0]     spare_row_hit;
    wire [5*16-1:0] spare_position;
    wire [3:0]      spare_last_burst;

    dsch_candidate_ungated #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_ungated (
        .clk                   (clk),
        .rst                   (rst),
        .entry_eligible        (entry_eligible),
        .entry_aged            (entry_aged),
        .entry_row_hit         (entry_row_hit),
        .entry_master          (entry_master),
        .entry_last_burst      (entry_last_burst),
        .pick_slot             (pick_slot),
        .pick_position         (pick_position),
        .pick_master           (pick_master),
        .pick_subset           (pick_subset),
        .cand_valid            (cand_valid),
        .cand_aged             (cand_aged),
        .cand_row_hit          (cand_row_hit),
        .cand_position         (cand_position),
        .cand_last_burst       (cand_last_burst),
        .cand_spare_valid      (spare_valid),
        .cand_spare_aged       (spare_aged),
        .cand_spare_row_hit    (spare_row_hit),
        .cand_spare_position   (spare_position),
        .cand_spare_last_burst (spare_last_burst)
    );

    // Pick one slot at most
    // The arbiter registers the slot of its one pick, or none, and beside it the
    // picked master and the picked index, whose low bits name the subset.
    always @* begin : one_pick
        integer slot;
        reg     seen;
        seen = 1'b0;
        for (slot = 0; slot < 64; slot = slot + 1) begin
            if (pick_slot[slot]) begin
                assume (!seen);
                assume (pick_subset == slot[1:0]);
            end
            seen = seen | pick_slot[slot];
        end
        for (slot = 0; slot < 16; slot = slot + 1)
            assume (pick_master[slot] == |pick_slot[4*slot +: 4]);
    end

    // Read the state that the spare is chosen from
    // Every register of the unit is free in the first cycle, so the check
    // below holds for any state, reachable or not.
    wire [QUEUE_DEPTH-1:0] class_aged  = u_ungated.class_aged;
    wire [QUEUE_DEPTH-1:0] class_hit   = u_ungated.class_hit;
    wire [QUEUE_DEPTH-1:0] class_other = u_ungated.class_other;
    wire [1:0]             rotation    = u_ungated.rotation;

    // Pad the entry fields to 128 entries
    wire [127:0] padded_aged;
    wire [127:0] padded_hit;
    wire [127:0] padded_other;
    wire [511:0] padded_master;
    wire [511:0] padded_last_burst;

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_pad
            if (entry < QUEUE_DEPTH) begin : g_used
                assign padded_aged[entry]              = class_aged[entry];
                assign padded_hit[entry]               = class_hit[entry];
                assign padded_other[entry]             = class_other[entry];
                assign padded_master[4*entry +: 4]     = entry_master[4*entry +: 4];
                assign padded_last_burst[4*entry +: 4] = entry_last_burst[4*entry +: 4];
            end else begin : g_unused
                assign padded_aged[entry]              = 1'b0;
                assign padded_hit[entry]               = 1'b0;
                assign padded_other[entry]             = 1'b0;
                assign padded_master[4*entry +: 4]     = 4'd0;
                assign padded_last_burst[4*entry +: 4] = 4'd0;
            end
        end
    endgenerate

    // Rank the master's four slots as the arbiter does
    // The spare stands in place of the slot picked at the last edge.
    wire [3:0] recent = pick_slot[4*MASTER +: 4];
    reg  [3:0] available;
    reg  [3:0] aged_slot;
    reg  [3:0] hit_slot;
    reg  [3:0] choice;
    reg        offered;
    reg  [1:0] offer_subset;
    reg  [4:0] offer_position;
    reg  [1:0] subset;
    integer    step;

    always @* begin
        for (step = 0; step < 4; step = step + 1) begin
            if (recent[step]) begin
                available[step] = spare_valid[MASTER];
                aged_slot[step] = spare_valid[MASTER] && spare_aged[MASTER];
                hit_slot[step]  = spare_valid[MASTER] && spare_row_hit[MASTER];
            end else begin
                available[step] = cand_valid[4*MASTER + step];
                aged_slot[step] = cand_valid[4*MASTER + step] && cand_aged[4*MASTER + step];
                hit_slot[step]  = cand_valid[4*MASTER + step] && cand_row_hit[4*MASTER + step];
            end
        end
        choice = |aged_slot ? aged_slot : |hit_slot ? hit_slot : available;

        offered      = 1'b0;
        offer_subset = 2'd0;
        for (step = 0; step < 4; step = step + 1) begin
            subset = rotation + step[1:0];
            if (!offered && choice[subset]) begin
                offered      = 1'b1;
                offer_subset = subset;
            end
        end
        offer_position = recent[offer_subset] ? spare_position[5*MASTER +: 5]
                                              : cand_position[5*(4*MASTER + offer_subset) +: 5];
    end

    // Take the least key of the offered slot's other entries
    // The key is {class, group after the rotation, position in the group}. The
    // offered entry and the one picked at the last edge are left out.
    reg       found;
    reg [1:0] best_class;
    reg [4:0] best_point;
    reg [6:0] best_key;
    reg [1:0] class_rank;
    reg [1:0] group_rank;
    reg [6:0] key;
    integer   point;
    integer   place;

    always @* begin
        found      = 1'b0;
        best_class = 2'd0;
        best_point = 5'd0;
        best_key   = 7'h7f;
        for (point = 0; point < 32; point = point + 1) begin
            place      = 4*point + offer_subset;
            class_rank = padded_aged[place] ? 2'd0 : padded_hit[place] ? 2'd1
                       : padded_other[place] ? 2'd2 : 2'd3;
            group_rank = point[4:3] - rotation;
            key        = {class_rank, group_rank, point[2:0]};
            if (offered && class_rank != 2'd3 && padded_master[4*place +: 4] == MASTER
                && point != offer_position && !(recent[offer_subset] && pick_position[point])
                && (!found || key < best_key)) begin
                found      = 1'b1;
                best_class = class_rank;
                best_point = point[4:0];
                best_key   = key;
            end
        end
    end

    // Hold the reference for the next cycle
    reg       started = 1'b0;
    reg       expect_valid;
    reg       expect_aged;
    reg       expect_row_hit;
    reg [4:0] expect_position;

    always @(posedge clk) begin
        started         <= 1'b1;
        expect_valid    <= !rst && found;
        expect_aged     <= found && best_class == 2'd0;
        expect_row_hit  <= found && best_class == 2'd1;
        expect_position <= best_point;
    end

    // Read the last burst of the spare when the master was picked
    reg [1:0] picked_subset;
    integer   picked;

    always @* begin
        picked_subset = 2'd0;
        for (picked = 0; picked < 4; picked = picked + 1)
            if (recent[picked])
                picked_subset = picked[1:0];
    end

    wire [3:0] expect_last_burst = padded_last_burst[4*{spare_position[5*MASTER +: 5], picked_subset} +: 4];

    // Take the read entry's copy of its last burst as equal to the entry's
    // The unit reads the copy registered with the entry's class. The RTL asserts
    // that the copy equals the last burst while the entry has a class, which the
    // slot proof proves at its depth and masters, and the enable check compares
    // the copy at every read of the bench; this proof shows only that the read
    // names the right entry. The arbiter takes the spare's last burst only while
    // the spare is valid, so it is compared only then.
    wire [6:0] read_entry = {spare_position[5*MASTER +: 5], picked_subset};

    always @* begin
        if (|recent && spare_valid[MASTER] && read_entry < QUEUE_DEPTH)
            assume (u_ungated.class_last_burst[4*read_entry +: 4] == entry_last_burst[4*read_entry +: 4]);
    end

    // Compare the spare with the reference after the first edge
    always @* begin
        if (started) begin
            assert (spare_valid[MASTER] == expect_valid);
            assert (spare_aged[MASTER] == expect_aged);
            assert (spare_row_hit[MASTER] == expect_row_hit);
            assert (spare_position[5*MASTER +: 5] == expect_position);
        end
        if (|recent && spare_valid[MASTER])
            assert (spare_last_burst == expect_last_burst);
    end

endmodule
